set database $::env(ODB)
set work $::env(WORK)
read_db $database
set block [ord::get_db_block]
source [file dirname [info script]]/taken_spares.tcl
lassign [read_taken_spares $block] taken list_faults

# Verilog has one namespace for nets and instances, so an instance that shares
# its name with a net is renamed, in this session only, before writing
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
write_verilog $work/ddc_pool.v
puts "scan_chains: netlist written, $renamed instances renamed"

set errors {}
proc fault {message} {
    lappend ::errors $message
}

# clock port of a register or latch pin, followed back through buffers,
# inverters and clock gates; the edge is fall when the pin sees the port inverted
proc clock_of {iterm} {
    set edge rise
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $edge]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $cell -> kind]} {
            if {$kind eq "inv"} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list none $edge]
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

# scan inputs, lockup latches and scan outputs reached from a net through
# buffers, delay cells, inverters and the AND with scan_en at each chain's
# end; functional loads are passed over
proc scan_loads {start inverted} {
    set found {}
    set queue [list [list $start $inverted]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $index $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $cell] && $pin eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[string match sg13g2_dllrq_* $cell] && $pin eq "D"} {
                lappend found [list latch $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate\w+|inv)_\d+$} $cell -> kind]
                || ([regexp {^sg13g2_(and)2_\d+$} $cell -> kind] && $pin eq "A"
                    && [from_scan_enable [[$inst findITerm B] getNet]])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                    }
                }
            }
        }
    }
    return $found
}

proc describe {load} {
    lassign $load kind target
    return [expr {$kind eq "port" ? "scan_out\[$target\]" : [$target getName]}]
}

# Shift timing in quarter periods: rising edges at 0, 4, 8 and so on, scan_in
# driven at 1 and scan_out sampled at 3 of each cycle. A stage passes its data
# on at its next capture edge, or at once if it is a latch that is open
# (GATE_N low).
proc pass_time {time kind edge} {
    if {$kind eq "latch"} {
        set next [expr {$edge eq "rise" ? 2 : 0}]
        if {($time - $next) % 4 < 2} {
            return $time
        }
    } else {
        set next [expr {$edge eq "rise" ? 0 : 2}]
    }
    return [expr {(($time - $next) / 4 + 1) * 4 + $next}]
}

# each chain from scan_in, with chains 0 to 6 on dsp_clk and chain 7 on apb_clk
set plan {0 dsp_clk 1 dsp_clk 2 dsp_clk 3 dsp_clk 4 dsp_clk 5 dsp_clk 6 dsp_clk 7 apb_clk}
set chain_of {}
set chains {}
dict for {index planned} $plan {
    set head [$block findBTerm "scan_in\[$index\]"]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        fault "scan_in\[$index\] drives nothing"
        continue
    }
    set sources [list [list [$head getNet] 0]]
    set last "scan_in\[$index\]"
    set inverted 0
    set time 1
    set length 0
    set latches 0
    set clocks {}
    set complete 0
    while 1 {
        set loads {}
        foreach source $sources {
            lappend loads {*}[scan_loads {*}$source]
        }
        if {[llength $loads] == 0} {
            fault "chain $index ends at $last and never reaches scan_out\[$index\]"
            break
        }
        if {[llength $loads] > 1} {
            fault "chain $index forks after $last into [join [lmap load $loads {describe $load}] {, }]"
            break
        }
        lassign [lindex $loads 0] kind target parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            if {$target != $index} {
                fault "chain $index leaves at scan_out\[$target\]"
            } else {
                set complete 1
            }
            break
        }
        if {[dict exists $chain_of $target]} {
            fault "[$target getName] is reached again on chain $index after being on chain [dict get $chain_of $target]"
            break
        }
        dict set chain_of $target $index

        set clock_pin [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
        lassign [clock_of [$target findITerm $clock_pin]] clock edge
        dict set clocks $clock 1
        set time [pass_time $time $kind $edge]
        incr length
        if {$kind eq "latch"} {
            incr latches
        }

        set sources {}
        foreach output [$target getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sources [list [$output getNet] [expr {[[$output getMTerm] getName] eq "Q_N"}]]
            }
        }
        set last [$target getName]
    }
    if {[dict keys $clocks] ne [list $planned]} {
        fault "chain $index is clocked by [join [lsort [dict keys $clocks]] { and }], planned on $planned"
    }
    if {$complete} {
        set cycles [expr {($time - 3) / 4 + 1}]
        lappend chains [list $index [join [dict keys $clocks] +] $length $latches $cycles $inverted]
    }
}

# a pin driven by a tie cell
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

# every register on exactly one chain, and no register without scan; spare
# flip-flops (spare_*) on none, with clock, reset and scan enable tied, unless
# the list has taken them
set unreached {}
set plain {}
set spares 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $cell] && [dict exists $taken $inst]} {
        continue
    } elseif {[string match sg13g2_sdf* $cell] && [string match spare_* [$inst getName]]} {
        incr spares
        if {[dict exists $chain_of $inst]} {
            fault "spare flip-flop [$inst getName] is on chain [dict get $chain_of $inst]"
        }
        if {![tied [$inst findITerm CLK]] || ![tied [$inst findITerm RESET_B]] || ![tied [$inst findITerm SCE]]} {
            fault "spare flip-flop [$inst getName] has a clock, reset or scan enable that is not tied"
        }
    } elseif {[string match sg13g2_sdf* $cell] && ![dict exists $chain_of $inst]} {
        lappend unreached [$inst getName]
    } elseif {[string match sg13g2_df* $cell]} {
        lappend plain [$inst getName]
    }
}
if {[llength $unreached]} {
    fault "[llength $unreached] scan flip-flops are on no chain, such as [join [lrange $unreached 0 2] {, }]"
}
if {[llength $plain]} {
    fault "[llength $plain] flip-flops have no scan input, such as [join [lrange $plain 0 2] {, }]"
}

# taken spare flip-flops as registers of chains 0 to 6
foreach message $list_faults {
    fault $message
}
set taken_flops 0
dict for {inst use} $taken {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    incr taken_flops
    if {![dict exists $chain_of $inst]} {
        fault "taken spare flip-flop [$inst getName] ($use) is on no chain"
    } elseif {[dict get $chain_of $inst] > 6} {
        fault "taken spare flip-flop [$inst getName] is on chain [dict get $chain_of $inst], not on a dsp_clk chain 0 to 6"
    }
    foreach message [taken_flop_faults $block $inst] {
        fault $message
    }
}

set table [open $work/chains.txt w]
puts $table "# chain clock length latches cycles inverted, written by scripts/scan_chains.tcl from $database"
foreach chain $chains {
    puts $table [join $chain " "]
}
close $table

puts "scan_chains: [llength $chains] complete chains, [dict size $chain_of] stages, $spares spare flip-flops left out"
if {[info exists ::env(TAKEN)]} {
    puts "scan_chains: [dict size $taken] spares taken in $::env(TAKEN), $taken_flops of them flip-flops"
}
foreach message $errors {
    puts "scan_chains: FAIL $message"
}
exit [expr {[llength $errors] > 0}]
