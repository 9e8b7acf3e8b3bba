set flow $::env(FLOW_DIR)
set top $::env(TOP)

# the placed constraints with one port name misspelt and the carriers' output
# delays gone
set file [open $flow/global_place/$top.sdc]
set constraints [read $file]
close $file
set constraints [string map {"rx_valid rx_frame" "rx_valid rx_strobe rx_frame"} $constraints]
set constraints [regsub -all -line {^set_output_delay .* \$carriers$} $constraints ""]
file mkdir $flow/bad_constraints
set file [open $flow/bad_constraints/$top.sdc w]
puts $file $constraints
close $file

# the check must fail, and on both faults
set ::env(CHECK_SDC) $flow/bad_constraints/$top.sdc
set failed [catch {exec openroad -no_init -no_splash -exit flow/ci_check.tcl 2>@1} output]
puts [join [lsearch -all -inline [split $output \n] ci:*] \n]
set missed {}
foreach fault {"FAIL constraints" "FAIL endpoints"} {
    if {[string first "ci: $fault" $output] < 0} {
        lappend missed $fault
    }
}
if {!$failed || [llength $missed]} {
    error "bad_constraints: the check passed a fault: [expr {$failed ? $missed : {it did not fail}}]"
}
puts "bad_constraints: the check failed on every fault, as it must"
