# Routing of a metal-only ECO: only the nets whose pins changed are routed.
# Every other net, the clock trunks included, is held as special wires over
# its own wires, the fillers stay in place and no diode is inserted. An
# antenna on a changed net stops the script, since its fixes (a layer change
# near the gate or a spare buffer) belong to the patch.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_nets.tcl
set ::clock_tree_built 1

set base $::env(ECO_BASE)
set out $::env(ECO_DIR)
read_db $out/patch/$top.odb
design_settings
set ::sdc $out/patch/$top.sdc
read_sdc $::sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

set changed {}
set stream [open $out/patch/changed_nets.txt]
while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    dict set changed [$net getName] $net
}
close $stream

# held nets that an earlier session found in the way are routed too
set released {}
if {[file exists $out/route/released_nets.txt]} {
    set stream [open $out/route/released_nets.txt]
    while {[gets $stream name] >= 0} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco route: no net $name"
        }
        dict set released [$net getName] $net
        dict set changed [$net getName] $net
    }
    close $stream
}

# access points of the earlier routes, which the router would write over
foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

# changed nets lose their wires, every other routed net is held
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    } elseif {[$net getWire] ne "NULL"} {
        lappend held $net
    }
}
set before {}
foreach net $held {
    dict set before [$net getName] [wire_shapes $net]
}
set shapes [hold_wires $held $base/$top.def]
puts "eco route: [dict size $changed] nets to route, [llength $held] nets held with $shapes shapes"

# global and detailed route of the changed nets, with the route stage's
# layers and adjustments
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2
file mkdir $out/reports
global_route -congestion_report_file $out/reports/eco_congestion.rpt -verbose
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 16}]
set report $out/reports/eco_drc.rpt
detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1

# A held wire can pass over a pin that the patch now joins, where the route
# stage left room for the tie's short wire only. Held nets that a marker
# names are written out, and the next session routes them as well, since
# the global router of this session does not take back a held net.
set held_names {}
foreach net $held {
    dict set held_names [$net getName] 1
}
lassign [router_markers $block $report $held_names] markers blocking

# A marker between a changed net and a supply net alone means that the
# changed net found no way to its pin among the held wires. Held signal
# nets with a wire within 2 um of it go to the next session as well. Clock
# nets stay held, since the signal route would take them off their layers.
set supply_markers {}
set stream [open $report]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set supply 0
        set held_source 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
            if {$net ne "NULL" && [$net isSpecial]} {
                if {[dict exists $held_names [$net getName]]} {
                    set held_source 1
                } elseif {[$net getSigType] in {POWER GROUND}} {
                    set supply 1
                }
            }
        }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        if {$supply && !$held_source} {
            lappend supply_markers [list [expr {round(($x1 - 2.0) * $dbu)}] [expr {round(($y1 - 2.0) * $dbu)}] \
                [expr {round(($x2 + 2.0) * $dbu)}] [expr {round(($y2 + 2.0) * $dbu)}]]
        }
        set supply 0
        set held_source 0
    }
}
close $stream
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
if {[llength $supply_markers]} {
    foreach net $held {
        if {[clock_net $net]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach area $supply_markers {
                    lassign $area x1 y1 x2 y2
                    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                        dict set blocking [$net getName] 1
                    }
                }
            }
        }
    }
    puts "eco route: [llength $supply_markers] markers against a supply net alone"
}
puts "eco route: $markers markers, [dict size $blocking] held nets named"
if {[dict size $blocking]} {
    set stream [open $out/route/released_nets.txt a]
    foreach name [dict keys $blocking] {
        puts $stream $name
        puts "eco route: held net $name goes to the next session"
    }
    close $stream
    exit 3
}
if {$markers} {
    error "eco route: $markers markers between changed nets, see $report"
}
set stream [open $out/reports/rerouted_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $stream $name
}
close $stream

# the held nets come back as regular nets with their own wires
set rewritten [release_wires $held]
puts "eco route: the router wrote over $rewritten held nets, whose own wires are put back"
set moved [changed_wires $held $before]
if {[llength $moved]} {
    error "eco route: [llength $moved] held nets changed: [lrange $moved 0 9]"
}

# every changed net is routed, nothing else was added
set unrouted {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco route: [llength $unrouted] changed nets without wires: [lrange $unrouted 0 9]"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco route: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# whole-layout check and antennas
set check $out/reports/eco_check.rpt
drt::check_drc -output_file $check -marker_name eco_check
set markers 0
set stream [open $check]
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $stream
puts "eco route: $markers markers in the whole-layout check"
if {$markers} {
    error "eco route: $markers routing markers, see $check"
}
check_antennas -report_file $out/reports/eco_antennas.txt
set violations [ant::antenna_violation_count]
puts "eco route: $violations antenna violations"
if {$violations} {
    error "eco route: $violations antenna violations, which need a diode or a layer change, see $out/reports/eco_antennas.txt"
}

file mkdir $out/final
write_def $out/final/$top.def
write_verilog $out/final/$top.v
write_db $out/final/$top.odb.partial
file rename -force $out/final/$top.odb.partial $out/final/$top.odb
file copy -force $::sdc $out/final/$top.sdc
file copy -force $out/patch/spares_taken.txt $out/final/spares_taken.txt
puts "eco route: [dict size $changed] nets routed, [dict size $released] of them released held nets, [llength $held] held nets unchanged, $cells_before cells"
