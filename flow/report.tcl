set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
set stage $::env(STAGE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner in each session: with both loaded, the fast corner's clock
# latency was read with the slow corner's delays.
set views [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells macros
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach view [glob $kit/lib/RM_*_$macros.lib] {
    read_liberty $view
}
read_db $flow/$stage/$top.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow/$stage/$top.sdc

# the next stage reads the routed parasitics of each corner
# Sign-off times the slow corner at maximum RC and the fast one at minimum
# RC, about 11% from the nominal extraction, so the routed parasitics are
# scaled alike before the ECO stage repairs on them.
if {$stage in {route eco final}} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set factor [dict get {slow 1.11 fast 0.89} $corner]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $flow/$stage/$top.$corner.spef
    read_spef $flow/$stage/$top.$corner.spef
} else {
    estimate_parasitics -placement
}

set macro_inputs {}
set macro_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter {ref_name =~ RM_*} *] -filter {direction == input}] {
    if {[get_property $pin name] in {A_CLK B_CLK}} {
        lappend macro_clocks $pin
    } else {
        lappend macro_inputs $pin
    }
}

set report $flow/reports/${stage}_timing_$corner.txt
set file [open $report w]
puts $file "timing of the $stage checkpoint at the $corner corner alone, written by flow/report.tcl\n"
close $file

proc section {title} {
    set file [open $::report a]
    puts $file "\n$title\n"
    close $file
}

section "summary"
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

section "setup, worst endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report

section "hold, worst endpoints"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min >> $report

# hold at every macro input, one line each, and the worst of them in full
section "hold at the macro inputs"
sta::redirect_string_begin
report_checks -path_delay min -to $macro_inputs -group_path_count 100000 -endpoint_path_count 1 -format end
set text [sta::redirect_string_end]
set slacks {}
foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
        lappend slacks $slack
    }
}
set negative 0
foreach slack $slacks {
    if {$slack < 0} {
        incr negative
    }
}
set file [open $report a]
puts $file [format "macro input hold: %d pins with a check of %d, worst %s ns, %d negative" \
    [llength $slacks] [llength $macro_inputs] [tcl::mathfunc::min {*}$slacks 1e9] $negative]
puts $file $text
close $file
report_checks -path_delay min -to $macro_inputs >> $report

# read path: macro clock pins to the capture registers
section "SRAM read path"
report_checks -path_delay max -from $macro_clocks -group_path_count 16 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -from $macro_clocks >> $report

section "clock latency"
report_clock_latency -clocks dsp_clk >> $report
set file [open $report a]
puts $file [format "mean dsp_clk register arrival %.3f ns" [mean_clock_arrival dsp_clk]]
foreach pin $macro_clocks {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock times} $arrivals {
        dict for {scene time} $times {
            puts $file [format "%s %s %.3f ns" [get_full_name $pin] $clock [sta::time_sta_ui $time]]
        }
    }
}
close $file

# skew through the clock gates
# Each gate with the late arrival at its clock pin and at the registers behind
# it, traced through buffers and inverters. A gate behind a gate has a row of
# its own. The offset is the gate's mean register arrival less the mean of the
# registers that no gate drives.
section "clock gates"
set block [ord::get_db_block]
proc gate_registers {net} {
    set pins {}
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
            if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                set output [[$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[regexp {^sg13g2_s?dfrbp} $cell] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}
proc late_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}
set rows {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set pins [gate_registers [[$inst findITerm GCLK] getNet]]
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [late_arrival $pin]
    }
    lappend rows [list [$inst getName] [late_arrival "[$inst getName]/CLK"] $arrivals]
}
set free {}
foreach pin [gate_registers [[$block findBTerm dsp_clk] getNet]] {
    lappend free [late_arrival $pin]
}
set free_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$free]] / max(1, [llength $free])}]
set file [open $report a]
puts $file [format "%d dsp_clk registers behind no gate, mean late arrival %.3f ns" [llength $free] $free_mean]
puts $file [format "%-36s %9s %6s %7s %7s %7s %7s %7s" gate registers clock minimum mean maximum spread offset]
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name clock arrivals
    if {![llength $arrivals]} {
        puts $file [format "%-36s %9d %6.3f" $name 0 $clock]
        continue
    }
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts $file [format "%-36s %9d %6.3f %7.3f %7.3f %7.3f %7.3f %+7.3f" $name [llength $arrivals] $clock \
        $minimum $mean $maximum [expr {$maximum - $minimum}] [expr {$mean - $free_mean}]]
}
close $file

puts "report: $corner [exec grep -m2 -E {^(wns|tns)} $report]"
