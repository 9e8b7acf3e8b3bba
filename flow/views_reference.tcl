set flow $::env(FLOW_DIR)
set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# The pin nearest the mean clock arrival is one of many within a fraction of
# a picosecond, so the session reads what sign-off reads: the ORFS
# platform's standard cell Liberty, whose delays differ slightly from the
# kit copy's, the SRAM Liberty of the PDK, and the corner's parasitics.
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells macros
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach view [lsort [glob $::env(KIT_DIR)/lib/RM_*_$macros.lib]] {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[file tail $view]
}
read_db $flow/final/$top.odb
read_spef $views/$top.$corner.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# at_mean_arrival keeps each pin it returned
set lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    lappend lines [list $clock $pin]
}
set clocks [lsort -unique [lmap line $lines {lindex $line 0}]]
if {![llength $lines] || [llength $clocks] != [llength $lines]} {
    puts "views_reference: expected one reference pin for each clock, found: $lines"
    exit 1
}

set file [open $views/timing/partial_reference_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
file rename -force $views/timing/partial_reference_${mode}_$corner.txt $views/timing/reference_${mode}_$corner.txt
puts "views_reference: $mode mode, $corner corner: [join $lines {, }]"
