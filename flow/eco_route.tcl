set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# The detailed router also rips up and reroutes nets next to the ones it
# must route, the clock trunks included, and neither FIXED wires nor
# dont_touch stop it. This scratch session therefore turns every net that
# the repair left alone into a special net, whose wires the router treats
# as fixed, and routes only the changed nets. The next stage splices their
# wires into the repaired layout.
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/lef/$lef.lef
}
read_def $flow/eco_repair/$top.def
set block [ord::get_db_block]
file mkdir $flow/eco_route

set changed {}
set stream [open $flow/eco_repair/changed_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $stream

# held nets that blocked the router in an earlier pass
set stream [open $flow/eco_route/release.txt]
foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set changed $name 1
    }
}
close $stream

# New, resized and moved cells can have pins under wires of nets that did
# not change. Such nets are routed again as well, in place of the router's
# own rip-up; a trunk net is never, and is reported instead.
set touched {}
set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
set margin [$block getDbUnitsPerMicron]
set stream [open $flow/eco_repair/touched_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} {
        continue
    }
    set box [[$block findInst $name] getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set i [expr {[lindex $rect 0] / $bucket}]} {$i <= [lindex $rect 2] / $bucket} {incr i} {
        for {set j [expr {[lindex $rect 1] / $bucket}]} {$j <= [lindex $rect 3] / $bucket} {incr j} {
            dict lappend touched "$i $j" $rect
        }
    }
}
close $stream
set low_layers {Metal1 Via1 Metal2 Via2 Metal3}
proc over_touched {shape} {
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
        for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
            if {![dict exists $::touched "$i $j"]} {
                continue
            }
            foreach rect [dict get $::touched "$i $j"] {
                lassign $rect a b c d
                if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
                    return 1
                }
            }
        }
    }
    return 0
}
set rule [[[ord::get_db] getTech] findNonDefaultRule CLOCK_TRUNK]
set neighbours 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || $wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in $low_layers && [over_touched $shape]} {
                set hit 1
                break
            }
        }
    }
    if {!$hit} {
        continue
    }
    if {[$net getNonDefaultRule] eq $rule} {
        puts "eco: trunk net [$net getName] crosses a changed cell and is held"
        continue
    }
    odb::dbWire_destroy $wire
    dict set changed [$net getName] 1
    incr neighbours
}
puts "eco: $neighbours nets over changed cells routed again"

# patches of the held wires
# The wire decoder gives a patch's offsets only by reference, which Tcl
# cannot read, so they are taken from the DEF and found again by layer and
# point.
set patches {}
set stream [open $flow/eco_repair/$top.def]
set pattern {(\S+) (?:TAPER |TAPERRULE \S+ )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
while {[gets $stream line] >= 0} {
    if {[regexp $pattern $line -> layer x y x1 y1 x2 y2]} {
        dict lappend patches "$layer $x $y" [list $x1 $y1 $x2 $y2]
    }
}
close $stream

# held nets
set held 0
set held_nets {}
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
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
                    error "eco: no patch in the DEF at $key for [$net getName]"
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
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    dict set held_nets [$net getName] 1
    incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# route the changed nets
# Every placed cell stays where it is, so that no held wire loses its pin.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
global_route -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

set report $flow/reports/eco_drc.rpt
file delete -force $report
set arguments [list -droute_end_iter 16 -output_drc $report -verbose 1]
detailed_route {*}$arguments

# antenna rounds
# as in the route stage
for {set round 0} {$round < 3} {incr round} {
    set before [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -ratio_margin 5
    if {[llength [$block getInsts]] == $before} {
        break
    }
    detailed_route {*}$arguments
}
check_antennas -report_file $flow/reports/eco_antennas.txt

# held nets named in the router's markers
# A marker between a routed net and a held one means that the held net
# blocks a pin or a track that the router needs, and it cannot move a held
# net. The next pass releases such nets too; trunk nets and supplies never.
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
        if {$net ne "NULL" && [$net isSpecial] && [dict exists $held_nets [$net getName]]
            && [$net getNonDefaultRule] ne $rule} {
            dict set blocking [$net getName] 1
        }
    }
}
close $stream
puts "eco: $markers markers left, [dict size $blocking] held nets named in them"
set stream [open $flow/eco_route/blocking.txt w]
puts -nonewline $stream [join [dict keys $blocking] \n]
close $stream
set stream [open $flow/eco_route/markers.txt w]
puts $stream $markers
close $stream
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

file mkdir $flow/eco_route
write_def $flow/eco_route/$top.def.partial
file rename -force $flow/eco_route/$top.def.partial $flow/eco_route/$top.def
