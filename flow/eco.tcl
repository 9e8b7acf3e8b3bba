source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
load_checkpoint route

set block [ord::get_db_block]

# routed parasitics from the report sessions, one corner each
foreach corner {slow fast} {
    read_spef -corner $corner $flow/route/$top.$corner.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
puts [format "eco: routed setup %.3f ns, hold %.3f ns, %d slew violations" $setup $hold $slews]
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    puts "eco: nothing to repair"
    save_checkpoint eco
    write_def $flow/eco/$top.def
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
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [connections $block]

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
# The flow times the slow and fast corners only, and scales the extraction
# like sign-off, so the margins cover the typical corner's hold and what the
# scaling misses.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains $block
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains $block
repair_timing -hold -hold_margin 0.06
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
remove_rebuffer_chains $block
repair_timing -hold -hold_margin 0.03
detailed_placement
global_connect

# Nets whose pins changed or moved lose their wires, so that the detailed
# router rebuilds them from the new guides.
set changed 0
dict for {name pins} [connections $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
foreach net $trunks {
    $net setNonDefaultRule $rule
}

set_thread_count 8
set arguments [list \
    -droute_end_iter 64 -output_drc $flow/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route {*}$arguments
}
check_antennas -report_file $flow/reports/eco_antennas.txt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint eco
write_def $flow/eco/$top.def
