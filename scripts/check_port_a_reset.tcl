set kit $::env(KIT_DIR)
set netlist $::env(NETLIST)
set failures 0

proc judge {passed what} {
    puts [format "%-4s  %s" [expr {$passed ? "pass" : "FAIL"}] $what]
    if {!$passed} {
        incr ::failures
    }
}

proc judge_list {items what} {
    judge [expr {![llength $items]}] $what
    foreach item [lrange $items 0 39] {
        puts "        $item"
    }
    if {[llength $items] > 40} {
        puts "        and [expr {[llength $items] - 40}] more"
    }
}

# the kit and the netlist
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/lef/RM_*.lef] {
    read_lef $lef
}
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view [glob $kit/lib/RM_*_slow_1p08V_125C.lib] {
    read_liberty $view
}
if {![file exists $netlist]} {
    puts "FAIL  no netlist at $netlist"
    exit 1
}
read_verilog $netlist
link_design $::env(TOP)
set block [ord::get_db_block]

# A cell's kind and the inputs behind one of its outputs come from its
# Liberty arcs alone: a register or latch arc makes it a source, and so
# does a constant function. A cell with timing checks but no register arc
# (a clock gate) is left unclassified.
set kinds {}
proc cell_kind {master output} {
    set key "$master $output"
    if {[dict exists $::kinds $key]} {
        return [dict get $::kinds $key]
    }
    set cell [sta::find_liberty_cell $master]
    set kind unknown
    set inputs {}
    set clears {}
    if {$cell ne "NULL" && $cell ne ""} {
        set roles {}
        foreach arcs [$cell timing_arc_sets] {
            set role [$arcs role]
            lappend roles $role
            if {$role eq "Reg Set/Clr"} {
                set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
                dict set clears [[$arcs from] bus_name] [expr {$edge eq "fall" ? 1 : 0}]
            } elseif {[[$arcs to] name] eq $output && $role in {combinational "tristate enable" "tristate disable"}} {
                lappend inputs [[$arcs from] name]
            }
        }
        set port [$cell find_liberty_port $output]
        set function [expr {$port eq "NULL" || $port eq "" ? "" : [$port function]}]
        if {[llength [lsearch -all -inline -regexp $roles {^(Reg Clk to Q|Latch D to Q|Latch En to Q)$}]]} {
            set kind sequential
        } elseif {$function in {0 1} && ![llength $roles]} {
            set kind tie_$function
        } elseif {[llength [lsearch -all -inline -regexp $roles {setup|hold|recovery|removal|width}]]} {
            set kind unknown
        } elseif {[$cell is_buffer]} {
            set kind buffer
        } elseif {[$cell is_inverter]} {
            set kind inverter
        } elseif {[llength $inputs]} {
            set kind combinational
        }
    }
    set result [list $kind [lsort -unique $inputs] $clears]
    dict set ::kinds $key $result
    return $result
}

# the one driver of a net: an output pin, an input port or a fault
proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    if {[llength $drivers] == 1} {
        return [lindex $drivers 0]
    }
    return [list fault "net [$net getName] has [llength $drivers] drivers"]
}

# the constant on a net through buffers and inverters, or none
proc net_constant {net} {
    set invert 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        lassign [net_driver $net] type driver
        if {$type ne "pin"} {
            return ""
        }
        set inst [$driver getInst]
        lassign [cell_kind [[$inst getMaster] getName] [[$driver getMTerm] getName]] kind inputs
        switch $kind {
            tie_0 {
                return $invert
            }
            tie_1 {
                return [expr {!$invert}]
            }
            buffer {}
            inverter {
                set invert [expr {!$invert}]
            }
            default {
                return ""
            }
        }
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
    }
    return ""
}

# net at the start of a run of buffers, to name where a clear comes from
proc net_root {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] type driver
        if {$type ne "pin"} {
            break
        }
        set inst [$driver getInst]
        lassign [cell_kind [[$inst getMaster] getName] [[$driver getMTerm] getName]] kind inputs
        if {$kind ne "buffer"} {
            break
        }
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
    }
    return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

# Each port A address and data pin of the macros of one master is traced
# back to the registers, ports and tie cells that it comes from. A register
# has a live clear when one of its asynchronous set or clear pins is not
# held at its inactive level by a constant.
proc trace_port_a {master} {
    set macros 0
    set pins 0
    set sources {}
    set ports {}
    set ties 0
    set faults {}
    set seen {}
    set queue {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        incr macros
        foreach iterm [$inst getITerms] {
            if {![regexp {^A_(ADDR|DIN)\[\d+\]$} [[$iterm getMTerm] getName]]} {
                continue
            }
            incr pins
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } else {
                lappend queue [$iterm getNet]
            }
        }
    }

    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        lassign [net_driver $net] type driver
        if {$type eq "fault"} {
            lappend faults $driver
            continue
        }
        if {$type eq "port"} {
            dict set ports [$driver getName] 1
            continue
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        set output [[$driver getMTerm] getName]
        lassign [cell_kind $cell $output] kind inputs clears
        switch -glob $kind {
            sequential {
                dict set sources $inst $clears
            }
            tie_* {
                incr ties
            }
            buffer - inverter - combinational {
                foreach input $inputs {
                    set next [[$inst findITerm $input] getNet]
                    if {$next eq "NULL"} {
                        lappend faults "[$inst getName]/$input ($cell) is unconnected"
                    } else {
                        lappend queue $next
                    }
                }
            }
            default {
                lappend faults "[$inst getName]/$output ($cell) is no register, port, tie or combinational cell"
            }
        }
    }

    set live {}
    set masters {}
    dict for {inst clears} $sources {
        dict incr masters [[$inst getMaster] getName]
        set reasons {}
        dict for {pin inactive} $clears {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend reasons "$pin unconnected"
                continue
            }
            set value [net_constant $net]
            if {$value eq ""} {
                lappend reasons "$pin on [net_root $net]"
            } elseif {$value != $inactive} {
                lappend reasons "$pin held active"
            }
        }
        if {[llength $reasons]} {
            lappend live "[string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName]) [join $reasons {, }]"
        }
    }
    return [dict create macros $macros pins $pins flops [dict size $sources] masters $masters \
        ports [lsort [dict keys $ports]] ties $ties live [lsort $live] faults $faults]
}

proc summary {what result} {
    set masters [lmap {master count} [dict get $result masters] {string cat "$count $master"}]
    puts [format "%s: %d macros, %d pins, %d flops reached, %d flops with a live clear" $what \
        [dict get $result macros] [dict get $result pins] [dict get $result flops] [llength [dict get $result live]]]
    puts "    sources: [join $masters {, }], [dict get $result ties] tie cells, ports [expr {[llength [dict get $result ports]] ? [join [dict get $result ports] {, }] : {none}}]"
}

# coefficient RAMs
set coefficient [trace_port_a RM_IHPSG13_2P_256x16_c2_bm_bist]
judge [expr {[dict get $coefficient macros] > 0}] "[dict get $coefficient macros] coefficient RAMs found"
judge [expr {[dict get $coefficient pins] == 24 * [dict get $coefficient macros]}] \
    "[dict get $coefficient pins] port A address and data pins on them, 24 each"
judge_list [dict get $coefficient faults] \
    "every driver of their port A is classified ([llength [dict get $coefficient faults]] not)"
judge_list [dict get $coefficient live] \
    "no flop with a live asynchronous set or clear drives their port A ([llength [dict get $coefficient live]] do)"

# History RAMs keep the reset on their port A flops, so they are counted
# but never fail the check.
set history [trace_port_a RM_IHPSG13_2P_256x32_c2_bm_bist]
judge_list [dict get $history faults] \
    "every driver of the history RAMs' port A is classified ([llength [dict get $history faults]] not)"

summary "coefficient RAMs" $coefficient
summary "history RAMs (counted only)" $history

if {$failures} {
    puts "check_port_a_reset: $failures failures on $netlist"
    exit 1
}
puts "check_port_a_reset: no flop with a live clear drives a coefficient RAM's port A in $netlist"
