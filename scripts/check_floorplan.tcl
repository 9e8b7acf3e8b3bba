if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
} else {
    set database $::env(FLOW_DIR)/place/$::env(TOP).odb
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {passed what} {
    puts [format "%-4s  %s" [expr {$passed ? "pass" : "FAIL"}] $what]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# utilization: cells and macros over the core, fill cells aside
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
judge [expr {abs($utilization - 0.53) <= 0.05}] [format "utilization %.1f%% within 5 points of 53%%" [expr {100 * $utilization}]]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($ratio - 1.5) <= 0.005}] [format "die %.2f x %.2f um, ratio %.4f for 3:2" [microns [$die dx]] [microns [$die dy]] $ratio]

# keep-outs: a placement blockage at least 5 um around every macro
set halo [expr {5 * $dbu}]
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$keepout yMin] <= max([$box yMin] - $halo, [$core yMin])
            && [$keepout xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$keepout yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    judge $covered "keep-out around [$inst getName]"
}

# macro stack: one row per unit from the north edge of the core, history RAM
# west of coefficient RAM, even rows R0 and odd rows MX, facing rows about 190 um apart
set units {}
foreach inst $macros {
    if {![regexp {g_mac\\?\[(\d+)\\?\]\.u_mac\.u_(history|coefficient)} [$inst getName] -> unit kind]} {
        judge 0 "macro [$inst getName] belongs to no MAC unit"
        continue
    }
    dict set units $unit $kind $inst
}
set rows [lsort -integer [dict keys $units]]
judge [expr {[llength $rows] > 0 && [llength $macros] == 2 * [llength $rows]}] "[llength $macros] macros in [llength $rows] rows of two"
set previous ""
foreach unit $rows {
    if {![dict exists $units $unit history] || ![dict exists $units $unit coefficient]} {
        judge 0 "unit $unit has a history and a coefficient RAM"
        continue
    }
    set history [dict get $units $unit history]
    set coefficient [dict get $units $unit coefficient]
    set orient [expr {$unit % 2 ? "MX" : "R0"}]
    judge [expr {[$history getOrient] eq $orient && [$coefficient getOrient] eq $orient}] \
        "unit $unit in row $unit is $orient ([$history getOrient], [$coefficient getOrient])"
    set box [$history getBBox]
    judge [expr {[$box yMin] == [[$coefficient getBBox] yMin] && [$box xMax] <= [[$coefficient getBBox] xMin]}] \
        "unit $unit has its history RAM west of its coefficient RAM in one row"
    if {$previous eq ""} {
        judge [expr {[$box yMax] == [$core yMax]}] "row 0 is flush with the north edge of the core"
    } else {
        set gap [microns [expr {[$previous yMin] - [$box yMax]}]]
        if {$unit % 2} {
            judge [expr {$gap >= 170 && $gap <= 210}] [format "channel between rows %d and %d is %.1f um" [expr {$unit - 1}] $unit $gap]
        } else {
            judge [expr {$gap >= 0 && $gap < 30}] [format "rows %d and %d stand back to back, %.1f um apart" [expr {$unit - 1}] $unit $gap]
        }
    }
    set previous $box
}

# pins by interface
set sides {
    west {dsp_clk rx_*}
    east {cx_*}
    south {apb_* dsp_rst_n test_mode scan_*}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set box [$bterm getBBox]
    set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$wanted eq "" || $actual ne $wanted} {
        lappend misplaced "$name ($actual, wanted [expr {$wanted eq {} ? {none} : $wanted}])"
    }
}
judge [expr {$signal_pins > 0 && ![llength $misplaced]}] "$signal_pins signal pins on the side of their interface [lrange $misplaced 0 9]"

# layers: signals on Metal1 to Metal5, supplies on TopMetal1, nothing on TopMetal2
# A database read back from DEF (the ECO's final one) keeps no routing layer
# setting, so there the layers of the signal wires are judged instead.
set settings [expr {[$block getMinRoutingLayer] > 0 && [$block getMaxRoutingLayer] > 0}]
if {$settings} {
    set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    judge [expr {$lowest eq "Metal1" && $highest eq "Metal5"}] "signal routing layers $lowest to $highest"
}
set wire_layers {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {![$box isVia]} {
                dict set wire_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
odb::delete_dbWirePathShape $shape
odb::delete_dbWirePath $path
odb::delete_dbWirePathItr $paths
if {[dict size $wire_layers]} {
    set outside [lmap layer [dict keys $wire_layers] {expr {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5} ? [continue] : $layer}}]
    judge [expr {![llength $outside]}] "signal wires on [lsort [dict keys $wire_layers]]"
} elseif {!$settings} {
    judge 0 "signal routing layers: the database has neither a routing layer setting nor signal wires"
}
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND} ? $layer ne "TopMetal1" : [$box getTechLayer] ni [list {*}[lmap level {1 2 3 4 5} {$tech findRoutingLayer $level}]]} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }
}
judge [expr {![llength $high_pins]}] "signal pins on Metal1 to Metal5, supply pins on TopMetal1 [lrange [lsort -unique $high_pins] 0 4]"
set top_metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal
            }
        }
    }
}
judge [expr {!$top_metal}] "$top_metal supply shapes on TopMetal2"

# scan chains
proc clock_of {inst} {
    set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_*lgcp_* $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    return "none"
}

# a pin driven by a tie cell
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

# Spare flip-flops (spare_*) are on no chain, and must have their clock,
# reset and scan enable tied so that they never toggle. A spare on the list
# of taken spares is held to the rules of a working register instead.
source [file dirname [info script]]/taken_spares.tcl
lassign [read_taken_spares $block] taken list_faults
foreach message $list_faults {
    judge 0 $message
}
set scan_flops 0
set spares {}
set live_spares {}
set taken_flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $cell] && [dict exists $taken $inst]} {
        lappend taken_flops $inst
        incr scan_flops
        set faults [taken_flop_faults $block $inst]
        foreach message $faults {
            judge 0 $message
        }
        if {![llength $faults]} {
            judge 1 "taken spare flip-flop [$inst getName] on dsp_clk, the synchronized dsp_clk reset and scan_en"
        }
    } elseif {[string match sg13g2_sdf* $cell] && [string match spare_* [$inst getName]]} {
        lappend spares $inst
        if {![tied [$inst findITerm CLK]] || ![tied [$inst findITerm RESET_B]] || ![tied [$inst findITerm SCE]]} {
            lappend live_spares [$inst getName]
        }
    } elseif {[string match sg13g2_sdf* $cell]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $cell]} {
        judge 0 "[$inst getName] is a flip-flop without scan"
    }
}
judge [expr {![llength $live_spares]}] "[llength $spares] spare flip-flops with clock, reset and scan enable tied [lrange $live_spares 0 4]"
if {[info exists ::env(TAKEN)]} {
    set open_spares {}
    set untaken 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [dict exists $taken $inst]} {
            continue
        }
        incr untaken
        regexp {^(spare_x\d+_y\d+)_} [$inst getName] -> group
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                if {![tied $iterm]} {
                    lappend open_spares "[$inst getName]/[[$iterm getMTerm] getName] not tied"
                }
            } elseif {[$iterm getNet] eq "NULL"} {
                continue
            } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {$load ne $iterm && ![string match ${group}_* [[$load getInst] getName]]} {
                        lappend open_spares "[$inst getName] drives [[$load getInst] getName]"
                    }
                }
            } elseif {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                lappend open_spares "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
            }
        }
    }
    judge [expr {![llength $open_spares]}] "$untaken untaken spare cells with inputs tied and outputs open [lrange $open_spares 0 4]"
}

# a net that the scan_en port drives, through buffers
proc from_scan_enable {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# the next scan cell after a net, through the buffers that repair put in
proc scan_sink {net tail} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[$tail getNet] eq $net} {
            return $tail
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {($pin eq "SCD" && [string match sg13g2_sdf* $cell]) || ($pin eq "D" && [string match sg13g2_dl* $cell])} {
                return $inst
            }
            set gated [expr {[string match sg13g2_and2_* $cell] && $pin eq "A"
                && [from_scan_enable [[$inst findITerm B] getNet]]}]
            if {[regexp {^sg13g2_(buf|dlygate)} $cell] || $gated} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

set visited {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "dsp_clk" : "apb_clk"}]
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    if {$head eq "NULL" || $tail eq "NULL" || [$head getNet] eq "NULL" || [$tail getNet] eq "NULL"} {
        judge 0 "chain $chain has scan_in\[$chain\] and scan_out\[$chain\]"
        continue
    }
    set net [$head getNet]
    set members {}
    set clocks {}
    set complete 0
    while {1} {
        set next [scan_sink $net $tail]
        if {$next eq $tail} {
            set complete 1
            break
        }
        if {$next eq "" || [dict exists $visited $next]} {
            break
        }
        dict set visited $next $chain
        lappend members $next
        dict set clocks [clock_of $next] 1
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    judge [expr {$complete && [llength $members] > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $members] cells"
    judge [expr {[dict keys $clocks] eq [list $expected]}] "chain $chain is clocked by $expected alone ([dict keys $clocks])"
    if {[llength $members]} {
        set last [lindex $members end]
        set driver [$last findITerm D]
        set source [expr {[$driver getNet] ne "NULL" && [[$driver getNet] getFirstOutput] ne "NULL" ? [[[$driver getNet] getFirstOutput] getInst] : ""}]
        set first_stage [expr {[string match *u_sync* [$last getName]] && ($source eq "" || ![string match *u_sync* [$source getName]])}]
        judge [expr {!$first_stage}] "chain $chain does not end on a synchronizer's first stage ([$last getName])"
    }
    if {$chain < 7} {
        lappend lengths [llength $members]
    }
}
set chained_spares [lmap inst $spares {expr {[dict exists $visited $inst] ? [$inst getName] : [continue]}}]
judge [expr {![llength $chained_spares]}] "no spare flip-flop in a chain [lrange $chained_spares 0 4]"
foreach inst $taken_flops {
    set chain [expr {[dict exists $visited $inst] ? [dict get $visited $inst] : "none"}]
    judge [expr {$chain ne "none" && $chain < 7}] "taken spare flip-flop [$inst getName] on a dsp_clk chain 0 to 6 (chain $chain)"
}
judge [expr {[dict size $visited] - [llength $chained_spares] == $scan_flops}] \
    "[expr {[dict size $visited] - [llength $chained_spares]}] of $scan_flops scan flip-flops are in a chain"
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    judge [expr {$longest <= 1.05 * $shortest + 2}] "dsp_clk chains balanced, $shortest to $longest cells"
}

puts "check_floorplan: $failures failures in $database"
if {$failures} {
    error "check_floorplan: $failures failures"
}
