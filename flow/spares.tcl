source [file dirname [info script]]/setup.tcl
load_checkpoint place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spare groups stand near the points of a 150 um grid, half a pitch in from
# the die origin.
# Each group ties its inputs low in two runs of seven pins, under the kit's
# fanout limit of 8: the flop (clock, reset, scan enable, data and scan data,
# so that it is held in reset and never toggles) with the inverter and buffer,
# and the NAND2, NOR2 and MUX2. Outputs are left open.
set pitch 150.0
set cells {
    tie_0 sg13g2_tielo
    flop sg13g2_sdfrbpq_1
    inv sg13g2_inv_1
    buf sg13g2_buf_1
    tie_1 sg13g2_tielo
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    mux2 sg13g2_mux2_1
}
set ties {
    tie_0 {flop CLK flop RESET_B flop D flop SCD flop SCE inv A buf A}
    tie_1 {nand2 A nand2 B nor2 A nor2 B mux2 A0 mux2 A1 mux2 S}
}

set width 0
foreach {kind master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    dict set masters $kind $master
    incr width [$master getWidth]
}
set height [[dict get $masters flop] getHeight]

# grid points whose group, with room to legalize, clears every macro and
# keep-out
set margin [expr {round(20 * $dbu)}]
set obstacles {}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [$inst getBBox]
    }
}

set points {}
for {set x [expr {$pitch / 2}]} {$x * $dbu < [$core xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 2}]} {$y * $dbu < [$core yMax]} {set y [expr {$y + $pitch}]} {
        set x1 [expr {round($x * $dbu) - $width / 2 - $margin}]
        set y1 [expr {round($y * $dbu) - $height / 2 - $margin}]
        set x2 [expr {round($x * $dbu) + $width / 2 + $margin}]
        set y2 [expr {round($y * $dbu) + $height / 2 + $margin}]
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            continue
        }
        set free 1
        foreach box $obstacles {
            if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend points [list $x $y]
        }
    }
}
if {![llength $points]} {
    error "spares: no grid point clears the macros"
}

# Each group is one row of cells, set where it covers the least cell area
# within five rows and 40 um of its grid point, so that few cells have to
# move aside. Its cells are named after the grid point.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set reach [expr {round(40 * $dbu)}]
set rows_away [expr {5.5 * $height}]

set spares {}
foreach point $points {
    lassign $point x y
    set group [format "spare_x%04d_y%04d" [expr {round($x)}] [expr {round($y)}]]
    if {[$block findInst ${group}_flop] ne "NULL"} {
        error "spares: the database already has $group"
    }
    set wanted_x [expr {round($x * $dbu) - $width / 2}]
    set wanted_y [expr {round($y * $dbu) - $height / 2}]
    set best ""
    dict for {row_y spans} $segments {
        if {abs($row_y - $wanted_y) > $rows_away} {
            continue
        }
        set near {}
        if {[dict exists $occupied $row_y]} {
            foreach cell [dict get $occupied $row_y] {
                lassign $cell x1 x2
                if {$x2 > $wanted_x - $reach && $x1 < $wanted_x + $width + $reach} {
                    lappend near $cell
                }
            }
        }
        foreach span $spans {
            lassign $span row_start row_end orient
            for {set shift -$reach} {$shift <= $reach} {incr shift [expr {2 * $site}]} {
                set left [expr {$row_start + round(double($wanted_x + $shift - $row_start) / $site) * $site}]
                if {$left < $row_start || $left + $width > $row_end} {
                    continue
                }
                set covered 0
                foreach cell $near {
                    lassign $cell x1 x2
                    incr covered [expr {max(0, min($x2, $left + $width) - max($x1, $left))}]
                }
                set distance [expr {abs($left - $wanted_x) + abs($row_y - $wanted_y)}]
                if {$best eq "" || $covered < [lindex $best 0] || ($covered == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $covered $distance $left $row_y $orient]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no row holds $group"
    }
    lassign $best covered distance left bottom orient
    foreach {kind master_name} $cells {
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${group}_$kind]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [[dict get $masters $kind] getWidth]
        dict set spares $inst [list $x $y]
    }
    foreach {tie pins} $ties {
        set net [odb::dbNet_create $block ${group}_low_[string index $tie end]]
        [[$block findInst ${group}_$tie] findITerm L_LO] connect $net
        foreach {kind pin} $pins {
            [[$block findInst ${group}_$kind] findITerm $pin] connect $net
        }
    }
}
global_connect

# The cells that the spares cover move to the nearest free sites, and the
# rest stay where they are.
set before {}
foreach inst [$block getInsts] {
    if {![dict exists $spares $inst]} {
        dict set before $inst [$inst getLocation]
    }
}
detailed_placement

# detailed_placement puts every cell back in its row's orientation and so
# undoes the place stage's mirroring (about 2% of the wire), which therefore
# runs again
optimize_mirroring
global_connect
check_placement -verbose

set moved 0
set farthest 0.0
dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
        incr moved
        set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
    }
}

set area 0.0
dict for {inst point} $spares {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {100 * $area / $core_area}]
puts [format "spares: %d groups, %d cells, %.0f um2 (%.2f%% of the core); %d cells moved aside, at most %.2f um" \
    [llength $points] [dict size $spares] $area $share $moved $farthest]
if {$share >= 1.0} {
    error "spares: they take $share% of the core, one point or more"
}

# the place stage's constraints stand as they are, so only the database is
# written back
write_db $flow/place/$top.odb.partial
file rename -force $flow/place/$top.odb.partial $flow/place/$top.odb
