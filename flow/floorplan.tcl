source [file dirname [info script]]/setup.tcl

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/lef/RM_*.lef] {
    read_lef $lef
}
read_verilog $flow/synth/$top.v
link_design $top
design_settings
set sdc $::env(SDC)
read_sdc $sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers go, and repair puts back only what timing needs
remove_buffers

# cell area of the netlist: flip-flops counted as their scan twins, 15% for
# the clock tree and repair, macros as they are
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [$db getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# margins hold the pins and keep the core on the routing grid (0.48 by 0.42)
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# The outline was frozen with the RTL, at 53% of that netlist and 3:2, and
# later netlists keep it (the register gates took 4,275 cells out).
set die_width 2046.72
set die_height 1364.58
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width [expr {$die_width - 2 * $margin_x}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core at the estimate" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area * 1.15 + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# macro stack
# One row for each MAC unit, history RAM west and coefficient RAM east, the
# first row flush with the north edge of the core. Rows 0 and 1 face each other
# across a channel that holds both units' capture registers and MAC logic, as
# do rows 2 and 3; odd rows are mirrored so that their pins face north.
set history_master RM_IHPSG13_2P_256x32_c2_bm_bist
set coefficient_master RM_IHPSG13_2P_256x16_c2_bm_bist
set channel 190.0
set back_gap 10.0
set row_gap 20.0
set halo 10.0
set stack_west [expr {round(($margin_x + 620.0) / $site_width) * $site_width}]

set units {}
foreach inst [$block getInsts] {
    set kind [lsearch -exact [list $history_master $coefficient_master] [[$inst getMaster] getName]]
    if {$kind < 0} {
        continue
    }
    if {![regexp {g_mac\\?\[(\d+)\\?\]} [$inst getName] -> unit]} {
        error "floorplan: no unit number in [$inst getName]"
    }
    dict set units $unit $kind $inst
}
if {![dict size $units]} {
    error "floorplan: no macros of $history_master or $coefficient_master"
}

set core_top [expr {$margin_y + $core_height}]
set row_top $core_top
foreach unit [lsort -integer [dict keys $units]] {
    if {![dict exists $units $unit 0] || ![dict exists $units $unit 1]} {
        error "floorplan: unit $unit lacks a history or coefficient RAM"
    }
    set history [dict get $units $unit 0]
    set coefficient [dict get $units $unit 1]
    set height [expr {double([[$history getMaster] getHeight]) / $dbu}]
    set y [expr {$row_top - $height}]
    set orient [expr {$unit % 2 ? "MX" : "R0"}]
    set x $stack_west
    foreach inst [list $history $coefficient] {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set x [expr {ceil(($x + $width + $row_gap) / $site_width) * $site_width}]
    }
    if {[[$coefficient getBBox] xMax] > round(($margin_x + $core_width) * $dbu) || $y < $margin_y} {
        error "floorplan: row $unit does not fit in the core"
    }
    set row_top [expr {$y - ($unit % 2 ? $back_gap : $channel)}]
}

# keep-outs: a halo around each macro, which also fills the gap between the
# RAMs of a row and the gap between rows that stand back to back
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
    set y1 [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
    set x2 [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
    set y2 [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins by interface, each bus in bit order
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# the sample clock enters at the middle of the west edge, where its tree is rooted
place_pin -pin_name dsp_clk -layer Metal3 -location [list 0 [expr {$die_height / 2}]] -pin_size {0.4 0.8} -force_to_die_boundary

set samples [ports {rx_valid rx_frame rx_i[*] rx_q[*]}]
set carriers [ports {cx_valid cx_tag[*] cx_i[*] cx_q[*]}]
set test [ports {dsp_rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set registers [ports {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}]
set_io_pin_constraint -pin_names $samples -region left:* -group -order
set_io_pin_constraint -pin_names $carriers -region right:* -group -order
set_io_pin_constraint -pin_names $test -region bottom:* -group -order
set_io_pin_constraint -pin_names $registers -region bottom:* -group -order

set placed [concat dsp_clk $samples $carriers $test $registers]
foreach port [ports *] {
    if {[lsearch -exact $placed $port] < 0} {
        error "floorplan: port $port has no side"
    }
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

save_checkpoint floorplan
