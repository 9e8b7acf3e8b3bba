set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
# plain OpenSTA takes its thread count on the command line
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}
if {[info exists ::env(MODEL)]} {
    set model $::env(MODEL)
} else {
    set model $views/${top}_$corner.lib
}
if {[info exists ::env(REPORT)]} {
    set report $::env(REPORT)
} else {
    set report $views/reports/timing_model_$corner.txt
}
set tolerance 0.020

set errors {}
proc fault {message} {
    lappend ::errors $message
}

# Port slacks, setup and hold, of the block and of the hand-off views. The
# block session reads the project's SDC as sign-off does and writes its
# slacks, and the netlist and model sessions, in plain OpenSTA, read the
# hand-off SDC and compare their slacks with those.

# worst slack over both edges and every clock, or - without a path
proc port_slacks {} {
    set rows {}
    foreach port [lsort -dictionary [lmap port [get_ports {rx_* cx_* apb_p*}] {get_full_name $port}]] {
        set direction [get_property [get_ports $port] direction]
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} check {setup hold} {
            set worst ""
            foreach end [find_timing_paths $through [get_ports $port] -path_delay $side] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set rows [list $port $check] [expr {$worst eq "" ? "-" : $worst}]
        }
    }
    return $rows
}

proc write_slacks {rows path} {
    file mkdir [file dirname $path]
    set file [open $path.partial w]
    dict for {key slack} $rows {
        puts $file [join [concat $key $slack] \t]
    }
    close $file
    file rename -force $path.partial $path
}

set session arcs
if {[info exists ::env(SESSION)]} {
    set session $::env(SESSION)
}
if {$session ne "arcs"} {
    if {$session ni {block netlist model}} {
        puts "FAIL  unknown session $session"
        exit 1
    }
    set mode $::env(MODE)
    if {[info exists ::env(SLACKS)]} {
        set slacks $::env(SLACKS)
    } else {
        set slacks $views/reports/port_slacks_${mode}_$corner.tsv
    }
    if {[info exists ::env(HANDOFF_SDC)]} {
        set handoff $::env(HANDOFF_SDC)
    } else {
        set handoff $views/$top.$mode.sdc
    }
    if {![info exists ::env(REPORT)]} {
        set report $views/reports/port_slacks_${mode}_${corner}_$session.txt
    }

    # tolerance, from the view checks table of the integration notes
    set file [open doc/integration.rst]
    set notes [read $file]
    close $file
    if {![regexp {\* - Port slacks of the hand-off views\s+- ([0-9.]+) ps} $notes -> picoseconds]} {
        puts "FAIL  doc/integration.rst gives no port slack tolerance"
        exit 1
    }
    set tolerance [expr {$picoseconds / 1000.0}]

    set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
    lassign [dict get $names $corner] cells macros
    read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
    if {$session eq "model"} {
        read_liberty $model
        read_liberty -min [file rootname $model]_early.lib

        # a top with the block's ports around one instance of the model
        set file [open $views/$top.v]
        set head [read $file 200000]
        close $file
        set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $head]
        set ports {}
        set lines {}
        foreach {line direction range name} $declarations {
            lappend ports $name
            lappend lines "  $direction $range$name;"
        }
        set wrapper $views/reports/${top}_model_$corner.v
        file mkdir [file dirname $wrapper]
        set file [open $wrapper w]
        puts $file "module ${top}_model ([join $ports {, }]);"
        puts $file [join $lines \n]
        puts $file "  $top u_model ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design ${top}_model
    } else {
        foreach view [lsort [glob $kit/lib/RM_*_$macros.lib]] {
            read_liberty $view
        }
        if {$session eq "block"} {
            read_db $flow/final/$top.odb
        } else {
            # OpenSTA links no supply pins and would report every VDD and
            # VSS connection of the netlist
            suppress_msg 201
            read_verilog $views/$top.v
            link_design $top
        }
        read_spef $views/$top.$corner.spef
    }
    if {$session eq "block" && [info exists ::env(BLOCK_SDC)]} {
        set ::clock_tree_built 1
        read_sdc $::env(BLOCK_SDC)
    } elseif {$session eq "block"} {
        set ::clock_tree_built 1
        read_sdc constraints/$mode.sdc
    } else {
        read_sdc $handoff
    }

    set rows [port_slacks]
    if {$session eq "block"} {
        write_slacks $rows $slacks
        puts "port slacks of the block, $mode mode, $corner corner: [dict size $rows] written to $slacks"
        exit 0
    }

    if {![file readable $slacks]} {
        puts "FAIL  no port slacks of the block at $slacks"
        exit 1
    }
    set file [open $slacks]
    set block {}
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] port check slack
        dict set block [list $port $check] $slack
    }
    close $file

    set lines {}
    set compared 0
    set worst 0.0
    dict for {key slack} $block {
        lassign $key port check
        set figure [expr {[dict exists $rows $key] ? [dict get $rows $key] : "missing"}]
        if {$slack eq "-" && $figure eq "-"} {
            lappend lines [format "%-16s %-5s %9s %9s %9s  %s" $port $check - - - "no path"]
            continue
        }
        if {$slack eq "-" || ![string is double -strict $figure]} {
            fault "$port $check: block slack $slack, $session slack $figure"
            lappend lines [format "%-16s %-5s %9s %9s %9s  %s" $port $check $slack $figure - over]
            continue
        }
        incr compared
        set difference [expr {$figure - $slack}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        set verdict ok
        if {abs($difference) > $tolerance} {
            set verdict over
            fault [format "%s %s: %s %.3f ns, block %.3f ns, %+.3f ns apart" $port $check $session $figure $slack $difference]
        }
        lappend lines [format "%-16s %-5s %9.3f %9.3f %+9.3f  %s" $port $check $slack $figure $difference $verdict]
    }

    file mkdir [file dirname $report]
    set file [open $report w]
    puts $file "port slacks of the hand-off $session with $handoff against the block, $mode mode, $corner corner, written by scripts/check_timing_model.tcl\n"
    puts $file [format "%-16s %-5s %9s %9s %9s" port check block $session diff]
    puts $file [join $lines \n]
    close $file

    puts [format "hand-off %s, %s mode, %s corner: %d slacks compared, largest difference %+.3f ns, tolerance %.3f ns" \
        $session $mode $corner $compared $worst $tolerance]
    if {!$compared} {
        fault "no slacks compared"
    }
    foreach message [lrange $errors 0 19] {
        puts "FAIL  $message"
    }
    if {[llength $errors]} {
        puts "FAIL  [llength $errors] port slacks missing or outside $tolerance ns"
        exit 1
    }
    puts "pass  every port slack within $tolerance ns of the block"
    exit 0
}

# liberty reader, which gives each statement as {attribute name value} or
# {group name arguments body}
proc liberty_tokens {text} {
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text
    set tokens {}
    foreach token [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text] {
        lappend tokens [string trim $token \"]
    }
    return $tokens
}

proc liberty_statements {tokens indexVar} {
    upvar $indexVar index
    set body {}
    while {$index < [llength $tokens]} {
        set name [lindex $tokens $index]
        if {$name eq "\}"} {
            incr index
            return $body
        }
        set next [lindex $tokens [expr {$index + 1}]]
        if {$next eq ":"} {
            # a simple attribute may end at the line instead of a semicolon
            lappend body [list attribute $name [lindex $tokens [expr {$index + 2}]]]
            incr index 3
            if {[lindex $tokens $index] eq ";"} {
                incr index
            }
        } elseif {$next eq "("} {
            incr index 2
            set arguments {}
            while {[lindex $tokens $index] ne ")"} {
                if {$index >= [llength $tokens]} {
                    error "liberty: $name ( is never closed"
                }
                if {[lindex $tokens $index] ne ","} {
                    lappend arguments [lindex $tokens $index]
                }
                incr index
            }
            incr index
            set after [lindex $tokens $index]
            if {$after eq "\{"} {
                incr index
                lappend body [list group $name $arguments [liberty_statements $tokens index]]
            } elseif {$after eq ";"} {
                incr index
                lappend body [list attribute $name $arguments]
            } else {
                lappend body [list attribute $name $arguments]
            }
        } else {
            error "liberty: unexpected token '$name' after [lrange $tokens [expr {$index - 4}] $index]"
        }
    }
    return $body
}

proc children {body kind {name ""}} {
    set found {}
    foreach statement $body {
        if {[lindex $statement 0] eq $kind && ($name eq "" || [lindex $statement 1] eq $name)} {
            lappend found $statement
        }
    }
    return $found
}

proc attribute {body name} {
    set found [children $body attribute $name]
    if {![llength $found]} {
        return ""
    }
    return [lindex $found 0 2]
}

proc numbers {text} {
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

# a one-dimensional table at x, extrapolated past its ends
proc lookup {indexes values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $indexes] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $indexes [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $indexes $i]
    set x1 [lindex $indexes [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc table {timing name} {
    set group [lindex [children $timing group $name] 0]
    if {$group eq ""} {
        return ""
    }
    set body [lindex $group 3]
    set values [numbers [join [attribute $body values]]]
    set indexes [numbers [join [attribute $body index_1]]]
    set template [lindex $group 2 0]
    if {![llength $indexes] && [dict exists $::templates $template]} {
        set indexes [dict get $::templates $template]
    }
    if {[llength $values] != 1 && [llength $values] != [llength $indexes]} {
        error "liberty: $name has [llength $values] values for [llength $indexes] indexes"
    }
    return [list $indexes $values]
}

# model arcs: {pin timing_type related_pin} to {rise table fall table}
if {![file readable $model]} {
    puts "FAIL  no timing model at $model"
    exit 1
}
set file [open $model]
set text [read $file]
close $file
if {[catch {
    set index 0
    set tokens [liberty_tokens $text]
    set library [lindex [liberty_statements $tokens index] 0]
    if {[lindex $library 1] ne "library"} {
        error "liberty: $model does not start with a library group"
    }
    set templates {}
    foreach template [children [lindex $library 3] group lu_table_template] {
        dict set templates [lindex $template 2 0] [numbers [join [attribute [lindex $template 3] index_1]]]
    }
    set cell [lindex [children [lindex $library 3] group cell] 0]
    if {[lindex $cell 2 0] ne $top} {
        error "liberty: $model has no cell $top"
    }
    set arcs {}
    set capacitances {}
    set pins [children [lindex $cell 3] group pin]
    foreach bus [children [lindex $cell 3] group bus] {
        lappend pins {*}[children [lindex $bus 3] group pin]
    }
    foreach pin $pins {
        set name [lindex $pin 2 0]
        dict set capacitances $name [attribute [lindex $pin 3] capacitance]
        foreach timing [children [lindex $pin 3] group timing] {
            set body [lindex $timing 3]
            set key [list $name [attribute $body timing_type] [attribute $body related_pin]]
            foreach kind {rise_constraint fall_constraint cell_rise cell_fall} {
                set found [table $body $kind]
                if {$found ne ""} {
                    dict set arcs $key $kind $found
                }
            }
        }
    }
} message]} {
    puts "FAIL  $model cannot be read: $message"
    exit 1
}

# the block with the SDC and parasitics that the model was written from; the
# model starts each clock ideal at its port, so the SDC leaves the clock
# ports undriven
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells macros
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach view [lsort [glob $kit/lib/RM_*_$macros.lib]] {
    read_liberty $view
}
read_db $flow/final/$top.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $views/$top.$corner.spef
set ::clock_tree_built 1
read_sdc $views/timing/$top.views.sdc

proc ns {time} {
    return [sta::time_sta_ui $time]
}

set ports {}
foreach port [get_ports {rx_* cx_* apb_p*}] {
    lappend ports [get_full_name $port]
}
set ports [lsort -dictionary $ports]

set lines {}
set compared 0
set worst 0.0
foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
        } else {
            set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
        }
        # an input that the logic never reads (apb_paddr[1:0]) has no arc on
        # either side
        if {![llength $ends]} {
            set modelled 0
            foreach key [dict keys $arcs [list $port *]] {
                incr modelled
            }
            if {$modelled} {
                fault "$port $edge: the model has an arc where the block has no path"
            } else {
                lappend lines [format "%-16s %-4s %-6s %-12s %8s %8s %8s %8s  %s" $port $edge $direction - - - - - "no path"]
            }
            continue
        }
        set end [lindex $ends 0]
        set slack [ns [$end slack]]
        if {$direction eq "input"} {
            if {![$end is_check]} {
                fault "$port $edge: the worst path does not end at a register check"
                continue
            }
            set target [$end target_clk_path]
            set clock [get_full_name [lindex [$target pins] end]]
            set data [expr {[ns [$end data_arrival_time]] - [ns [[[$end path] start_path] arrival]]}]
            set latency [ns [$end target_clk_delay]]
            set block [expr {$data - $latency + [ns [$end margin]]}]
            set key [list $port setup_rising $clock]
            set kind ${edge}_constraint
            set load ""
        } else {
            if {![$end is_output_delay]} {
                fault "$port $edge: the worst path does not end at the port's output delay"
                continue
            }
            set clock [get_full_name [lindex [[$end path] pins] end]]
            set block [ns [$end data_arrival_time]]
            set key [list $port rising_edge $clock]
            set kind cell_$edge
            set load [expr {[dict get $capacitances $port] + [sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
        }
        if {![dict exists $arcs $key $kind]} {
            fault "$port $edge: the model has no [lindex $key 1] arc from $clock"
            continue
        }
        lassign [dict get $arcs $key $kind] indexes values
        if {$load eq ""} {
            set figure [lindex $values 0]
        } else {
            set figure [lookup $indexes $values $load]
        }
        incr compared
        set difference [expr {$figure - $block}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        set verdict ok
        if {abs($difference) > $tolerance} {
            set verdict over
            fault [format "%s %s: model %.3f ns, block %.3f ns, %+.3f ns apart" $port $edge $figure $block $difference]
        }
        lappend lines [format "%-16s %-4s %-6s %-12s %8.3f %8.3f %+8.3f %8.3f  %s" \
            $port $edge $direction $clock $block $figure $difference $slack $verdict]
    }
}

file mkdir [file dirname $report]
set file [open $report w]
puts $file "timing model $model against the block at the $corner corner, written by scripts/check_timing_model.tcl"
puts $file "setup for inputs and clock to output for outputs, in ns from the clock port, with the slack of the worst path\n"
puts $file [format "%-16s %-4s %-6s %-12s %8s %8s %8s %8s" port edge dir clock block model diff slack]
puts $file [join $lines \n]
close $file

puts [format "timing model, %s corner: %d ports, %d arcs compared, largest difference %+.3f ns, tolerance %.3f ns" \
    $corner [llength $ports] $compared $worst $tolerance]
if {!$compared} {
    fault "no ports compared"
}
foreach message [lrange $errors 0 19] {
    puts "FAIL  $message"
}
if {[llength $errors]} {
    puts "FAIL  [llength $errors] of the checked arcs missing or outside $tolerance ns"
    exit 1
}
puts "pass  every arc within $tolerance ns of the block"
