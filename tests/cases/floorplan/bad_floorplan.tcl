set flow $::env(FLOW_DIR)
set top $::env(TOP)
read_db $flow/place/$top.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# row 1 turned to face south
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_mac\\?\[1\\?\]} [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
}

# a sample input on the east edge
set bterm [$block findBTerm rx_valid]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 400}] 100000 [$die xMax] 100800
$bpin setPlacementStatus PLACED

# one keep-out gone
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

# a register in the middle of a chain takes its own output as scan input again
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match *_reg [$inst getName]]} {
        set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
            break
        }
    }
}
set scan_input [$inst findITerm SCD]
$scan_input disconnect
$scan_input connect [[$inst findITerm Q] getNet]

# a spare flip-flop clocked by dsp_clk
set spare [lindex [lmap inst [$block getInsts] {expr {[string match spare_*_flop [$inst getName]] ? $inst : [continue]}}] 0]
if {$spare eq ""} {
    error "bad_floorplan: no spare flip-flop in the database"
}
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect [[$block findBTerm dsp_clk] getNet]

# signals allowed onto TopMetal1
$block setMaxRoutingLayer [[$tech findLayer TopMetal1] getRoutingLevel]

# a signal wire on TopMetal1
set net [lindex [lmap candidate [$block getNets] {expr {[$candidate isSpecial] ? [continue] : $candidate}}] 0]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 140000 100000
$encoder end

file mkdir $flow/bad_floorplan
write_db $flow/bad_floorplan/$top.odb

# the check must fail, and on each fault above
set ::env(ODB) $flow/bad_floorplan/$top.odb
set failed [catch {exec openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>@1} output]
puts $output
set missed {}
foreach fault {
    "unit 1 in row 1 is MX"
    "signal pins on the side of their interface"
    "keep-out around"
    "scan flip-flops are in a chain"
    "spare flip-flops with clock, reset and scan enable tied"
    "signal routing layers"
    "signal wires on"
} {
    if {![regexp -line "^FAIL +.*$fault" $output]} {
        lappend missed $fault
    }
}
if {!$failed || [llength $missed]} {
    error "bad_floorplan: the check passed a fault: [expr {$failed ? $missed : {it did not fail}}]"
}
puts "bad_floorplan: the check failed on every fault, as it must"
