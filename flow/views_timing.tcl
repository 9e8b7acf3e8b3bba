set flow $::env(FLOW_DIR)
set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner in each session: with both loaded, the fast corner's clock
# latency is read with the slow corner's delays.
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells macros

# late copies time the late paths and early copies the early ones, which is
# the cell derate of the block's SDC
foreach side {late early} flag {-max -min} {
    read_liberty $flag $views/timing/lib/sg13g2_stdcell_${cells}_$side.lib
    foreach view [lsort [glob $views/timing/lib/RM_*_${macros}_$side.lib]] {
        read_liberty $flag $view
    }
}
read_db $flow/final/$top.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $views/timing/$top.views.sdc

# routed parasitics at the corner's RC
# Sign-off scales only the capacitance of the kit's nominal rules, by the
# spread of the kit's other rule sets, and keeps the resistance. The SPEF
# follows it, so that the hand-off SDC's reference pins and slacks are the
# ones sign-off finds.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set factor [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $views/partial_$top.$corner.spef
file rename -force $views/partial_$top.$corner.spef $views/$top.$corner.spef
read_spef $views/$top.$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/timing/partial_${top}_$corner.lib
file rename -force $views/timing/partial_${top}_$corner.lib $views/timing/${top}_$corner.lib

puts "views_timing: $views/timing/${top}_$corner.lib and $views/$top.$corner.spef written"
