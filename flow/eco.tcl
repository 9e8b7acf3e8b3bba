source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
load_checkpoint route

set block [ord::get_db_block]

# routed parasitics from the report sessions, one corner each
foreach corner {slow fast} {
    read_spef -corner $corner $flow/route/$top.$corner.spef
}
# Nets over the slew limit on the extracted parasitics. The repair below
# estimates changed wires by wire-load model (EST-0027): in release 1.1's
# second ECO round it left g_engine[0].u_mixer.product_slot at 0.611 ns on
# two pins (936 um of wire), and in the first gated run's ECO five pins at
# up to 0.713 ns, which sign-off failed. Such nets are listed here and
# buffered after the repair.
with_output_to_variable report {
    report_check_types -max_slew -violators
}
set slew_loads {}
foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        dict set slew_loads $name 1
    }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
puts [format "eco: routed setup %.3f ns, hold %.3f ns, %d slew violations" $setup $hold $slews]
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    puts "eco: nothing to repair"
    remove_fillers
    file mkdir $flow/eco_repair
    close [open $flow/eco_repair/changed_nets.txt w]
    close [open $flow/eco_repair/touched_cells.txt w]
    write_def $flow/eco_repair/$top.def
    save_checkpoint eco_repair
    exit
}

# connections before the repair
proc connections {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [connections $block]
set wired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
    }
}
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
}

# repair, with the trunk rule off the nets while parasitics are estimated,
# as in the route stage
set rule [[[ord::get_db] getTech] findNonDefaultRule CLOCK_TRUNK]
set trunks {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
        lappend trunks $net
        $net setNonDefaultRule NULL
    }
}
remove_fillers
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# RAM outputs over their capacitance limit
# A RAM read output takes at most 64 fF. repair_design left two outputs of a
# history RAM over it in the ECO of e26e44f (65.5 fF at sign-off), so each
# such output gets a buffer at its pin that drives the old net.
with_output_to_variable report {
    report_check_types -max_capacitance -violators
}
set ram_outputs {}
foreach line [split $report \n] {
    if {[regexp {^(\S+/[AB]_DOUT\[\d+\])\s} $line -> name]} {
        dict set ram_outputs $name 1
    }
}
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name [dict keys $ram_outputs] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set offset [expr {[$macro getOrient] eq "MX" ? 6 * $dbu : -8 * $dbu}]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter] + $offset) / $dbu}]
    regsub -all {[^A-Za-z0-9_]} $name _ buffer_name
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name ram_output_$buffer_name
    incr count
}
puts "eco: $count RAM outputs over their capacitance limit buffered at the pin"
# Each listed net's loads beyond 100 um of its driver get a buffer at the
# driver (sg13g2_buf_8), which drives the long wire in place of the
# register's output. Clock nets are left alone, since the trunks are held.
set slew_nets {}
foreach name [dict keys $slew_loads] {
    dict set slew_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
}
set count 0
set trunk_names [lmap net $trunks {$net getName}]
foreach name [dict keys $slew_nets] {
    set net [get_nets $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [[sta::sta_to_db_net $net] getName] in $trunk_names} {
        puts "eco: $name over the slew limit is a clock net and is left alone"
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        puts "eco: $name has no single driving pin and is left to repair"
        continue
    }
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set load [[sta::sta_to_db_pin $pin] getBBox]
        if {abs([$load xCenter] - $x) + abs([$load yCenter] - $y) > 100 * $dbu} {
            lappend far [get_full_name $pin]
        }
    }
    if {![llength $far]} {
        puts "eco: $name over the slew limit has no load beyond 100 um"
        continue
    }
    incr count
    insert_buffer -load_pins [get_pins $far] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_buffer_$count -net_name slew_net_$count
    puts "eco: $name, [llength $far] loads beyond 100 um buffered at its driver [get_full_name $driver]"
}
puts "eco: $count nets over the slew limit buffered"

# Buffers that repair_design adds here drive new nets, which it judges by
# wire-load model. On the ECO database of dc0592e it split a RAM enable net
# whose antenna diodes it counted as fanout, and left an sg13g2_buf_1 on
# 480 um of wire to two coefficient RAM pins (1.425 ns at sign-off's slow
# corner). Every buffer new in this session whose net reaches a load more
# than 100 um away is therefore given the drive of an sg13g2_buf_8.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $masters [$inst getName]] || ![regexp {^sg13g2_buf_(1|2|4)$} $cell]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set reach 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
        }
    }
    if {$reach > 100 * $dbu} {
        $inst swapMaster $strong
        incr count
        puts [format "eco: new buffer %s (%s) drives %.0f um, now sg13g2_buf_8" [$inst getName] $cell [expr {double($reach) / $dbu}]]
    }
}
puts "eco: $count new buffers on long nets given the drive of sg13g2_buf_8"

# timing repair would take such a buffer out again
set ram_buffers [get_cells -quiet {ram_output_* slew_buffer_*}]
if {[llength $ram_buffers]} {
    set_dont_touch $ram_buffers
}

# Hold is repaired at global route, and only misses are repaired here: on
# the route database of e26e44f this session read -0.019 ns where sign-off
# passed every corner (+0.016 ns), and a margin of 0.06 ns added 43 hold
# cells that sign-off did not need.
#
# Setup is repaired by sizing and pin swaps: buffering and cloning build a
# net's tree from its global route, and on a database whose ECO nets were
# routed again that stopped the repair (RSZ-0074, "found route to 1 pins,
# expected 3", on the ECO database of c9965c7), while on the route database
# every buffering move had failed (RSZ-0075) and none was made.
#
# A net whose driver is resized or whose pins are swapped loses its routed
# parasitics in this session and is timed by wire-load model (EST-0027),
# which is optimistic: on the route database of dc0592e the repair read
# +0.2 ns on g_engine[1].mix_slot_reg into engine 1's CIC integrators, where
# the ECO database read -0.31 ns once routed and extracted (sign-off
# -0.078 ns). Sizing alone, with the routed parasitics read again after
# each pass, stopped at -0.385 ns on that path: its cells have no larger
# size, and its capture registers, behind register_gate_37, are clocked
# 0.44 ns before its launching register. So the repair is read on the
# routed parasitics after sizing, and each capture register still short of
# the margin there is clocked later by a buffer or delay cell in front of
# its clock pin, on its leaf net (useful skew). The worst setup is read
# again after that, over the paths that those registers launch too, and hold
# is repaired after it.
set sizing {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
set setup_margin 0.2
proc read_routed_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow/route/$::top.$corner.spef
    }
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$sizing
remove_rebuffer_chains $block
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$sizing
remove_rebuffer_chains $block
set worst [read_routed_parasitics]
puts [format "eco: setup after sizing, worst %.3f ns on the routed parasitics" $worst]

# The trial of 4038601 with a margin of 0.05 ns on the routed parasitics
# (read at 1.11 times the extracted values) ended at -0.068 ns there and
# +0.002 ns at sign-off; the margin is 0.15 ns.
set skew_margin 0.15
set skewed 0
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $skew_margin] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin] || ![regexp {^sg13g2_s?dfrbp} [get_property $inst ref_name]]} {
        puts "eco: $name short by [format %.3f $slack] ns is no register, left"
        continue
    }
    set leaf [[sta::sta_to_db_pin $clock_pin] getNet]
    set registers 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_s?dfrbp} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [$leaf getName] in $trunk_names} {
        puts "eco: $name short by [format %.3f $slack] ns has no leaf net, left"
        continue
    }
    # One cell, so that no clock net drives only buffers (a trunk by the
    # trunk rule): at the slow corner and a small load an sg13g2_buf_2 takes
    # 0.13 ns, sg13g2_dlygate4sd1_1 0.22 ns and sg13g2_dlygate4sd2_1 0.30 ns,
    # each with the output slew of an sg13g2_buf_1. A register that is the
    # last one on its leaf net takes at least the first delay cell, so that
    # the leaf keeps a load that is no buffer.
    set need [expr {$skew_margin - $slack}]
    set cell [expr {$need <= 0.13 ? "sg13g2_buf_2" : ($need <= 0.22 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd2_1")}]
    if {$registers < 2 && $cell eq "sg13g2_buf_2"} {
        set cell sg13g2_dlygate4sd1_1
    }
    lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
    incr skewed
    insert_buffer -load_pins $clock_pin -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_skew_$skewed -net_name clkbuf_skew_net_$skewed
    puts [format "eco: %s short by %.3f ns, clocked later through %s" $name $slack $cell]
}
puts "eco: $skewed capture registers clocked later"
set worst [read_routed_parasitics]
puts [format "eco: setup after the useful skew, worst %.3f ns on the routed parasitics" $worst]

repair_timing -hold -hold_margin 0.0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$sizing
remove_rebuffer_chains $block
set worst [read_routed_parasitics]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after the hold repair, setup %.3f ns and hold %.3f ns on the routed parasitics" $worst $hold]

if {[llength $ram_buffers]} {
    unset_dont_touch $ram_buffers
}

# Only new and resized cells are legalised, so that the wiring of every
# other cell stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
foreach net $trunks {
    $net setNonDefaultRule $rule
}

# Nets whose pins changed or moved lose their wires. The next stage routes
# them with the clock trunks held (eco_route_held.tcl).
set changed {}
dict for {name pins} [connections $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
}

# The incremental global route can also drop the wires of a net whose pins
# end as they were (scan_en and its input buffer's net in the ECO of
# e26e44f, open at sign-off). Such nets are routed again too.
set lost 0
dict for {name flag} $wired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && $name ni $changed} {
        lappend changed $name
        incr lost
    }
}
puts "eco: $lost unchanged nets lost their wires"
puts "eco: [llength $changed] nets to route again"
file mkdir $flow/eco_repair
set stream [open $flow/eco_repair/changed_nets.txt.partial w]
puts $stream [join $changed \n]
close $stream

# new, resized and moved cells, listed for the record
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $places $name] ne "[$inst getLocation] [$inst getOrient]"} {
        lappend touched $name
    }
}
puts "eco: [llength $touched] cells new, resized or moved"
set stream [open $flow/eco_repair/touched_cells.txt w]
puts $stream [join $touched \n]
close $stream

write_def $flow/eco_repair/$top.def
file rename -force $flow/eco_repair/changed_nets.txt.partial $flow/eco_repair/changed_nets.txt
save_checkpoint eco_repair
