source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# antenna diodes at the RAMs
# The RAMs' LEF gives their pins no antenna area, so check_antennas and
# repair_antennas see no risk on the nets that reach them. Every logic-driven
# RAM input gets a diode just off its pin, and every gate that a RAM output
# drives gets one beside it. Tied inputs have short nets and get none.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master net x y} {
    set name "ram_diode_$::diodes"
    incr ::diodes
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set offset [expr {[$macro getOrient] eq "MX" ? 6 * $dbu : -10 * $dbu}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set box [$iterm getBBox]
            add_diode $block $diode $net [$box xCenter] [expr {[$box yCenter] + $offset}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $macro} {
                    set box [[$load getInst] getBBox]
                    add_diode $block $diode $net [$box xMax] [$box yMin]
                }
            }
        }
    }
}

# clock pins far out on tree nets
# The tree builder can hang a register on a net that also drives buffers,
# far from the driver (cic_i[28]_reg, 300 um away, had 351 ps of clock slew at
# the typical corner against 150 ps). Each such pin gets a buffer beside it.
# Clock gates are left out: the tree builder balanced their subtrees with the
# wire to them, and a buffer there put a gated tree 0.19 ns late.
set far [expr {100 * $dbu}]
set clock_buffer 0
set clock_master [[ord::get_db] findMaster sg13g2_buf_4]
set emptied {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr buffers
        } elseif {![string match sg13g2_*lgcp_* $master]} {
            lappend sinks $iterm
        }
    }
    if {!$buffers} {
        continue
    }
    set source [[$driver getInst] getBBox]
    set source_x [expr {([$source xMin] + [$source xMax]) / 2}]
    set source_y [expr {([$source yMin] + [$source yMax]) / 2}]
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $source_x) + abs($y - $source_y) <= $far} {
            continue
        }
        set name "clock_pin_buffer_$clock_buffer"
        set buffer [odb::dbInst_create $block $clock_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $sink disconnect
        $sink connect $output
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr clock_buffer
        dict set emptied $net 1
    }
}
puts "route: $clock_buffer clock pins far from their tree buffer get a buffer"

# trunks
# A clock net whose loads are all buffers, inverters and clock gates is a
# trunk and takes the trunk rule. The tree stage gives it only to nets that
# drive buffers and inverters, so the nets into the register gates, and tree
# nets that the buffers above left without a register, get it here.
proc tree_load {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[regexp {^sg13g2_(buf|inv)_} $master]
        || ([regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK")}]
}
set rule [[[ord::get_db] getTech] findNonDefaultRule CLOCK_TRUNK]
set trunks {}
set new_trunks 0
set gate_trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set loads 0
    set tree 0
    set gates 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        incr loads
        if {[tree_load $iterm]} {
            incr tree
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
            }
        }
    }
    if {!$loads || $loads != $tree} {
        continue
    }
    if {[$net getNonDefaultRule] ne $rule} {
        $net setNonDefaultRule $rule
        incr new_trunks
    }
    if {$gates} {
        incr gate_trunks
    }
    lappend trunks $net
}
puts "route: [llength $trunks] trunk nets, $gate_trunks of them into clock gates, $new_trunks given the trunk rule here"

detailed_placement
global_connect
puts "route: $diodes antenna diodes at the RAMs"

# global route
# Metal1 carries the rails and most pins, and Metal2 and Metal3 fill up
# along the channels first, so they keep the most room free. Clock trunks
# stay on Metal4 and Metal5.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2
global_route -congestion_iterations 50 -congestion_report_file $flow/reports/congestion.rpt -verbose

# antennas at global route
# Diodes go in ahead of the electrical repair, so that it sees their load.
# Four diodes put in after the last slew repair took the MAC units'
# clock-gate enable net to 1.10 ns. Parasitics are estimated only once every
# new cell is in, since a cell made after any estimate stops repair_design
# with EST-0104.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect

# The trunk rule has widths for Metal4 and Metal5 only, and the parasitic
# estimate crashes on its pin-access segments below them, so the rule is off
# the nets while timing is estimated and repaired.
set trunks {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
        lappend trunks $net
        $net setNonDefaultRule NULL
    }
}

estimate_parasitics -global_routing
puts "route: global route"
report_wns
report_tns
report_worst_slack -min

# electrical and hold repair at global route
# Hold is repaired here, ahead of detailed routing, so that the ECO stage
# is left with a few nets. Setup is left to the ECO stage: the estimate here
# reads about 0.5 ns worse than the extracted layout, since the kit's layer
# resistances for Metal2 and Metal3 are three to five times the sheet
# resistance of the LEF.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.06

# Hold cells are weak drivers, and on the RAMs' long enable nets they broke
# the slew limit by a factor of three, so the electrical repair runs again.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $flow/reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: global route after repair"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach net $trunks {
    $net setNonDefaultRule $rule
}

# antennas of the repair's nets
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect

# antenna rounds on detailed wires
# The antenna checker leaves the gate's own Metal1 pin out of the cumulative
# ratio, which the kit's deck counts (0.59 of the ratio on a buf_4 input, up
# to 5.3 in the library). The margin below does not reach the cumulative
# ratio: a trunk gate that the checker puts at 199.78 gets no diode and reads
# 200.37 in the stricter deck.
proc antenna_rounds {arguments} {
    for {set round 0} {$round < 3} {incr round} {
        set before [llength [[ord::get_db_block] getInsts]]
        repair_antennas sg13g2_antennanp -ratio_margin 5
        global_connect
        if {[llength [[ord::get_db_block] getInsts]] == $before} {
            break
        }
        detailed_route {*}$arguments
    }
}

proc marker_count {report} {
    set markers 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $stream
    return $markers
}

# clock trunks first
# Every other net is hidden from the router as a special net without wires,
# and the lowest routing layer is Metal4, so each trunk reaches its pins by a
# via stack while no signal wire covers them yet. The router still reads the
# hidden nets' guides and stops on those cut off below Metal4 (DRT-0218), so
# their guides are kept aside until the signal route.
set hidden {}
set guides {}
set kept_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq $rule} {
        continue
    }
    set kept {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend guides $kept
    incr kept_count [llength $kept]
    $net clearGuides
    $net setSpecial
    lappend hidden $net
}
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set report $flow/reports/route_trunks_drc.rpt
set arguments [list -droute_end_iter 64 -output_drc $report -verbose 1]
detailed_route {*}$arguments
antenna_rounds $arguments
puts "route: [llength $trunks] trunks routed first, [marker_count $report] markers"
foreach net $hidden kept $guides {
    $net clearSpecial
    foreach item $kept {
        lassign $item layer via_layer x1 y1 x2 y2 congested jumper connected
        set box [odb::Rect]
        $box init $x1 $y1 $x2 $y2
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
}
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set restored 0
foreach net $hidden {
    incr restored [llength [$net getGuides]]
}
puts "route: $restored of $kept_count guides of [llength $hidden] nets restored"
if {$restored != $kept_count} {
    error "route: $kept_count guides kept aside, $restored restored"
}

# The router keeps the nets that it read as special for the rest of the
# session (DRT-0218 on every signal net in the same session), so the signals
# are routed in a session of their own (route.tcl).
save_checkpoint route_trunks
