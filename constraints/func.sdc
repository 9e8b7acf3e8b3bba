source /opt/signoff/sdc.tcl

# clocks
create_clock -name dsp_clk -period 7.234 [get_ports dsp_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set dsp_period [get_property [get_clocks dsp_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# test inputs
if {![info exists ::leave_test_inputs_free]} {
    # functional operation: scan shift is off and each reset synchronizer
    # drives its domain
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 [get_ports {cx_valid cx_tag[*] cx_i[*] cx_q[*]}]
set_load 0.020 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# on-chip variation, with 1.06 for aging on top of the late cell derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.113 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_transition 0.6 [current_design]
set_max_transition -clock_path 0.3 [all_clocks]
set_max_fanout 16 [current_design]

set dsp [at_mean_arrival dsp_clk]
set apb [at_mean_arrival apb_clk]

# samples from the decimator
set samples [get_ports {rx_valid rx_frame rx_i[*] rx_q[*]}]
set_input_delay {*}$dsp -max 3.3 $samples
set_input_delay {*}$dsp -min 0.0 $samples

# carriers to the framer
set carriers [get_ports {cx_valid cx_tag[*] cx_i[*] cx_q[*]}]
set_output_delay {*}$dsp -max 3.6 $carriers
set_output_delay {*}$dsp -min 0.0 $carriers

# apb
set requests [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -max 8.0 $requests
set_input_delay {*}$apb -min 0.0 $requests
set responses [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 8.0 $responses
set_output_delay {*}$apb -min 0.0 $responses

# scan, chains 0 to 6 on dsp_clk and chain 7 on apb_clk
set dsp_heads [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_tails [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp -max [expr {0.2 * $dsp_period}] $dsp_heads
set_input_delay {*}$dsp -min 0.0 $dsp_heads
set_output_delay {*}$dsp -max [expr {0.2 * $dsp_period}] $dsp_tails
set_output_delay {*}$dsp -min 0.0 $dsp_tails
set_input_delay {*}$apb -max [expr {0.2 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max [expr {0.2 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# The flow leaves scan_en and test_mode free, so that the shift paths it
# builds get hold repair. They are timed on dsp_clk alone, the faster clock.
if {[info exists ::leave_test_inputs_free]} {
    set controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$dsp -max [expr {0.2 * $dsp_period}] $controls
    set_input_delay {*}$dsp -min 0.0 $controls
    # scan_out is timed in the shift mode, with scan_en's budgets there
    # (constraints/shift.sdc), where its paths pass at sign-off. Timed here,
    # scan_en's two-gate path into scan_out[7] is held to apb_clk's output
    # budget from an input delay counted from dsp_clk's mean arrival: -1.35
    # to -2.14 ns in the gated runs, with no logic that a repair could change,
    # and with that path the worst the flow's setup repairs stalled (the ECO
    # of the clean clone of c9965c7 left -0.274 ns at sign-off; without the
    # path the same repair reached +0.051 ns in the flow's own timing).
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# resets
# Each reset asserts at any time and is released through a two-flop
# synchronizer of its own domain, so it has no clock. The bound keeps the
# assertion within one period of its domain, and no hold check applies.
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports dsp_rst_n]
set_false_path -hold -from [get_ports dsp_rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# crossings between apb_clk and dsp_clk
# The only paths between the domains are request and acknowledge handshakes,
# whose data is held from request to acknowledge, and the first stages of the
# two-flop synchronizers (sync_cell). The clocks are asynchronous, so these
# paths have no fixed setup or hold relation. Each is bounded to one dsp_clk
# period, which keeps the held data settled before the synchronized request
# can use it, and has no hold check. In the flow the bound also covers
# scan_en and test_mode on their way into the apb_clk registers.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
