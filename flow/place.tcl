source [file dirname [info script]]/setup.tcl
load_checkpoint scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]

# tie cells
# Synthesis leaves one tie cell of each kind. Their loads, mostly the macros'
# unused inputs, are taken in strips 50 um wide and shared out in runs of at
# most 16, the fanout limit, each run with its own tie cell at its centre.
set strip [expr {50 * [$block getDbUnitsPerMicron]}]
foreach {kind port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set loads {}
    set shared {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $kind} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [concat [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter] $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [concat [[$bterm getBBox] xCenter] [[$bterm getBBox] yCenter] $bterm]
        }
        lappend shared $inst $net
    }

    set ordered {}
    foreach load $loads {
        set column [expr {[lindex $load 0] / $strip}]
        set height [expr {$column % 2 ? -[lindex $load 1] : [lindex $load 1]}]
        lappend ordered [list $column $height {*}$load]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

    # A run also ends once a pin lies over 50 um from its first one. Runs of
    # 16 that spanned two rows of coefficient RAMs (330 um) had 1.16 ns of
    # slew at the slow corner.
    set runs {}
    set run {}
    foreach load $ordered {
        if {[llength $run] == 16 || ([llength $run]
            && abs([lindex $load 2] - [lindex $run 0 2]) + abs([lindex $load 3] - [lindex $run 0 3]) > $strip)} {
            lappend runs $run
            set run {}
        }
        lappend run $load
    }
    if {[llength $run]} {
        lappend runs $run
    }

    set master [$db findMaster $kind]
    set count 0
    foreach run $runs {
        # instance and net need different names in a Verilog netlist
        set net [odb::dbNet_create $block "tie_${kind}_${count}_net"]
        set tie [odb::dbInst_create $block $master "tie_${kind}_$count"]
        [$tie findITerm $port] connect $net
        set x 0
        set y 0
        foreach load $run {
            set x [expr {$x + [lindex $load 2]}]
            set y [expr {$y + [lindex $load 3]}]
            [lindex $load 4] connect $net
        }
        $tie setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
        $tie setPlacementStatus PLACED
        incr count
    }

    # a destroyed net takes its ports with it, so it goes only once they have moved
    foreach {inst net} $shared {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "place: [llength $loads] loads of $kind on $count cells"
}

# port buffers
# Every port that switches meets one buffer before any logic, so its load and
# drive are those of a known cell.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# electrical repair and legal placement
# Legalizing stretched a few write-bus nets to the history RAMs past the slew
# limit (0.62 ns at the far RAM pins), so repair runs again on the legal
# placement and the few new buffers are legalized in turn.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# timing at the slow corner, clocks still ideal
estimate_parasitics -placement
set report $flow/reports/place_timing.txt
set file [open $report w]
puts $file "placed timing at the slow corner, ideal clocks, written by flow/place.tcl\n"
close $file
report_wns >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -scenes slow >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -scenes slow -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes slow >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2}]
set file [open $report a]
puts $file [format "design area %s um2, %.1f%% of the core" [sta::format_area [rsz::design_area] 0] \
    [expr {100 * [rsz::design_area] * 1e12 / $core_area}]]
close $file
puts "place: [exec sed -n 3,4p $report]"

save_checkpoint place
