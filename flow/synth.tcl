yosys -import
package require json

set kit $::env(KIT_DIR)
set cells $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $file]]
close $file
set top [dict get $design top]
set out $::env(FLOW_DIR)/synth
file mkdir $out $::env(FLOW_DIR)/reports

# kit cells and macros as black boxes
read_liberty -lib $cells
foreach view [glob $kit/lib/RM_*_slow_1p08V_125C.lib] {
    read_liberty -lib $view
}

# rtl
set options [list --top $top]
foreach folder [dict get $design inc] {
    lappend options -I $folder
}
if {[dict exists $design defines]} {
    foreach define [dict get $design defines] {
        lappend options -D $define
    }
}
read_slang {*}$options {*}[dict get $design files]
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc
opt_clean -purge

# registers are named after their outputs, so that the constraints and the
# scan stitcher can find the synchronizer stages by instance name
yosys rename -wire -suffix _reg t:*DFF*

# register-level clock gating: every set of eight or more registers that
# share a clock and a load enable, as synthesis extracted it from the RTL's
# recirculation multiplexers, is clocked through an sg13g2_slgcp_1 of its own,
# whose enable is that load condition; the gate's test enable is scan_en, so
# that shift clocks every register. REGISTER_GATES=0 gives release 1.1's
# netlist, which the gated one is proved against.
if {![info exists ::env(REGISTER_GATES)] || $::env(REGISTER_GATES)} {
    clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
    yosys rename -enumerate -pattern register_gate_% t:sg13g2_slgcp_1 {n:$auto$*} %i
    tee -q -o $out/clock_gates.txt select -list t:sg13g2_slgcp_1
    set file [open $out/clock_gates.txt]
    set gates [split [string trim [read $file]] "\n"]
    close $file
    foreach gate $gates {
        connect -port [lindex [split $gate /] end] SCE scan_en
    }
    select -assert-none t:sg13g2_slgcp_1 %x:+\[SCE\] t:sg13g2_slgcp_1 %d w:scan_en %d
}

# the clock gates are instantiated in the rtl; the scan twins come later
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set excluded {}
foreach cell $dont_use {
    lappend excluded -dont_use $cell
}

# registers
dfflibmap -liberty $cells {*}$excluded
opt -purge

# logic, mapped for delay at the slow corner
# ABC's stock script stops restructuring once its own estimate meets the
# target, which knows neither wires nor the aging derate, and it left the
# 32-bit phase adders as carry chains 4 ns longer than the period. Balancing
# the logic first (&syn2, &if -g) cut that miss to under 1 ns after placement
# for 7% more cells.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
set script $out/abc.script
set file [open $script w]
puts $file {strash; &get -n; &st; &syn2; &if -g; &st; &dch; &nf {D}; &put; buffer; upsize {D}; dnsize {D}; stime -p}
close $file
set periods {}
foreach clock [dict get $design clocks] {
    lappend periods [dict get $clock period_ns]
}
set period [expr {round([tcl::mathfunc::min {*}$periods] * 1000)}]
abc -D $period -liberty $cells -constr $constraints -script $script {*}$excluded
opt_clean -purge

# constants from one tie cell of each kind, shared out at the fanout limit after placement
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

check -assert
tee -o $::env(FLOW_DIR)/reports/synth_stat.txt stat -liberty $cells

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
write_json $out/$top.json
