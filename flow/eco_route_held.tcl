# ECO routing with the clock trunks held
# The repair session left the nets whose pins changed or moved without
# wires. They are routed here on the repaired database as the route stage
# routes the signals: the trunks are held as special wires over their own
# wires, every other net stays a regular net that the router may rip up and
# route again where the new cells need room, then the whole layout is
# checked with the trunks as plain nets, signal nets named in a marker are
# routed again, and the trunks must come out as they went in.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_nets.tcl
set ::clock_tree_built 1
load_checkpoint eco_repair

set block [ord::get_db_block]

# access points of the route stage, which the router would write over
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

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route, [llength $trunks] trunks held"

# antenna rounds on detailed wires, with the route stage's margin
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

file mkdir $flow/eco
write_def $flow/eco/trunks.def
set before {}
foreach net $trunks {
    dict set before [$net getName] [wire_shapes $net]
}
set shapes [hold_wires $trunks $flow/eco/trunks.def]
puts "eco: [llength $trunks] trunks held with $shapes shapes"
set report $flow/reports/eco_drc.rpt
set arguments [list -droute_end_iter 64 -output_drc $report -verbose 1]
detailed_route {*}$arguments
antenna_rounds $arguments

# whole-layout check, as in the route stage
set supplies {POWER GROUND}
for {set pass 1} {1} {incr pass} {
    set rewritten [release_wires $trunks]
    puts "eco: the router wrote over $rewritten held trunks, whose own wires are put back"
    set check $flow/reports/eco_check_$pass.rpt
    drt::check_drc -output_file $check -marker_name eco_check_$pass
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
    puts "eco: check $pass, $markers markers, [dict size $named] signal nets named, $trunk_only markers on trunks or supplies only"
    if {![dict size $named] || $pass > 3} {
        break
    }
    hold_wires $trunks $flow/eco/trunks.def
    dict for {name net} $named {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$arguments
    antenna_rounds $arguments
}
check_antennas -report_file $flow/reports/eco_antennas.txt

# the trunks must come out of the ECO's routing as they went in
set changed [changed_wires $trunks $before]
foreach name $changed {
    puts "eco: trunk $name changed while held"
}
puts "eco: [expr {[llength $trunks] - [llength $changed]}] of [llength $trunks] trunks unchanged by the ECO's routing"
if {[llength $changed]} {
    error "eco: [llength $changed] trunks changed while held"
}

# every signal net with two pins or more is routed
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint eco
write_def $flow/eco/$top.def
