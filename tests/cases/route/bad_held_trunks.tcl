source flow/hold_nets.tcl
set flow $::env(FLOW_DIR)
set top $::env(TOP)
# the route stage's trunks, or those of the stage named by HELD_STAGE
set stage [expr {[info exists ::env(HELD_STAGE)] ? $::env(HELD_STAGE) : "route_trunks"}]
read_db $flow/$stage/$top.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$tech findNonDefaultRule CLOCK_TRUNK]
set trunks {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL"} {
        lappend trunks $net
    }
}
if {[llength $trunks] < 2} {
    error "bad_held_trunks: fewer than two routed trunks in the $stage checkpoint"
}
file mkdir $flow/bad_held_trunks_$stage
set def $flow/bad_held_trunks_$stage/trunks.def
write_def $def
set before {}
foreach net $trunks {
    dict set before [$net getName] [wire_shapes $net]
}
set failures 0

# a wire written onto a held trunk, as the router did, must give way to the
# trunk's own wire
hold_wires $trunks $def
set written [lindex $trunks 0]
set wire [odb::dbWire_create $written]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 100000 150000
$encoder end
set rewritten [release_wires $trunks]
set changed [changed_wires $trunks $before]
puts "bad_held_trunks: a wire written onto [$written getName]: $rewritten rewritten, [llength $changed] changed"
if {$rewritten != 1 || [llength $changed]} {
    puts "bad_held_trunks: FAIL the held trunk did not get its own wire back"
    incr failures
}

# a trunk that moved must be named, and no other
set moved [lindex $trunks 1]
set shapes [dict get $before [$moved getName]]
set wire [$moved getWire]
odb::dbWire_destroy $wire
set wire [odb::dbWire_create $moved]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal4] ROUTED
lassign [lindex $shapes 0] layer x1 y1 x2 y2
$encoder addPoint [expr {$x1 + 480}] $y1
$encoder addPoint [expr {$x1 + 480}] [expr {$y1 + 20000}]
$encoder end
set changed [changed_wires $trunks $before]
puts "bad_held_trunks: [$moved getName] moved: changed $changed"
if {$changed ne [list [$moved getName]]} {
    puts "bad_held_trunks: FAIL the comparison did not name exactly the moved trunk"
    incr failures
}

if {$failures} {
    error "bad_held_trunks: $failures failures"
}
puts "bad_held_trunks: the written wire gave way and the moved trunk was named, as they must"
