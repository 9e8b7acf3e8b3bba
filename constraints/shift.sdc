source /opt/signoff/sdc.tcl

# clocks
create_clock -name dsp_clk -period 50.0 [get_ports dsp_clk]
create_clock -name apb_clk -period 50.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set dsp_period [get_property [get_clocks dsp_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# test inputs
# Shift runs with test_mode set, which passes each reset port straight to its
# domain, and both resets are held inactive, so a shifted 0 never resets a
# register. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports dsp_rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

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

# samples from the decimator, at 20% of the shift period like every port
set samples [get_ports {rx_valid rx_frame rx_i[*] rx_q[*]}]
set_input_delay {*}$dsp -max [expr {0.2 * $dsp_period}] $samples
set_input_delay {*}$dsp -min 0.0 $samples

# carriers to the framer
set carriers [get_ports {cx_valid cx_tag[*] cx_i[*] cx_q[*]}]
set_output_delay {*}$dsp -max [expr {0.2 * $dsp_period}] $carriers
set_output_delay {*}$dsp -min 0.0 $carriers

# apb
set requests [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -max [expr {0.2 * $apb_period}] $requests
set_input_delay {*}$apb -min 0.0 $requests
set responses [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max [expr {0.2 * $apb_period}] $responses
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

set_input_delay {*}$dsp -max [expr {0.2 * $dsp_period}] [get_ports scan_en]
set_input_delay {*}$dsp -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -add_delay -max [expr {0.2 * $apb_period}] [get_ports scan_en]
set_input_delay {*}$apb -add_delay -min 0.0 [get_ports scan_en]

# scan_en has one budget in each domain, from that domain's mean clock
# arrival, and each budget holds for its own domain's registers and scan
# outputs. Timed against the other domain's tree, whose insertion delay
# differs by about 1.8 ns, it would ask for hold that no tester edge gives,
# so those paths keep only a bound of one shift period.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks dsp_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks dsp_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]

# crossings between apb_clk and dsp_clk
# The only paths between the domains are request and acknowledge handshakes,
# whose data is held from request to acknowledge, and the first stages of the
# two-flop synchronizers (sync_cell). Both clocks run at the shift period but
# come from separate tester pins, so these register to register paths have no
# fixed setup or hold relation. Each is bounded to one period and has no hold
# check. scan_en is left out, so its paths into both domains keep their hold
# checks.
set apb_registers [all_registers -clock apb_clk]
set dsp_registers [all_registers -clock dsp_clk]
set_max_delay -ignore_clock_latency $dsp_period -from $apb_registers -to $dsp_registers
set_false_path -hold -from $apb_registers -to $dsp_registers
set_max_delay -ignore_clock_latency $dsp_period -from $dsp_registers -to $apb_registers
set_false_path -hold -from $dsp_registers -to $apb_registers
