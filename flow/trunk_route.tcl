set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/hold_nets.tcl

# Clock trunks routed again on Metal4 and Metal5
# The detailed router takes some trunk nets down to Metal2 and Metal3, beside
# their pins where the via stack meets other wires and, in the channels
# between the RAMs, away from them. Such trunk nets are routed again here in
# a scratch session of their own, with every other net held, and with the
# router's lowest layer at Metal4, so that below it they keep only the via
# stacks at their pins. The next stage splices their wires into the layout.
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/lef/$lef.lef
}
set def $flow/eco/$top.def
read_def $def
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule [[[ord::get_db] getTech] findNonDefaultRule CLOCK_TRUNK]
file mkdir $flow/trunk_route

# A trunk's shape below Metal4 counts as pin access while it lies within this
# reach of a pin of its net, measured outside the pin's box.
set reach_limit 4.0
set trunk_layers {Metal4 Metal5}

# the farthest reach of a net's shapes below Metal4
proc low_reach {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set worst 0.0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set box [odb::dbWirePathShape_shape_get $path_shape]
            if {[shape_layer $box] in $::trunk_layers} {
                continue
            }
            set reach Inf
            foreach pin $pins {
                set outside [expr {max(0, [$box xMax] - [$pin xMax], [$pin xMin] - [$box xMin])
                    + max(0, [$box yMax] - [$pin yMax], [$pin yMin] - [$box yMin])}]
                set reach [expr {min($reach, double($outside) / $::dbu)}]
            }
            set worst [expr {max($worst, $reach)}]
        }
    }
    return $worst
}

set route {}
set before 0.0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule || [$net isSpecial]} {
        continue
    }
    set reach [low_reach $net]
    if {$reach > $reach_limit} {
        dict set route [$net getName] $reach
        set before [expr {max($before, $reach)}]
    }
}
puts [format "trunk_route: %d trunk nets reach %.1f um to %.1f um from a pin below Metal4" \
    [dict size $route] $reach_limit $before]
# Nets whose wires or vias lie on Metal2 to Metal4 over a pin of these trunks
# leave no room for its via stack. Such signal nets are taken out here,
# hidden from the router as special nets without wires, and routed again in
# the next session with the trunks held. Such a trunk net is routed again
# here too, and its pins count as well.
set grow [expr {int(0.6 * $dbu)}]
set bucket [expr {10 * $dbu}]
proc over_window {shape} {
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
        for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
            if {![dict exists $::windows "$i $j"]} {
                continue
            }
            foreach rect [dict get $::windows "$i $j"] {
                lassign $rect a b c d
                if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
                    return 1
                }
            }
        }
    }
    return 0
}
set stack_layers {Metal2 Metal3 Metal4}
set windows {}
set pending [dict keys $route]
while {[llength $pending]} {
    foreach name $pending {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [$iterm getBBox]
            set rect [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            for {set i [expr {[lindex $rect 0] / $bucket}]} {$i <= [lindex $rect 2] / $bucket} {incr i} {
                for {set j [expr {[lindex $rect 1] / $bucket}]} {$j <= [lindex $rect 3] / $bucket} {incr j} {
                    dict lappend windows "$i $j" $rect
                }
            }
        }
    }
    set pending {}
    set blockers {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || [dict exists $route [$net getName]] || $wire eq "NULL"} {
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
                if {([shape_layer $shape top] in $stack_layers || [shape_layer $shape bottom] in $stack_layers)
                    && [over_window $shape]} {
                    set hit 1
                    break
                }
            }
        }
        if {!$hit} {
            continue
        }
        if {[$net getNonDefaultRule] eq $rule} {
            dict set route [$net getName] [low_reach $net]
            lappend pending [$net getName]
        } else {
            dict set blockers [$net getName] 1
        }
    }
    if {[llength $pending]} {
        puts "trunk_route: [llength $pending] more trunk nets cross those pins and are routed again"
    }
}
puts "trunk_route: [dict size $route] trunk nets to route, [dict size $blockers] nets over their pins routed again after them"
set stream [open $flow/trunk_route/nets.txt w]
puts -nonewline $stream [join [dict keys $route] \n]
close $stream
set stream [open $flow/trunk_route/blockers.txt w]
puts -nonewline $stream [join [dict keys $blockers] \n]
close $stream
foreach name [concat [dict keys $route] [dict keys $blockers]] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set held_nets [hold_nets $block $def [dict merge $route $blockers]]
foreach name [dict keys $blockers] {
    [$block findNet $name] setSpecial
}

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

set bottom [expr {[info exists ::env(TRUNK_BOTTOM)] ? $::env(TRUNK_BOTTOM) : "Metal4"}]
set_routing_layers -signal $bottom-Metal5 -clock $bottom-Metal5
set report $flow/reports/trunk_drc.rpt
file delete -force $report
set arguments [list -droute_end_iter 16 -output_drc $report -verbose 1]
detailed_route {*}$arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$arguments
}
check_antennas -report_file $flow/reports/trunk_antennas.txt

lassign [router_markers $block $report $held_nets] markers blocking
set after 0.0
set far 0
foreach name [dict keys $route] {
    set reach [low_reach [$block findNet $name]]
    set after [expr {max($after, $reach)}]
    if {$reach > $reach_limit} {
        incr far
        puts [format "trunk_route: %s still reaches %.1f um" $name $reach]
    }
}
puts [format "trunk_route: %d markers, %d held nets in them; %d nets still reach over %.1f um, worst %.1f um" \
    $markers [dict size $blocking] $far $reach_limit $after]
set stream [open $flow/trunk_route/markers.txt w]
puts $stream $markers
close $stream
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_def $flow/trunk_route/$top.def.partial
file rename -force $flow/trunk_route/$top.def.partial $flow/trunk_route/$top.def
