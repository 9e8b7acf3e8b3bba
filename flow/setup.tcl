set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
file mkdir $flow/reports
set_thread_count $::env(THREADS)

# the flow times the functional mode with scan_en and test_mode free
set ::leave_test_inputs_free 1

# corners
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach view [glob $kit/lib/RM_*_slow_1p08V_125C.lib] {
    read_liberty -corner slow $view
}
foreach view [glob $kit/lib/RM_*_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $view
}

# settings that need the linked design
proc design_settings {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*}
}

# a checkpoint is the database and the constraints that it was made with
proc load_checkpoint {stage} {
    read_db $::flow/$stage/$::top.odb
    design_settings
    set ::sdc $::flow/$stage/$::top.sdc
    read_sdc $::sdc
}

proc save_checkpoint {stage} {
    file mkdir $::flow/$stage
    write_db $::flow/$stage/$::top.odb.partial
    file rename -force $::flow/$stage/$::top.odb.partial $::flow/$stage/$::top.odb
    set source [open $::sdc]
    set target [open $::flow/$stage/$::top.sdc w]
    fcopy $source $target
    close $source
    close $target
}
