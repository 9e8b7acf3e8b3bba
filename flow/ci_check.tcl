source [file dirname [info script]]/setup.tcl

read_db $flow/global_place/$top.odb
design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {kind message} {
    dict lappend ::failures $kind $message
}

# constraints that name no object
rename sta::sta_warn sta::sta_warn_reported
proc sta::sta_warn {id message} {
    if {[regexp {not found|no valid objects} $message]} {
        fail constraints $message
    }
    sta::sta_warn_reported $id $message
}
if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc $flow/global_place/$top.sdc
}

# unconstrained endpoints, unclocked registers, loops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    fail endpoints "check_setup reports unconstrained or unclocked logic"
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail macros "no macros in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail macros "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail macros "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fail macros "macros $name and [$other getName] overlap"
        }
    }
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail supplies "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Cells are not on their rows before legalisation, so the grid is checked as
# a floorplan here; the pdn stage has already checked it with the macros.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail supplies "grid of $net: $message"
    }
}

set count 0
dict for {kind messages} $failures {
    puts "ci: FAIL $kind, [llength $messages] times"
    foreach message [lrange $messages 0 9] {
        puts "ci:     $message"
    }
    incr count [llength $messages]
}
if {$count} {
    error "ci: $count failures"
}
puts "ci: constraints, endpoints, macros and supplies pass"
