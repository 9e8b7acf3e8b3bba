read_db $::env(ODB)
set block [ord::get_db_block]
set fault $::env(FAULT)
set place 300

# next register of a chain, found through the buffers and delay cells that
# drive its scan input
proc next_register {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $cell] && [[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate\w+)_\d+$} $cell]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    error "break_chain: the chain ends before register $::place"
}

set previous ""
set register [next_register [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set position 1} {$position < $place} {incr position} {
    set previous $register
    set register [next_register [[$register findITerm Q] getNet]]
}

set tie_low ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set tie_low [[$inst findITerm L_LO] getNet]
        break
    }
}
if {$tie_low eq ""} {
    error "break_chain: no tie-low cell"
}

# scan_input: the register takes a constant 0 in place of the chain
# reset: the register is held in reset while the chain shifts
# spare: a spare flip-flop takes the register's clock
set net $tie_low
switch $fault {
    scan_input {
        set pin [$register findITerm SCD]
    }
    reset {
        set pin [$register findITerm RESET_B]
    }
    spare {
        set spare [lindex [lmap inst [$block getInsts] {expr {[string match spare_*_flop [$inst getName]] ? $inst : [continue]}}] 0]
        if {$spare eq ""} {
            error "break_chain: no spare flip-flop"
        }
        set pin [$spare findITerm CLK]
        set net [[$register findITerm CLK] getNet]
    }
    default {
        error "break_chain: unknown fault $fault"
    }
}
$pin disconnect
$pin connect $net
puts "break_chain: $fault of [[$pin getInst] getName], register $place of chain 3, after [$previous getName], tied to [$net getName]"

write_db $::env(OUT)
