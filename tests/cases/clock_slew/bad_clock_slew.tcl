set flow $::env(FLOW_DIR)
set top $::env(TOP)
read_db $flow/final/$top.odb
set block [ord::get_db_block]

# the root buffer of dsp_clk swapped for the weakest one
set root ""
foreach iterm [[[$block findBTerm dsp_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
    }
}
if {$root eq ""} {
    error "bad_clock_slew: dsp_clk drives no cell"
}
$root swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

file mkdir $flow/bad_clock_slew
write_db $flow/bad_clock_slew/$top.odb

# the check must fail on it
set ::env(ODB) $flow/bad_clock_slew/$top.odb
set ::env(MODE) func
set ::env(CORNER) slow
set failed [catch {exec openroad -no_init -no_splash -exit scripts/check_clock_slew.tcl 2>@1} output]
puts $output
if {!$failed || ![regexp -line {^FAIL +[0-9]+ clock pins over} $output]} {
    error "bad_clock_slew: the check passed a weak clock root"
}
puts "bad_clock_slew: the check failed on the weak clock root, as it must"
