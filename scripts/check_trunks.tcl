if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
} else {
    set database $::env(FLOW_DIR)/final/$::env(TOP).odb
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Below Metal4 a trunk net may only have the via stack at each of its pins
# and the access wire from the pin to it: every such shape must lie within
# the pin's box grown by the access reach. A cell's clock pins are on Metal1
# and the clock port is on Metal3.
set pin_access 5.0

proc judge {passed what} {
    puts [format "%-4s  %s" [expr {$passed ? "pass" : "FAIL"}] $what]
    if {!$passed} {
        incr ::failures
    }
}

# the rule
set rule [$tech findNonDefaultRule CLOCK_TRUNK]
judge [expr {$rule ne "NULL"}] "the technology has the CLOCK_TRUNK rule"
if {$rule eq "NULL"} {
    exit 1
}
set trunk_layers {Metal4 Metal5}
set widths {}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    set width [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getWidth]}]
    dict set widths $name $width
    judge [expr {$width >= 2 * [$layer getWidth]}] \
        [format "CLOCK_TRUNK is %.3f um wide on %s, at least twice %.3f um" [expr {double($width) / $dbu}] $name [expr {double([$layer getWidth]) / $dbu}]]
}

# clock nets, traced from the ports through buffers, inverters and gates
set clock_nets {}
set queue {}
foreach port {dsp_clk apb_clk} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# trunks: clock nets whose loads are all buffers, inverters and clock gates
# A gate's clock pin is a tree load, so a net into register gates is a
# trunk. An antenna diode on a net is no load: counted as one, it would take
# a trunk with a diode out of the check (two such trunks on the database of
# 9cf212f's flow).
set trunks {}
set gate_trunks 0
set gate_leaves 0
foreach net [dict keys $clock_nets] {
    set loads 0
    set tree 0
    set gates 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq "sg13g2_antennanp"} {
            continue
        }
        incr loads
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr tree
        } elseif {[regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr tree
            incr gates
        }
    }
    if {$loads && $loads == $tree} {
        lappend trunks $net
        if {$gates} {
            incr gate_trunks
        }
    } elseif {$gates} {
        incr gate_leaves
    }
}
judge [expr {[llength $trunks] > 0}] "[llength $trunks] trunk nets found of [dict size $clock_nets] clock nets"
puts "clock gates: $gate_trunks trunk nets drive gate clock pins, $gate_leaves leaf nets drive gate clock pins beside registers"

# each trunk's wires
set without_rule {}
set unrouted {}
set low {}
set narrow {}
set length_high 0.0
set length_low 0.0
set worst_reach 0.0
foreach net $trunks {
    set name [$net getName]
    if {[$net getNonDefaultRule] ne $rule} {
        lappend without_rule $name
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            set long [expr {double(max([$box getDX], [$box getDY])) / $dbu}]
            set wide [expr {min([$box getDX], [$box getDY])}]
            if {$layer ni $trunk_layers} {
                if {![$box isVia]} {
                    set length_low [expr {$length_low + $long}]
                }
                set reach Inf
                foreach pin $pins {
                    set outside [expr {max(0, [$box xMax] - [$pin xMax], [$pin xMin] - [$box xMin])
                        + max(0, [$box yMax] - [$pin yMax], [$pin yMin] - [$box yMin])}]
                    set reach [expr {min($reach, double($outside) / $dbu)}]
                }
                set worst_reach [expr {max($worst_reach, $reach)}]
                if {$reach > $pin_access} {
                    lappend low [format "%s %.1f um on %s, %.1f um from its nearest pin" $name $long $layer $reach]
                }
            } elseif {![$box isVia]} {
                set length_high [expr {$length_high + $long}]
                if {$wide < [dict get $widths $layer] && $long > $pin_access} {
                    lappend narrow [format "%s %.1f um on %s at %.3f um" $name $long $layer [expr {double($wide) / $dbu}]]
                }
            }
        }
    }
    odb::delete_dbWirePathShape $shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
}
puts [format "trunk wire: %.0f um on Metal4 and Metal5, %.0f um below them, at most %.1f um from a pin" $length_high $length_low $worst_reach]

proc judge_list {items what} {
    judge [expr {![llength $items]}] $what
    foreach item [lrange $items 0 9] {
        puts "        $item"
    }
}
judge_list $without_rule "every trunk net carries CLOCK_TRUNK ([llength $without_rule] without)"
judge_list $unrouted "every trunk net is routed ([llength $unrouted] without wires)"
judge_list $low "trunk wires run on Metal4 and Metal5 only ([llength $low] shapes below reach over $pin_access um from a pin)"
judge_list $narrow "trunk wires on Metal4 and Metal5 are at double width ([llength $narrow] narrower)"

if {$failures} {
    puts "check_trunks: $failures failures"
    exit 1
}
puts "check_trunks: every trunk is on Metal4 or Metal5 at double width"
