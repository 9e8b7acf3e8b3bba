# Held nets for a routing session of its own.
# The detailed router also rips up and reroutes nets next to the ones it must
# route, the clock trunks included, and neither FIXED wires nor dont_touch
# stop it. A scratch session read from DEF therefore turns every net that it
# does not route into a special net, whose wires the router treats as fixed.
# The wire decoder gives a patch's offsets only by reference, which Tcl
# cannot read, so they are taken from the DEF the session read and found
# again by layer and point.

# the layer of a wire shape; a via counts as its top or its bottom layer
proc shape_layer {shape {end top}} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    if {$end eq "top"} {
        return [[$via getTopLayer] getName]
    }
    return [[$via getBottomLayer] getName]
}

# patches of a DEF's wires by layer and point
proc read_patches {def} {
    set patches {}
    set stream [open $def]
    set pattern {(\S+) (?:TAPER |TAPERRULE \S+ )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
    while {[gets $stream line] >= 0} {
        if {[regexp $pattern $line -> layer x y x1 y1 x2 y2]} {
            dict lappend patches "$layer $x $y" [list $x1 $y1 $x2 $y2]
        }
    }
    close $stream
    return $patches
}

# special wires with every shape of a net's wire; each patch used is taken
# out of the dict in patches_name; returns the count of shapes
proc special_copy {net patches_name} {
    upvar $patches_name patches
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    set wire [$net getWire]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set layer [$decoder getLayer]
            set key "[$layer getName] $point"
            if {![dict exists $patches $key] || ![llength [dict get $patches $key]]} {
                error "hold_nets: no patch in the DEF at $key for [$net getName]"
            }
            set rest [lassign [dict get $patches $key] offsets]
            dict set patches $key $rest
            lassign $point x y
            lassign $offsets x1 y1 x2 y2
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}] NONE
            incr shapes
        }
    }
    return $shapes
}

# every net of the block not in the dict route becomes special with its
# wires; returns the dict of held net names
proc hold_nets {block def route} {
    set patches [read_patches $def]
    set held_nets {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $route [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr shapes [special_copy $net patches]
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        dict set held_nets [$net getName] 1
    }
    puts "hold_nets: [dict size $held_nets] nets held with $shapes shapes, [dict size $route] nets to route"
    return $held_nets
}

# The listed nets are held within one session: each becomes special with
# special wires over its own wires, and its own wire is detached and kept
# aside, since the router rewrites a held net's wire from the special wires.
# Their guides go, since the router still reads a special net's guides and
# stops on them (DRT-0218). release_wires makes them regular nets again with
# their own wires, and returns how many carried a wire of the router's.
set detached_wires {}
proc hold_wires {nets def} {
    set patches [read_patches $def]
    set shapes 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr shapes [special_copy $net patches]
            $wire detach
            dict set ::detached_wires [$net getName] $wire
        }
        $net clearGuides
        $net setSpecial
    }
    return $shapes
}

proc release_wires {nets} {
    set rewritten 0
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        set name [$net getName]
        if {![dict exists $::detached_wires $name]} {
            continue
        }
        set written [$net getWire]
        if {$written ne "NULL"} {
            odb::dbWire_destroy $written
            incr rewritten
        }
        [dict get $::detached_wires $name] attach $net
        dict unset ::detached_wires $name
    }
    return $rewritten
}

# shapes of a net's wire, to tell whether it changed
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            lappend shapes [list [shape_layer $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# names of the listed nets whose shapes differ from the dict before
proc changed_wires {nets before} {
    set changed {}
    foreach net $nets {
        if {[wire_shapes $net] ne [dict get $before [$net getName]]} {
            lappend changed [$net getName]
        }
    }
    return $changed
}

# the router's markers in a report, and the held nets that they name
proc router_markers {block report held_nets} {
    set blocking {}
    set markers 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net isSpecial] && [dict exists $held_nets [$net getName]]} {
                dict set blocking [$net getName] 1
            }
        }
    }
    close $stream
    return [list $markers $blocking]
}
