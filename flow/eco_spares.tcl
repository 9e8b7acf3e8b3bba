# Metal-only ECO: the patch of eco/rev2/patch.tcl mapped onto free spare
# cells of the final database. No cell is added, removed, moved or resized.
source [file dirname [info script]]/setup.tcl
source $::env(ECO_PATCH)
set ::clock_tree_built 1

set base $::env(ECO_BASE)
set out $::env(ECO_DIR)/patch
file mkdir $out
read_db $base/$top.odb
design_settings
set ::sdc $base/$top.sdc
read_sdc $::sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc fanout {net} {
    return [expr {[llength [loads $net]] + [llength [$net getBTerms]] - ([driver $net] eq "" ? 1 : 0)}]
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# a net and the nets that buffers repeat it on
proc buffer_tree {net} {
    set tree [list $net]
    for {set k 0} {$k < [llength $tree]} {incr k} {
        foreach iterm [loads [lindex $tree $k]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && ![string match spare_* [$inst getName]]} {
                set repeated [[$inst findITerm X] getNet]
                if {$repeated ne "NULL" && $repeated ni $tree} {
                    lappend tree $repeated
                }
            }
        }
    }
    return $tree
}

# the root of a clock pin's net, through buffers, and whether a clock gate
# stands on the way
proc clock_source {net} {
    set gated 0
    for {set k 0} {$k < 64} {incr k} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return [list "" $gated]
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $master $gated]
        }
    }
    return [list "" $gated]
}

set taken {}
set joined {}
proc note_net {net} {
    if {![dict exists $::joined [$net getName]]} {
        dict set ::joined [$net getName] [fanout $net]
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_net $old
        $iterm disconnect
    }
    note_net $net
    $iterm connect $net
}

# taps, checked against the database
set tap_nets {}
dict for {name tap} $taps {
    lassign $tap net_name master
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name for $name"
    }
    set iterm [driver $net]
    if {$iterm eq "" || [[[$iterm getInst] getMaster] getName] ne $master} {
        error "eco: net $net_name of $name is not driven by $master"
    }
    dict set tap_nets $name $net
}

# free spare cells by kind
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_x\d+_y\d+_(\w+)$} [$inst getName] -> kind] && ![string match tie_* $kind]} {
        dict lappend free $kind $inst
    }
}

# the tap nearest a point that has room for one more load
proc tap_net {name point} {
    set best ""
    foreach net [buffer_tree [dict get $::tap_nets $name]] {
        if {[fanout $net] >= $::fanout_limit} {
            continue
        }
        set where [center [[driver $net] getInst]]
        foreach iterm [loads $net] {
            set here [center [$iterm getInst]]
            if {[distance $here $point] < [distance $where $point]} {
                set where $here
            }
        }
        if {$best eq "" || [distance $where $point] < [lindex $best 0]} {
            set best [list [distance $where $point] $net]
        }
    }
    if {$best eq ""} {
        error "eco: every net of tap $name has $::fanout_limit loads"
    }
    return [lindex $best 1]
}

# A gate that the patch pins takes the spare named. Each other gate takes
# the free spare of its kind nearest the cells it joins: the taps' drivers,
# the loads it feeds and gates already mapped.
set outputs {}
foreach {gate kind pins output} $gates {
    dict set outputs $output $gate
}
set placed {}
if {![info exists pinned]} {
    set pinned {}
}
foreach {gate kind pins output} $gates {
    if {![dict exists $pinned $gate]} {
        continue
    }
    set name [dict get $pinned $gate]
    set best [find_inst $name]
    if {$best eq "NULL" || [lsearch -exact [dict get $free $kind] $best] < 0} {
        error "eco: $name for $gate is not a free spare $kind"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set placed $gate $best
    lappend taken [list [$best getName] [[$best getMaster] getName] $gate]
}
foreach gate [dict keys $pinned] {
    if {![dict exists $placed $gate]} {
        error "eco: pinned gate $gate is not in the patch"
    }
}
while {[dict size $placed] < [llength $gates] / 4} {
    set progress 0
    foreach {gate kind pins output} $gates {
        if {[dict exists $placed $gate]} {
            continue
        }
        set anchors {}
        foreach {pin source} $pins {
            if {[dict exists $tap_nets $source]} {
                lappend anchors [center [[driver [dict get $tap_nets $source]] getInst]]
            } elseif {[dict exists $outputs $source] && [dict exists $placed [dict get $outputs $source]]} {
                lappend anchors [center [dict get $placed [dict get $outputs $source]]]
            }
        }
        foreach {load pin source} $loads {
            if {$source eq $output} {
                lappend anchors [center [find_inst $load]]
            }
        }
        foreach {other other_kind other_pins other_output} $gates {
            if {[dict exists $placed $other] && [lsearch -exact $other_pins $output] >= 0} {
                lappend anchors [center [dict get $placed $other]]
            }
        }
        if {![llength $anchors]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach anchor $anchors {
            set x [expr {$x + [lindex $anchor 0] / [llength $anchors]}]
            set y [expr {$y + [lindex $anchor 1] / [llength $anchors]}]
        }
        set best ""
        foreach inst [dict get $free $kind] {
            if {$best eq "" || [distance [center $inst] [list $x $y]] < [distance [center $best] [list $x $y]]} {
                set best $inst
            }
        }
        if {$best eq ""} {
            error "eco: no free spare $kind for $gate"
        }
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
        dict set placed $gate $best
        lappend taken [list [$best getName] [[$best getMaster] getName] $gate]
        set progress 1
    }
    if {!$progress} {
        error "eco: gates with nothing to place them by"
    }
}

# new nets, one for each gate output
dict for {output gate} $outputs {
    if {[find_net $output] ne "NULL"} {
        error "eco: the database already has a net $output"
    }
    set net [odb::dbNet_create $block $output]
    $net setSigType SIGNAL
    set inst [dict get $placed $gate]
    set pin [expr {[string match *flop [$inst getName]] ? "Q" : ([string match *mux2 [$inst getName]] || [string match *buf [$inst getName]] ? "X" : "Y")}]
    [$inst findITerm $pin] connect $net
}

# gate inputs
foreach {gate kind pins output} $gates {
    set inst [dict get $placed $gate]
    foreach {pin source} $pins {
        if {[dict exists $tap_nets $source]} {
            set net [tap_net $source [center $inst]]
        } else {
            set net [find_net $source]
        }
        connect $inst $pin $net
    }
}

# loads moved onto the patch
foreach {load pin source} $loads {
    set inst [find_inst $load]
    if {$inst eq "NULL"} {
        error "eco: no cell $load"
    }
    if {[dict exists $tap_nets $source]} {
        set net [tap_net $source [center $inst]]
    } else {
        set net [find_net $source]
    }
    connect $inst $pin $net
}

# pins moved between nets of the database, each found first on the net
# that the patch names
if {![info exists moves]} {
    set moves {}
}
foreach {load pin from source} $moves {
    set inst [find_inst $load]
    if {$inst eq "NULL"} {
        error "eco: no cell $load"
    }
    set iterm [$inst findITerm $pin]
    set old [find_net $from]
    if {$iterm eq "NULL" || $old eq "NULL" || [$iterm getNet] ne $old} {
        error "eco: $load/$pin is not on the net $from"
    }
    if {[dict exists $tap_nets $source]} {
        set net [tap_net $source [center $inst]]
    } else {
        set net [find_net $source]
        if {$net eq "NULL"} {
            error "eco: no net $source for $load/$pin"
        }
    }
    connect $inst $pin $net
}

puts "eco: [expr {[llength $gates] / 4}] gates mapped onto spares, [expr {[llength $moves] / 4}] pins moved"

# Flop hook-up. Each taken flop is spliced into a scan hop between two
# registers of chains 0 to 6 behind no clock gate, nearest the flop, and
# takes the clock leaf of the hop's second register, so that both hops keep
# one clock arrival. Its reset and scan enable come from the nearest net of
# their trees with room for a load, else a full net hands one load to a
# spare buffer.
proc ungated {inst} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        return 0
    }
    return [expr {[clock_source $clock] eq [list $::clock_port 0]}]
}

proc scan_driver {net} {
    for {set k 0} {$k < 16} {incr k} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc nearest_with_room {nets point} {
    set best ""
    foreach net $nets {
        if {[fanout $net] >= $::fanout_limit} {
            continue
        }
        foreach iterm [concat [loads $net] [list [driver $net]]] {
            if {$iterm eq ""} {
                continue
            }
            set here [distance [center [$iterm getInst]] $point]
            if {$best eq "" || $here < [lindex $best 0]} {
                set best [list $here $net]
            }
        }
    }
    return $best
}

# a full net near the point hands its nearest load to a free spare buffer,
# whose output then has room
proc hand_over {nets point use} {
    set best ""
    foreach net $nets {
        foreach iterm [loads $net] {
            set here [distance [center [$iterm getInst]] $point]
            if {$best eq "" || $here < [lindex $best 0]} {
                set best [list $here $net $iterm]
            }
        }
    }
    lassign $best far net iterm
    set spare ""
    foreach inst [dict get $::free buf] {
        if {$spare eq "" || [distance [center $inst] $point] < [distance [center $spare] $point]} {
            set spare $inst
        }
    }
    if {$spare eq ""} {
        error "eco: no free spare buffer for $use"
    }
    dict set ::free buf [lsearch -all -inline -not -exact [dict get $::free buf] $spare]
    lappend ::taken [list [$spare getName] [[$spare getMaster] getName] $use]
    set repeated [odb::dbNet_create $::block eco_${use}]
    $repeated setSigType SIGNAL
    [$spare findITerm X] connect $repeated
    connect $spare A $net
    set inst [$iterm getInst]
    connect $inst [[$iterm getMTerm] getName] $repeated
    puts "eco: [$net getName] is full, [$inst getName] moves to [$spare getName] for $use"
    return $repeated
}

set hops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL"} {
        continue
    }
    set previous [scan_driver $scan_in]
    if {$previous eq "" || [string match spare_* [$previous getName]]} {
        continue
    }
    lappend hops [list $previous $inst]
}
set reset_nets [buffer_tree [find_net [lindex $reset_tap 0]]]
if {[[[[driver [lindex $reset_nets 0]] getInst] getMaster] getName] ne [lindex $reset_tap 1]} {
    error "eco: the reset net [lindex $reset_tap 0] is not driven by [lindex $reset_tap 1]"
}
set scan_enable_nets [buffer_tree [[$block findBTerm $scan_enable_port] getNet]]

set report [open $out/hookup.txt w]
foreach {gate kind pins output} $gates {
    if {$kind ne "flop"} {
        continue
    }
    set flop [dict get $placed $gate]
    set point [center $flop]

    # scan hop and clock leaf
    set best ""
    foreach hop $hops {
        lassign $hop previous next
        set far [expr {[distance [center $previous] $point] + [distance [center $next] $point]}]
        if {$best ne "" && $far >= [lindex $best 0]} {
            continue
        }
        if {![ungated $previous] || ![ungated $next]} {
            continue
        }
        set leaf [[$next findITerm CLK] getNet]
        if {[fanout $leaf] >= $fanout_limit} {
            set leaf [[$previous findITerm CLK] getNet]
        }
        if {[fanout $leaf] >= $fanout_limit} {
            continue
        }
        set best [list $far $previous $next $leaf]
    }
    if {$best eq ""} {
        error "eco: no scan hop for $gate"
    }
    lassign $best far previous next leaf
    set hop_net [[$next findITerm SCD] getNet]
    connect $next SCD [find_net $output]
    connect $flop SCD $hop_net
    connect $flop CLK $leaf
    puts $report "$gate scan [$previous getName] -> [$flop getName] -> [$next getName] ([format %.1f $far] um), clock [$leaf getName]"

    # reset and scan enable
    foreach {pin nets use} [list RESET_B $reset_nets ${gate}_reset SCE $scan_enable_nets ${gate}_scan_enable] {
        set found [nearest_with_room $nets $point]
        if {$found eq "" || [lindex $found 0] > 150.0} {
            set net [hand_over $nets $point $use]
        } else {
            set net [lindex $found 1]
        }
        connect $flop $pin $net
        puts $report "$gate $pin [$net getName]"
    }
}
close $report

# every net that the ECO joins, with its fanout before and after
set over {}
set stream [open $out/joined_nets.txt w]
puts $stream "# net fanout_before fanout_after"
foreach name [lsort [dict keys $joined]] {
    set net [find_net $name]
    set after [expr {$net eq "NULL" ? 0 : [fanout $net]}]
    puts $stream "$name [dict get $joined $name] $after"
    if {$after > $fanout_limit} {
        lappend over $name
    }
}
foreach {gate kind pins output} $gates {
    set net [find_net $output]
    if {![dict exists $joined $output]} {
        puts $stream "$output 0 [fanout $net]"
    }
    if {[fanout $net] > $fanout_limit} {
        lappend over $output
    }
}
close $stream
if {[llength $over]} {
    error "eco: nets over the fanout of $fanout_limit: $over"
}

# nets to route: every net whose pins changed
set stream [open $out/changed_nets.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $joined $name] || [string match eco_* $name] || [dict exists $outputs $name]} {
        puts $stream $name
    }
}
close $stream

set stream [open $out/spares_taken.txt w]
puts $stream "# instance master use"
foreach entry $taken {
    puts $stream [join $entry " "]
}
close $stream
puts "eco: [llength $taken] spare cells taken, [dict size $joined] existing nets joined"

# Hold on the new paths and scan hops at the fast corner, and setup at the
# slow one, on placement parasitics, since no hold cell can be added after
# routing.
estimate_parasitics -placement
set stream [open $out/timing_placement.txt w]
set worst {min {} max {}}
foreach {gate kind pins output} $gates {
    set name [[dict get $placed $gate] getName]

    # a gate left with its inputs on the group's tie drives a constant
    if {![llength $pins]} {
        puts $stream "# $gate, constant from $name, [fanout [find_net $output]] loads\n"
        continue
    }
    if {$kind eq "flop"} {
        set selections [list [list -to [get_pins [list $name/D $name/SCD]]] [list -from [get_pins $name/CLK]]]
    } else {
        set selections [list [list -through [get_pins $name/[expr {$kind in {mux2 buf} ? "X" : "Y"}]]]]
    }
    foreach {corner delay} {fast min slow max} {
        foreach selection $selections {
            # the command is built first, since with_output_to_variable
            # runs its body in a scope of its own
            set command [list report_checks -path_delay $delay -corner $corner {*}$selection -fields {slew cap fanout} -digits 3]
            with_output_to_variable report_text $command
            puts $stream "# $gate, $corner corner, [lindex $selection 0]"
            puts $stream $report_text
            if {[regexp {(-?[0-9.]+)\s+slack} $report_text -> slack]} {
                dict lappend worst $delay [list $slack $gate $corner]
            } else {
                error "eco: no $delay path of $gate ([lindex $selection 0]) at the $corner corner"
            }
        }
    }
}

# the paths through each moved pin
foreach {load pin from source} $moves {
    set name [string map {"\\" ""} [[find_inst $load] getName]]
    foreach {corner delay} {fast min slow max} {
        set command [list report_checks -path_delay $delay -corner $corner -through [get_pins $name/$pin] \
            -fields {slew cap fanout} -digits 3]
        with_output_to_variable report_text $command
        puts $stream "# $load/$pin, $corner corner"
        puts $stream $report_text
        if {[regexp {(-?[0-9.]+)\s+slack} $report_text -> slack]} {
            dict lappend worst $delay [list $slack $load/$pin $corner]
        } else {
            error "eco: no $delay path through $load/$pin at the $corner corner"
        }
    }
}
close $stream
foreach delay {min max} {
    set first [lindex [lsort -real -index 0 [dict get $worst $delay]] 0]
    puts [format "eco: worst %s slack of the new paths %.3f ns (%s, %s corner), placement parasitics" \
        [expr {$delay eq "min" ? "hold" : "setup"}] {*}$first]
    if {[lindex $first 0] < 0} {
        error "eco: a new path misses [expr {$delay eq "min" ? "hold" : "setup"}] before routing"
    }
}

# Slew at the slow corner on every pin of the changed nets, on placement
# parasitics. Routed, such nets read up to 0.16 ns more, so the bound on a
# switching net is 0.44 ns against the limit of 0.6 ns. A constant net never
# switches and is held to the limit itself.
set constant {}
foreach {gate kind pins output} $gates {
    if {![llength $pins]} {
        dict set constant $output 1
    }
}
set slews {}
set stream [open $out/changed_nets.txt]
while {[gets $stream name] >= 0} {
    foreach iterm [[find_net $name] getITerms] {
        set pin [get_pins -quiet [string map [list "\\" ""] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$pin eq ""} {
            error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        with_output_to_variable text [list report_slews -corner slow $pin]
        set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
        if {![llength $values]} {
            error "eco: no slew read for $name at [get_full_name $pin]"
        }
        set bound [expr {[dict exists $constant $name] ? 0.6 : 0.44}]
        lappend slews [list [tcl::mathfunc::max {*}$values] $bound $name [get_full_name $pin]]
    }
}
close $stream
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
set stream [open $out/slew_placement.txt w]
puts $stream "# slew_ns bound_ns net pin, slow corner, placement parasitics"
foreach entry $slews {
    puts $stream [join $entry " "]
    lassign $entry slew bound name pin
    if {$slew > $bound} {
        lappend over "$pin ($name) [format %.3f $slew] ns"
    }
}
close $stream
puts [format "eco: worst slew on the changed nets %.3f ns (bound %.1f, %s at %s), placement parasitics" {*}[lindex $slews 0]]
if {[llength $over]} {
    error "eco: slews over their bound before routing: [join $over {, }]"
}

write_db $out/$top.odb.partial
file rename -force $out/$top.odb.partial $out/$top.odb
file copy -force $::sdc $out/$top.sdc
