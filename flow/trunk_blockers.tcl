set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/hold_nets.tcl

# The nets over the rerouted trunks' pins
# The layout here is the ECO's with the trunks of the session before spliced
# in. Of the nets that lay over those trunks' pins, the ones whose wires now
# come within reach of a new trunk wire or via are routed again, on every
# layer, with every other net held, the trunks included. Held nets that the
# router's markers named in a pass before, and every net near a marker of a
# pass before, are routed again as well.
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/lef/$lef.lef
}
set def $flow/trunk/$top.trunks.def
read_def $def
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule [[[ord::get_db] getTech] findNonDefaultRule CLOCK_TRUNK]
file mkdir $flow/trunk_blockers

proc read_names {path} {
    set names {}
    set stream [open $path]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $stream
    return $names
}

# the new trunks' shapes by layer, in buckets of 10 um
set reach [expr {int(0.5 * $dbu)}]
set bucket [expr {10 * $dbu}]
set trunk_shapes {}
proc shape_layers {shape} {
    return [lsort -unique [list [shape_layer $shape top] [shape_layer $shape bottom]]]
}
foreach name [read_names $flow/trunk_route/nets.txt] {
    set wire [[$block findNet $name] getWire]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set rect [list [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] \
                [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}]]
            foreach layer [shape_layers $shape] {
                for {set i [expr {[lindex $rect 0] / $bucket}]} {$i <= [lindex $rect 2] / $bucket} {incr i} {
                    for {set j [expr {[lindex $rect 1] / $bucket}]} {$j <= [lindex $rect 3] / $bucket} {incr j} {
                        dict lappend trunk_shapes "$layer $i $j" $rect
                    }
                }
            }
        }
    }
}
proc near_trunk {shape} {
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    foreach layer [shape_layers $shape] {
        for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
            for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
                if {![dict exists $::trunk_shapes "$layer $i $j"]} {
                    continue
                }
                foreach rect [dict get $::trunk_shapes "$layer $i $j"] {
                    lassign $rect a b c d
                    if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set route {}
set near {}
set kept 0
foreach name [read_names $flow/trunk_route/blockers.txt] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "trunk_blockers: $name has no wire in $def"
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            if {[near_trunk [odb::dbWirePathShape_shape_get $path_shape]]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        dict set route $name 1
        dict set near $name 1
    } else {
        incr kept
    }
}
set released 0
foreach name [read_names $flow/trunk_blockers/release.txt] {
    if {![dict exists $route $name]} {
        dict set route $name 1
        incr released
    }
}
puts "trunk_blockers: [dict size $route] nets routed again ($released released by markers before), $kept nets over the trunks' pins keep their wires"
foreach name [dict keys $route] {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] eq $rule} {
        error "trunk_blockers: $name is a trunk"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set held_nets [hold_nets $block $def $route]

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

set report $flow/reports/trunk_blockers_drc.rpt
file delete -force $report
set arguments [list -droute_end_iter 6 -output_drc $report -verbose 1]
detailed_route {*}$arguments

lassign [router_markers $block $report $held_nets] markers named

# Antenna rounds only once the router has left no marker, since a pass with
# markers is routed again in the next one.
if {$markers == 0} {
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp
        detailed_route {*}$arguments
    }
    lassign [router_markers $block $report $held_nets] markers named
}
check_antennas -report_file $flow/reports/trunk_blockers_antennas.txt

# held nets named in the markers, trunks never, for the next pass
set blocking {}
foreach name [dict keys $named] {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne $rule && [$net getSigType] ni {POWER GROUND}} {
        dict set blocking $name 1
    }
}
# Every net near a marker, for the next pass
# Two routed nets, or a routed net and a grid via, can be left in a
# stalemate that releasing the held nets named in the marker does not end:
# the pin access that the router chose for one net is taken by the other's
# wire, or by a net beside them that stays held. The next pass therefore also
# routes again every net, trunks and supplies aside, with a wire or a pin
# within this reach of a marker that names no held net, so that the router has the whole place to
# itself, as in the ECO's routing.
set near_reach [expr {int(4.0 * $dbu)}]
set windows {}
set boxes 0
set held_source 0
set stream [open $report]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
        set held_source 0
        foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {[regexp {^net:(.+)$} $source -> name]
                && ([dict exists $held_nets $name] || [dict exists $held_nets [string map {\\ {}} $name]])} {
                set held_source 1
            }
        }
    }
    if {[regexp {bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)} $line -> x1 y1 x2 y2]} {
        incr boxes
        if {!$held_source} {
            lappend windows [list [expr {round($x1 * $dbu) - $near_reach}] [expr {round($y1 * $dbu) - $near_reach}] \
                [expr {round($x2 * $dbu) + $near_reach}] [expr {round($y2 * $dbu) + $near_reach}]]
        }
    }
}
close $stream
if {$boxes != $markers} {
    error "trunk_blockers: $boxes marker boxes read from $report for $markers markers"
}
set window_buckets {}
foreach rect $windows {
    lassign $rect a b c d
    for {set i [expr {$a / $bucket}]} {$i <= $c / $bucket} {incr i} {
        for {set j [expr {$b / $bucket}]} {$j <= $d / $bucket} {incr j} {
            dict lappend window_buckets "$i $j" $rect
        }
    }
}
proc in_window {x1 y1 x2 y2} {
    for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
        for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
            if {![dict exists $::window_buckets "$i $j"]} {
                continue
            }
            foreach rect [dict get $::window_buckets "$i $j"] {
                lassign $rect a b c d
                if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc may_route {net} {
    return [expr {[$net getNonDefaultRule] ne $::rule && [$net getSigType] ni {POWER GROUND}}]
}
set neighbours {}
if {[llength $windows]} {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || ![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [may_route $net]} {
                dict set neighbours [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $neighbours [$net getName]] || ![may_route $net]} {
            continue
        }
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        dict set neighbours [$net getName] 1
                        break
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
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
                if {[in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            dict set neighbours [$net getName] 1
        }
    }
}
set new 0
foreach name [concat [dict keys $blocking] [dict keys $neighbours]] {
    if {![dict exists $route $name]} {
        incr new
    }
}
set stream [open $flow/trunk_blockers/neighbours.txt w]
puts -nonewline $stream [join [dict keys $neighbours] \n]
close $stream
puts "trunk_blockers: $markers markers left, [dict size $blocking] held nets named in them, [dict size $neighbours] nets within reach of them, $new nets not routed in this pass"
set stream [open $flow/trunk_blockers/new.txt w]
puts $stream $new
close $stream
set stream [open $flow/trunk_blockers/blocking.txt w]
puts -nonewline $stream [join [dict keys $blocking] \n]
close $stream
set stream [open $flow/trunk_blockers/markers.txt w]
puts $stream $markers
close $stream
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_def $flow/trunk_blockers/$top.def.partial
file rename -force $flow/trunk_blockers/$top.def.partial $flow/trunk_blockers/$top.def
