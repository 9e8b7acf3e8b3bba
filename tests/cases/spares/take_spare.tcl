read_db $::env(ODB)
set block [ord::get_db_block]
set fault $::env(FAULT)

# clock port of a pin through buffers, inverters and delay cells; a clock
# gate ends the trace
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        if {[$net getFirstOutput] eq "NULL"} {
            break
        }
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

proc driver_through_buffers {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
            return [list $inst $net]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $net]
}

# apb_chain splices the spare into chain 7, among the apb_clk registers
set clock [expr {$fault eq "apb_chain" ? "apb_clk" : "dsp_clk"}]
set reset [expr {$fault eq "apb_chain" ? "apb_reset_n" : "dsp_reset_n"}]

proc ungated {inst} {
    return [expr {[clock_port [$inst findITerm CLK]] eq $::clock}]
}

# Registers that can take a spare in front of them: on an ungated leaf of the
# clock, on its synchronized reset, with an ungated register ahead of them on
# the chain.
set candidates {}
set spares {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        continue
    }
    if {![ungated $inst] || [[lindex [driver_through_buffers [[$inst findITerm RESET_B] getNet]] 1] getName] ne $reset} {
        continue
    }
    lassign [driver_through_buffers [[$inst findITerm SCD] getNet]] previous
    if {$previous ne "" && [string match sg13g2_sdf* [[$previous getMaster] getName]] && ![string match spare_* [$previous getName]]
        && [ungated $previous]} {
        lappend candidates [list $inst $previous]
    }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
if {![llength $candidates] || [llength $spares] < 2} {
    error "take_spare: [llength $candidates] registers to splice before, [llength $spares] spare flip-flops"
}

# the spare flip-flop nearest such a register
set best ""
foreach spare $spares {
    lassign [$spare getLocation] x y
    foreach candidate $candidates {
        lassign [[lindex $candidate 0] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spare {*}$candidate]
        }
    }
}
lassign $best distance spare next previous
set dbu [$block getDbUnitsPerMicron]
puts [format "take_spare: %s before %s, after %s, %.1f um away" [$spare getName] [$next getName] [$previous getName] \
    [expr {double($distance) / $dbu}]]

# clock, reset and scan enable of the register it joins
foreach pin {CLK RESET_B SCE} {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect [[$next findITerm $pin] getNet]
}

# wrong_pins: the clock from a gated leaf, the reset from a tie-high cell and
# the scan enable left tied
if {$fault eq "wrong_pins"} {
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $cell] && ![string match spare_* [$inst getName]] && [clock_port [$inst findITerm CLK]] eq "none"} {
            set gated [[$inst findITerm CLK] getNet]
        } elseif {$cell eq "sg13g2_tiehi"} {
            set high [[$inst findITerm L_HI] getNet]
        }
    }
    foreach {pin net} [list CLK $gated RESET_B $high SCE [[$spare findITerm D] getNet]] {
        [$spare findITerm $pin] disconnect
        [$spare findITerm $pin] connect $net
    }
    puts "take_spare: [$spare getName] clocked from [$gated getName], reset from [$high getName]"
}

# splice into the chain, with D left on the group's tie
if {$fault ne "off_chain"} {
    set scan_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$spare findITerm SCD] disconnect
    [$spare findITerm SCD] connect $scan_net
    set output [odb::dbNet_create $block "[$spare getName]_q"]
    [$spare findITerm Q] connect $output
    [$next findITerm SCD] connect $output
}

# a second spare flip-flop, not on the list, on the same clock leaf
if {$fault eq "untaken_clocked"} {
    set other [lindex [lmap inst $spares {expr {$inst eq $spare ? [continue] : $inst}}] 0]
    [$other findITerm CLK] disconnect
    [$other findITerm CLK] connect [[$next findITerm CLK] getNet]
    puts "take_spare: [$other getName] clocked from [[[$next findITerm CLK] getNet] getName] and left off the list"
} elseif {$fault ni {none off_chain wrong_pins apb_chain}} {
    error "take_spare: unknown fault $fault"
}

set list [open $::env(LIST) w]
puts $list "# INSTANCE MASTER USE"
puts $list "[$spare getName] [[$spare getMaster] getName] test_register"
close $list
write_db $::env(OUT)
puts "take_spare: $fault database written to $::env(OUT), list $::env(LIST)"
