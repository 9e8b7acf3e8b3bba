source [file dirname [info script]]/setup.tcl
load_checkpoint floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Every flip-flop becomes its scan twin here, before the grid is built,
# because scan_replace crashes on a database that has one. A flop's scan
# input takes its own output until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace: scan_en drives nothing"
}

set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_replace: [$master getName] has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[dict exists $connections Q]} {
        [$scan_flop findITerm SCD] connect [dict get $connections Q]
    } else {
        [$scan_flop findITerm SCD] connect [dict get $connections Q_N]
    }
    incr replaced
}
puts "scan_replace: $replaced flip-flops replaced by their scan twins"
if {!$replaced} {
    error "scan_replace: no flip-flops found"
}

save_checkpoint scan_replace
