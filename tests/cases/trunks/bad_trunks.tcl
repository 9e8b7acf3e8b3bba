set flow $::env(FLOW_DIR)
set top $::env(TOP)
read_db $flow/final/$top.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set trunks {}
set gate_trunks {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
            incr gates
        }
    }
    if {$gates} {
        lappend gate_trunks $net
    } else {
        lappend trunks $net
    }
}
if {![llength $trunks] || ![llength $gate_trunks]} {
    error "bad_trunks: no routed trunk net, or none into a clock gate, to spoil"
}

# one trunk without its rule
set plain [lindex $trunks 0]
$plain setNonDefaultRule NULL

# a trunk into clock gates rerouted as a long plain Metal2 wire from its
# driver, which the check finds only if it counts gate clock pins as tree
# loads
set low [lindex $gate_trunks 0]
puts "bad_trunks: [$plain getName] loses its rule, [$low getName] runs on Metal2"
set box [[$low getFirstOutput] getBBox]
odb::dbWire_destroy [$low getWire]
set wire [odb::dbWire_create $low]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint [$box xCenter] [$box yCenter]
$encoder addPoint [$box xCenter] [expr {[$box yCenter] + 50000}]
$encoder end

file mkdir $flow/bad_trunks
write_db $flow/bad_trunks/$top.odb

# the check must fail, and on each fault above
set ::env(ODB) $flow/bad_trunks/$top.odb
set failed [catch {exec openroad -no_init -no_splash -exit scripts/check_trunks.tcl 2>@1} output]
puts $output
set missed {}
foreach fault {
    "every trunk net carries CLOCK_TRUNK"
    "trunk wires run on Metal4 and Metal5 only"
} {
    if {![regexp -line "^FAIL +$fault" $output]} {
        lappend missed $fault
    }
}
if {!$failed || [llength $missed]} {
    error "bad_trunks: the check passed a fault: [expr {$failed ? $missed : {it did not fail}}]"
}
puts "bad_trunks: the check failed on every fault, as it must"
