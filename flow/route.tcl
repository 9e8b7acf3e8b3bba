source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_nets.tcl
set ::clock_tree_built 1
load_checkpoint route_trunks

set block [ord::get_db_block]

# The trunk session left access points on the trunks' pins, and the router
# crashed writing its own over them (dbITerm::setAccessPoint), so they go.
foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

set rule [[[ord::get_db] getTech] findNonDefaultRule CLOCK_TRUNK]
set trunks {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
        lappend trunks $net
    }
}
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# antenna rounds on detailed wires, as in route_trunks.tcl
proc antenna_rounds {arguments} {
    for {set round 0} {$round < 3} {incr round} {
        set before [llength [[ord::get_db_block] getInsts]]
        repair_antennas sg13g2_antennanp -ratio_margin 5
        global_connect
        if {[llength [[ord::get_db_block] getInsts]] == $before} {
            break
        }
        detailed_route {*}$arguments
    }
}

# signals with the trunks held
file mkdir $flow/route
write_def $flow/route/trunks.def
set before {}
foreach net $trunks {
    dict set before [$net getName] [wire_shapes $net]
}
set shapes [hold_wires $trunks $flow/route/trunks.def]
puts "route: [llength $trunks] trunks held with $shapes shapes"
set report $flow/reports/route_drc.rpt
set arguments [list -droute_end_iter 64 -output_drc $report -verbose 1]
detailed_route {*}$arguments
antenna_rounds $arguments

# whole-layout check
# The router does not mark a fault between its own wires and a held net's
# special wires, so the layout is checked with the trunks as plain nets
# again. Signal nets named in a marker are routed again, up to three times.
set supplies {POWER GROUND}
for {set pass 1} {1} {incr pass} {
    set rewritten [release_wires $trunks]
    puts "route: the router wrote over $rewritten held trunks, whose own wires are put back"
    set check $flow/reports/route_check_$pass.rpt
    drt::check_drc -output_file $check -marker_name route_check_$pass
    set named {}
    set trunk_only 0
    set markers 0
    set stream [open $check]
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        incr markers
        set signal 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net getSigType] ni $supplies && [$net getNonDefaultRule] ne $rule} {
                dict set named [$net getName] $net
                set signal 1
            }
        }
        if {!$signal} {
            incr trunk_only
        }
    }
    close $stream
    puts "route: check $pass, $markers markers, [dict size $named] signal nets named, $trunk_only markers on trunks or supplies only"
    if {![dict size $named] || $pass > 3} {
        break
    }
    hold_wires $trunks $flow/route/trunks.def
    dict for {name net} $named {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$arguments
    antenna_rounds $arguments
}
check_antennas -report_file $flow/reports/route_antennas.txt

# the trunks must come out of the signal route as they went in
set changed [changed_wires $trunks $before]
foreach name $changed {
    puts "route: trunk $name changed while held"
}
puts "route: [expr {[llength $trunks] - [llength $changed]}] of [llength $trunks] trunks unchanged by the signal route"
if {[llength $changed]} {
    error "route: [llength $changed] trunks changed while held"
}

# fill
# Decap cells break Metal1 spacing next to some wires, so only plain fill
# cells are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_checkpoint route
write_def $flow/route/$top.def
