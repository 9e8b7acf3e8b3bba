source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
load_checkpoint place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# The RAMs' inputs need about 1.0 ns of hold at the slow corner, so their
# clock pins are taken off the tree while it is built and served later from
# a level about 0.5 ns ahead of the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne "NULL"} {
            dict lappend macro_clocks $inst $iterm
            $iterm disconnect
        }
    }
}

# register gates
# The tree builder clusters no sinks on a net of fewer than 200, and over the
# registers of each register gate it strung buf_16 at full depth (1,116 tree
# buffers in the first gated run, against 411). These gates are taken off the
# tree while it is built. Each gets a subtree of its own afterwards and is
# then hung from its parent tree at the level that lines its registers up
# with the others.
set register_gates {}
foreach inst [$block getInsts] {
    if {[string match register_gate_* [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        lappend register_gates [list $inst [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $register_gates] register gates off the tree"

# clock entry
# dsp_clk enters at the west edge, about 1 mm from the middle of its
# registers, where the tree builder puts its root. Left to the port's driver,
# that wire had 0.69 ns of slew at the slow corner, so a chain of buffers
# about 350 um apart carries the clock to the middle first.
set entry_master [[ord::get_db] findMaster sg13g2_buf_16]
set port_net [[$block findBTerm dsp_clk] getNet]
set loads {}
set xs {}
set ys {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
}
set target_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set target_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set pin [[$block findBTerm dsp_clk] getBBox]
set start_x [expr {([$pin xMin] + [$pin xMax]) / 2 + 2 * $dbu}]
set start_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set length [expr {abs($target_x - $start_x) + abs($target_y - $start_y)}]
set stages [expr {max(2, int(ceil($length / (300.0 * $dbu))))}]
set feed $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages - 1)}]
    set buffer [odb::dbInst_create $block $entry_master clock_entry_$stage]
    set output [odb::dbNet_create $block clock_entry_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($start_x + $fraction * ($target_x - $start_x))}] \
        [expr {int($start_y + $fraction * ($target_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    set feed $output
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
}
puts "cts: dsp_clk reaches the middle through $stages buffers"

# clock gates
# Every clock gate moves to the middle of the registers that it drives, where
# the root of its subtree will be. The gate cell comes in one weak size only,
# and left in place it drove its subtree root over up to 640 um.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [string match register_gate_* [$inst getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
detailed_placement

# tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. Buffers every 200 um rather than 100 um cut the insertion
# delay from 2.69 to 2.27 ns, and with it the aging and OCV spread between
# distant registers that hold repair has to cover. Leaf buffers are buf_4,
# whose input is a fifth of buf_16's, because the nets that feed them run
# several hundred um.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -balance_levels \
    -apply_ndr none \
    -repair_clock_nets

# leaf buffers far from their branch
# The tree builder splits the sinks of each branch into equal halves, so where
# registers are dense some leaf buffers hang on a branch point up to 1 mm
# away. Each leaf more than 250 um away moves to the nearest branch point of
# the same tree and level that has room under the fanout limit, which keeps
# its depth.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_\d+_\d+__f_(.*)$} [$inst getName] -> tree]} {
        dict lappend branches $tree $inst
    }
}
set reach [expr {250 * $dbu}]
set moved 0
dict for {tree drivers} $branches {
    foreach driver $drivers {
        lassign [centre $driver] driver_x driver_y
        foreach iterm [[[$driver findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal] || ![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $reach} {
                continue
            }
            set best ""
            foreach other $drivers {
                set net [[$other findITerm X] getNet]
                if {[llength [$net getITerms]] > 8} {
                    continue
                }
                lassign [centre $other] other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $distance && ($best eq "" || $other_distance < [lindex $best 0])} {
                    set best [list $other_distance $net]
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect [lindex $best 1]
                incr moved
            }
        }
    }
}
puts "cts: $moved leaf buffers moved to a nearer branch point"

# tree nets over the fanout limit
# The tree builder can leave a root driving one buffer per branch, 16 for
# apb_clk. Such a net gets one more level: its loads are split by position
# into groups of at most 8, each behind a buffer like the driver.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set split 0
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    set master [[$driver getInst] getMaster]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "clkbuf_split_${split}_[$net getName]"
        set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
        set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set x 0
        set y 0
        foreach member $members {
            lassign $member load_x load_y iterm
            $iterm disconnect
            $iterm connect $output
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    puts "cts: [$net getName] drove [llength $loads], now $groups buffers"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# clock nets, traced from the ports through buffers and inverters, and
# through clock gates unless only the free-running tree is asked for
proc clock_nets {block {ports {dsp_clk apb_clk}} {cells {buf|inv|slgcp|lgcp}}} {
    set found {}
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found $net]} {
            continue
        }
        dict set found $net 1
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp "^sg13g2_($cells)_" $cell]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}
foreach net [clock_nets $block] {
    $net setSigType CLOCK
}

# register gate subtrees
# The registers of a gate are split at the median of the longer side until
# each group holds at most 8 within 120 um, and each group gets a buf_4 leaf
# at its centre. Leaves are grouped the same way under buf_8 until at most 8
# remain, and a gate whose remaining loads span more than 200 um drives them
# through a buf_16 beside it. The gate sits at the centre of what it drives.
# It drives registers itself only where they lie within 60 um: eight over
# 200 um had 188 ps of clock slew at the typical corner, against 150, and a
# buf_4 leaf over two registers 183 um apart, moved off a RAM by legalising,
# had 176 ps on the trunk-first route database: leaves reach 120 um.
proc centre_of {loads} {
    set x 0
    set y 0
    foreach load $loads {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
proc span_of {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_loads {loads size reach} {
    if {[llength $loads] <= $size && [span_of $loads] <= $reach} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set groups [expr {max(2, ([llength $loads] + $size - 1) / $size)}]
    set left [expr {max(1, min([llength $loads] - 1, $size * (($groups + 1) / 2)))}]
    if {[llength $loads] <= $size} {
        set left [expr {[llength $loads] / 2}]
    }
    return [concat [split_loads [lrange $sorted 0 [expr {$left - 1}]] $size $reach] \
        [split_loads [lrange $sorted $left end] $size $reach]]
}
proc load_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
proc add_buffer {block master name feed loads} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    foreach load $loads {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $output
    }
    lassign [centre_of $loads] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return [load_of [$buffer findITerm A]]
}
set levels {{sg13g2_buf_4 120} {sg13g2_buf_8 600} {sg13g2_buf_8 1800}}
set subtree_buffers 0
foreach entry $register_gates {
    lassign $entry gate parent
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [load_of $iterm]
        }
    }
    set level 0
    foreach {master_name reach} [join $levels] {
        if {[llength $loads] <= 8 && [span_of $loads] <= [expr {($level ? $reach : 60) * $dbu}]} {
            break
        }
        set master [[ord::get_db] findMaster $master_name]
        set next {}
        set index 0
        foreach group [split_loads $loads 8 [expr {$reach * $dbu}]] {
            lappend next [add_buffer $block $master "clkbuf_gate_${level}_${index}_[$gate getName]" $net $group]
            incr index
            incr subtree_buffers
        }
        set loads $next
        incr level
    }
    if {[llength $loads] > 8} {
        error "cts: [$gate getName] still drives [llength $loads] loads"
    }
    # The gate's one weak size drove six buf_4 leaves within 200 um at
    # 0.356 ns of slew at the slow corner (register_gate_1, clean clone of
    # c9965c7), so a gate that drives buffers drives them through a root.
    if {$level > 0 || [span_of $loads] > 200 * $dbu} {
        set root [expr {[span_of $loads] > 200 * $dbu ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
        set loads [list [add_buffer $block [[ord::get_db] findMaster $root] "clkbuf_gate_root_[$gate getName]" $net $loads]]
        incr subtree_buffers
    }
    lassign [centre_of $loads] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y + 4 * $dbu}]
    $gate setPlacementStatus PLACED
}
puts "cts: $subtree_buffers subtree buffers under [llength $register_gates] register gates"
detailed_placement

# register gate taps
# Each gate is timed first from its parent net, which gives the delay from
# its clock pin to its registers. It then hangs from the buffer of its parent
# tree whose arrival, with a buf_8 tap beside the gate, brings its registers
# to the mean arrival of the parent tree's registers.
foreach entry $register_gates {
    lassign $entry gate parent
    [$gate findITerm CLK] connect [$block findNet $parent]
}
foreach net [clock_nets $block] {
    $net setSigType CLOCK
}
estimate_parasitics -placement
proc late {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc tree_of {net} {
    set buffers {}
    set registers {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $cell]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend buffers $inst
                    lappend queue $output
                }
            } elseif {[regexp {^sg13g2_s?dfrbp} $cell]} {
                lappend registers "[$inst getName]/CLK"
            }
        }
    }
    return [list $buffers $registers]
}
proc mean_late {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late $pin]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_delay 0.2
set parents {}

# A tap hangs only on a tree net within 300 um that feeds no clock gate:
# taps that the passes below had moved to nets 490 to 745 um away, some of
# them nets that also fed the MAC units' gates, had up to 0.385 ns of clock
# slew at the slow corner on the final database of c9965c7, and so had
# those gates' clock pins.
set tap_reach 300
proc drives_gate {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach entry $register_gates {
    lassign $entry gate parent
    if {![dict exists $parents $parent]} {
        lassign [tree_of [$block findNet $parent]] buffers registers
        set candidates {}
        foreach buffer $buffers {
            if {![string match register_gate_* [$buffer getName]] && ![string match clkbuf_gate_* [$buffer getName]]} {
                lappend candidates [list $buffer [late "[$buffer getName]/X"]]
            }
        }
        dict set parents $parent [list $candidates [mean_late $registers]]
    }
    lassign [dict get $parents $parent] candidates target
    lassign [tree_of [[$gate findITerm GCLK] getNet]] buffers registers
    set delay [expr {[mean_late $registers] - [late "[$gate getName]/CLK"]}]
    set wanted [expr {$target - $delay - $tap_delay}]
    lassign [centre_of [list [load_of [$gate findITerm CLK]]]] x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate buffer arrival
        if {[llength [[[$buffer findITerm X] getNet] getITerms]] > 8 || [drives_gate [[$buffer findITerm X] getNet]]} {
            continue
        }
        set box [$buffer getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        if {$distance > $tap_reach} {
            continue
        }
        set score [expr {abs($arrival - $wanted) + 0.0005 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $buffer $arrival $distance]
        }
    }
    if {$best eq ""} {
        puts "cts: [$gate getName] stays on $parent, no buffer with room"
        continue
    }
    lassign $best score source arrival distance
    set clock [$gate findITerm CLK]
    $clock disconnect
    add_buffer $block $tap_master "clkbuf_tap_[$gate getName]" [[$source findITerm X] getNet] [list [load_of $clock]]
    puts [format "cts: %s, %d registers %.3f ns behind its clock, from %s (%.3f ns, %.0f um away)" \
        [$gate getName] [llength $registers] $delay [$source getName] $arrival $distance]
}
estimate_parasitics -placement

# The first delay is read with the gate's clock pin on its whole parent net,
# whose slew makes the gate slow, so each tap is moved by the offset that its
# registers then show, in up to three passes. One pass left port registers
# 0.6 ns early at the route stage, against 0.5 ns allowed.
foreach pass {1 2 3} {
    set moved 0
    foreach entry $register_gates {
        lassign $entry gate parent
        set tap [$block findInst "clkbuf_tap_[$gate getName]"]
        if {$tap eq "NULL"} {
            continue
        }
        lassign [dict get $parents $parent] candidates target
        lassign [tree_of [[$gate findITerm GCLK] getNet]] buffers registers
        set offset [expr {[mean_late $registers] - $target}]
        set feed [[$tap findITerm A] getNet]
        set wanted [expr {[late "[[[$feed getFirstOutput] getInst] getName]/X"] - $offset}]
        lassign [centre_of [list [load_of [$tap findITerm A]]]] x y
        set best ""
        foreach candidate $candidates {
            lassign $candidate buffer arrival
            set net [[$buffer findITerm X] getNet]
            if {$net ne $feed && ([llength [$net getITerms]] > 8 || [drives_gate $net])} {
                continue
            }
            set box [$buffer getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
            if {$net ne $feed && $distance > $tap_reach} {
                continue
            }
            set score [expr {abs($arrival - $wanted) + 0.0002 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $buffer $arrival $distance]
            }
        }
        lassign $best score source arrival distance
        if {[[$source findITerm X] getNet] ne $feed && abs($offset) > 0.05} {
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect [[$source findITerm X] getNet]
            incr moved
            puts [format "cts: %s %+.3f ns off, now from %s (%.3f ns, %.0f um away)" \
                [$gate getName] $offset [$source getName] $arrival $distance]
        }
    }
    puts "cts: $moved taps moved in pass $pass"
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}

# Delay chains in front of early taps
# Within the reach of 300 um, some gates find only early tree nets: on the
# ECO database of dc0592e register_gate_60's registers (port registers among
# them) stayed 1.48 ns before the mean at the slow corner, and sign-off's
# port skew failed (32 of 79 port registers over 0.5 ns). Such a tap is fed
# through a chain of buffers beside it, each a small delay on a short net,
# lengthened or shortened over up to four passes by the offset that its
# registers show, and with the stage delay that each pass measured.
#
# Only gates hung from the free-running trees more than 0.5 ns early get a
# chain. Read here, the gates under the engine gates showed -1.0 to
# -1.57 ns, which the route stage of dc0592e did not show (-0.02 to
# +0.51 ns against the mean), and the gates 0.1 to 0.4 ns early here read
# within 0.2 ns of the mean there; chains on them would have moved the mean
# of every register 0.37 ns later.
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set stage_delay 0.12
set chains {}
set free_trees {}
foreach net [clock_nets $block {dsp_clk apb_clk} {buf|inv}] {
    dict set free_trees [$net getName] 1
}
foreach pass {1 2 3 4} {
    set changed 0
    set measured {}
    foreach entry $register_gates {
        lassign $entry gate parent
        set name [$gate getName]
        set tap [$block findInst "clkbuf_tap_$name"]
        if {$tap eq "NULL"} {
            continue
        }
        if {![dict exists $free_trees $parent]} {
            continue
        }
        lassign [dict get $parents $parent] candidates target
        lassign [tree_of [[$gate findITerm GCLK] getNet]] buffers registers
        set offset [expr {[mean_late $registers] - $target}]
        set length [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
        if {!$length && $offset > -0.5} {
            continue
        }
        if {[dict exists $chains $name,offset] && [dict get $chains $name,added] != 0} {
            set step [expr {([dict get $chains $name,offset] - $offset) / -double([dict get $chains $name,added])}]
            if {$step > 0.02} {
                lappend measured $step
            }
        }
        dict set chains $name,offset $offset
        dict set chains $name,added 0
        if {$offset < -0.08} {
            set count [expr {max(1, int(round(-$offset / $stage_delay)))}]
            for {set i 0} {$i < $count} {incr i} {
                incr length
                add_buffer $block $delay_master "clkbuf_delay_${name}_$length" \
                    [[$tap findITerm A] getNet] [list [load_of [$tap findITerm A]]]
            }
            dict set chains $name,added $count
        } elseif {$offset > 0.08 && $length > 0} {
            set count [expr {min($length, max(1, int(round($offset / $stage_delay))))}]
            for {set i 0} {$i < $count} {incr i} {
                set last [$block findInst "clkbuf_delay_${name}_$length"]
                set input [[$last findITerm A] getNet]
                set output [[$last findITerm X] getNet]
                [$tap findITerm A] disconnect
                [$tap findITerm A] connect $input
                odb::dbInst_destroy $last
                odb::dbNet_destroy $output
                incr length -1
            }
            dict set chains $name,added [expr {-$count}]
        } else {
            continue
        }
        dict set chains $name $length
        incr changed
        puts [format "cts: %s %+.3f ns off, delay chain of %d buffers" $name $offset $length]
    }
    if {[llength $measured]} {
        set stage_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
        puts [format "cts: delay chain stage measured at %.3f ns" $stage_delay]
    }
    puts "cts: $changed delay chains changed in pass $pass"
    estimate_parasitics -placement
    if {!$changed} {
        break
    }
}
detailed_placement
foreach net [clock_nets $block] {
    $net setSigType CLOCK
}
estimate_parasitics -placement

# macro clock buffers
# The RAMs take the free-running dsp_clk, so they are tapped only from the
# part of the tree that no clock gate drives.
set register_arrival [mean_clock_arrival dsp_clk slow]
set free_running {}
foreach net [clock_nets $block dsp_clk {buf|inv}] {
    dict set free_running $net 1
}
set clock_buffers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkbuf_delay_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [dict exists $free_running $net]} {
        set pin [get_pins [$inst getName]/X]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals dsp_clk slow]} {
            lappend clock_buffers [list $inst $net [sta::time_sta_ui [dict get $arrivals dsp_clk slow]]]
        }
    }
}
if {![llength $clock_buffers]} {
    error "cts: no buffer of the dsp_clk tree found"
}
set early 0.5
set own_delay 0.25
puts [format "cts: dsp_clk registers at %.3f ns (slow), %d tree buffers" $register_arrival [llength $clock_buffers]]

set master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {macro iterms} $macro_clocks {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    # nearest tapping point at about the right arrival, on a net with room
    # under the fanout limit
    set best ""
    foreach entry $clock_buffers {
        lassign $entry inst net arrival
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        set score [expr {abs($arrival + $own_delay - ($register_arrival - $early)) + 0.001 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $inst $net $arrival $distance]
        }
    }
    lassign $best score source net arrival distance
    set name "macro_clock_[$macro getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
        $iterm connect $output
    }
    # below the pin edge for rows facing south, above it for rows facing north
    set offset [expr {[$macro getOrient] eq "MX" ? 6 * $dbu : -8 * $dbu}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + $offset}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s from %s (%.3f ns, %.0f um away)" [$macro getName] [$source getName] $arrival $distance]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Register gates sit with their registers now, up to 1 mm from where
# placement left them, so their enable and scan_en nets are repaired again
# (1.35 ns of slew at the slow corner without).
repair_design
estimate_parasitics -placement

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# timing repair at both corners
# Setup repair can string single-fanout rebuffer cells along a critical path
# (17 buf_1 in a row, 1.9 ns, on a CIC path of the first clock tree run).
# Such chains are removed after each pass (remove_rebuffer_chains in
# repair.tcl), which alone took that run from -0.16 to -0.07 ns, and the
# repair is run again.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains $block
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains $block
estimate_parasitics -placement

# Hold repair puts delay cells on nets that also carry setup paths (the
# shadow NCO adders lost up to 0.45 ns), so setup is repaired again after it
# with the hold cells kept, and a last small hold pass follows.
repair_timing -hold -hold_margin 0.05
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
remove_rebuffer_chains $block
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement -verbose
global_connect

# trunks
# Every clock net that drives only buffers and inverters is a trunk. It takes the double
# width rule of the kit copy, and the global router keeps non-leaf clock nets
# on the clock layers, Metal4 and Metal5.
set rule [[[ord::get_db] getTech] findNonDefaultRule CLOCK_TRUNK]
if {$rule eq "NULL"} {
    error "cts: the technology LEF has no CLOCK_TRUNK rule"
}
set trunks 0
foreach net [clock_nets $block] {
    $net setSigType CLOCK
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
    }
    if {$loads && $loads == $buffers} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
puts "cts: $trunks trunk nets on CLOCK_TRUNK"

save_checkpoint cts
