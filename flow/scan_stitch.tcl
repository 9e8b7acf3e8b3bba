source [file dirname [info script]]/setup.tcl
load_checkpoint global_place

set block [ord::get_db_block]

# clock port and active edge of a register, followed back through buffers,
# inverters and clock gates
proc clock_of {inst} {
    set edge rise
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $edge]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(s?lgcp)_} $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $cell -> kind]} {
            if {$kind eq "inv"} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port found for [$inst getName]"
}

# whether a register's clock passes a clock gate (a coarse idle gate or a
# register-level gate) on its way from the clock port
proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $cell]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# scan elements: a register, or the stages of one synchronizer in order, so
# that a chain never leaves a synchronizer between its stages and never ends
# on a first stage. Synthesis may name a last stage after the net it drives,
# so the stages after the first are found by connection: a stage whose output
# goes to exactly one register input and nowhere else is followed by that
# register.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

proc driver_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    return [[$net getFirstOutput] getInst]
}

proc successor {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {![string match sg13g2_sdf* [[$next getMaster] getName]]} {
        return ""
    }
    return $next
}

set named {}
foreach inst $flops {
    if {[string match *u_sync* [$inst getName]]} {
        dict set named $inst 1
    }
}
set first_stages {}
foreach inst [dict keys $named] {
    set driver [driver_of $inst D]
    if {$driver eq "" || ![dict exists $named $driver]} {
        lappend first_stages $inst
    }
}

set grouped {}
set elements {}
foreach inst $first_stages {
    set stages [list $inst]
    set next [successor $inst]
    while {$next ne "" && ([llength $stages] == 1 || [dict exists $named $next])} {
        lappend stages $next
        set next [successor $next]
    }
    if {[llength $stages] < 2} {
        error "scan_stitch: synchronizer stage [$inst getName] feeds no second stage"
    }
    foreach stage $stages {
        dict set grouped $stage 1
    }
    lappend elements $stages
}
foreach inst $flops {
    if {![dict exists $grouped $inst]} {
        lappend elements [list $inst]
    }
}
puts "scan_stitch: [llength $first_stages] synchronizers, [llength $flops] registers"

# group by clock; a falling-edge register goes ahead of the rising-edge ones of
# its chain, so that no chain needs a lockup latch
set domains {}
foreach element $elements {
    set head [lindex $element 0]
    lassign [clock_of $head] clock edge
    foreach inst $element {
        if {[clock_of $inst] ne [list $clock $edge]} {
            error "scan_stitch: the stages of [$head getName] have different clocks"
        }
    }
    set location [$head getLocation]
    dict lappend domains $clock [list [lindex $location 0] [lindex $location 1] $edge $element]
}

# chains 0 to 6 on dsp_clk, chain 7 on apb_clk
set plan {dsp_clk {0 1 2 3 4 5 6} apb_clk {7}}
dict for {clock elements} $domains {
    if {![dict exists $plan $clock]} {
        error "scan_stitch: [llength $elements] registers on $clock have no chain"
    }
}

# The head of a chain captures from scan_in and its tail launches into
# scan_out, so both are port registers, which sign-off holds within 0.5 ns of
# the mean register clock arrival. A register behind a clock gate arrives with
# its gate's offset (up to +0.77 ns at the route stage of the second gated
# run, where three chain ends behind register_gate_2 and register_gate_50
# failed port skew), while the registers behind no gate are balanced by the
# tree itself. So each chain's head and tail are registers behind no gate, of
# the chain's first and last clock edge and outside a synchronizer, taken in
# turn nearest the chain's scan ports. The scan ports sit together on the
# south edge, so the ends add little wire.
proc port_center {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc nearest {pool port edge} {
    lassign [port_center $port] x y
    set best -1
    set nearest 0
    for {set at 0} {$at < [llength $pool]} {incr at} {
        set element [lindex $pool $at]
        if {[lindex $element 2] ne $edge} {
            continue
        }
        set distance [expr {abs([lindex $element 0] - $x) + abs([lindex $element 1] - $y)}]
        if {$best < 0 || $distance < $nearest} {
            set best $at
            set nearest $distance
        }
    }
    return $best
}

# Each chain takes a strip of the core, ordered west to east; it runs north
# along the west half of its strip and comes back south along the east half,
# so that it starts and ends near the scan ports on the south edge.
set chains {}
set ends {}
dict for {clock indexes} $plan {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no registers on $clock"
    }
    set elements [lsort -integer -index 0 [dict get $domains $clock]]
    set head_edge [expr {[llength [lsearch -all -exact -index 2 $elements fall]] ? "fall" : "rise"}]
    set tail_edge [expr {[llength [lsearch -all -exact -index 2 $elements rise]] ? "rise" : "fall"}]
    set pool {}
    foreach element $elements {
        if {[llength [lindex $element 3]] == 1 && ![gated [lindex $element 3 0]]} {
            lappend pool $element
        }
    }
    set taken {}
    foreach index $indexes {
        foreach {end port edge} [list head "scan_in\[$index\]" $head_edge tail "scan_out\[$index\]" $tail_edge] {
            set at [nearest $pool $port $edge]
            if {$at < 0} {
                error "scan_stitch: no $edge-edge register behind no clock gate is left for the $end of chain $index"
            }
            dict set ends $index $end [lindex $pool $at]
            lappend taken [lindex $pool $at 3 0]
            set pool [lreplace $pool $at $at]
        }
    }
    set rest {}
    foreach element $elements {
        if {[lsearch -exact $taken [lindex $element 3 0]] < 0} {
            lappend rest $element
        }
    }
    set elements $rest
    set count [llength $elements]
    set strips [llength $indexes]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set index [lindex $indexes $strip]
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set members [lrange $elements $first $last]
        set middle [expr {[llength $members] / 2}]
        set north [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
        set ordered [lindex [dict get $ends $index head] 3]
        foreach edge {fall rise} {
            foreach element [concat $north $south] {
                if {[lindex $element 2] eq $edge} {
                    lappend ordered {*}[lindex $element 3]
                }
            }
        }
        lappend ordered {*}[lindex [dict get $ends $index tail] 3]
        dict set chains $index $ordered
    }
}

# stitch: scan_in[i] to the first scan input, each output to the next scan
# input, the last output to scan_out[i] in place of its tie cell
# The last flop of a chain may have no reset, so its output reaches scan_out
# through an AND with scan_en. scan_out then stays 0 outside shift, as in the
# RTL, and is never unknown after reset.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set report [open $flow/reports/scan_chains.txt w]
puts $report "scan chains, written by flow/scan_stitch.tcl\n"
puts $report "chain  clock    length  head  tail"
dict for {index members} [lsort -integer -stride 2 $chains] {
    set head [$block findBTerm "scan_in\[$index\]"]
    set previous [$head getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $head connect $previous
    }
    foreach inst $members {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    set tail [$block findBTerm "scan_out\[$index\]"]
    $tail disconnect
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set output [odb::dbNet_create $block "scan_out_gate_${index}_net"]
    [$gate findITerm X] connect $output
    $tail connect $output
    set pin [$tail getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {max([$core xMin], min([$core xMax] - [$gate_master getWidth], [$pin xCenter]))}] \
        [expr {max([$core yMin], min([$core yMax] - [$gate_master getHeight], [$pin yCenter]))}]
    $gate setPlacementStatus PLACED
    puts $report [format "%5d  %-7s  %6d  %s  %s" $index [lindex [clock_of [lindex $members 0]] 0] \
        [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# a tie cell that drove only scan outputs is left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

save_checkpoint scan_stitch
