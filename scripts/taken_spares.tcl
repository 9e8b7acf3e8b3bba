# The list of taken spares at TAKEN holds one cell a line, INSTANCE MASTER USE,
# with # for comments. read_taken_spares gives a dict of each taken instance
# to its use, and the faults of the list itself. Without TAKEN the list is
# empty and every spare_* cell is held to the spare rules.
proc read_taken_spares {block} {
    set taken {}
    set faults {}
    if {![info exists ::env(TAKEN)]} {
        return [list $taken $faults]
    }
    set path $::env(TAKEN)
    if {[catch {open $path r} file]} {
        return [list $taken [list "cannot read the list of taken spares '$path'"]]
    }
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
            continue
        }
        if {[llength $fields] < 3} {
            lappend faults "$path line $number is not INSTANCE MASTER USE"
            continue
        }
        lassign $fields name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "taken spare $name is no cell of the database"
        } elseif {![regexp {^spare_x\d{4}_y\d{4}_(tie_0|tie_1|flop|inv|buf|nand2|nor2|mux2)$} $name]} {
            lappend faults "taken spare $name is no spare cell"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend faults "taken spare $name is a [[$inst getMaster] getName], listed as $master"
        } elseif {[dict exists $taken $inst]} {
            lappend faults "taken spare $name is listed twice"
        } else {
            dict set taken $inst [join [lrange $fields 2 end]]
        }
    }
    close $file
    return [list $taken $faults]
}

# net at the start of a run of buffers and delay cells
proc through_buffers {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# A taken flip-flop works as a register of a dsp_clk chain: its clock comes
# from dsp_clk through buffers and inverters alone, its reset from the test
# mode multiplexer of the dsp_clk reset synchronizer, and its scan enable
# from scan_en.
proc taken_flop_faults {block inst} {
    set name [$inst getName]
    set faults {}

    set net [[$inst findITerm CLK] getNet]
    set clock none
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set clock [[lindex [$net getBTerms] 0] getName]
            break
        }
        if {[$net getFirstOutput] eq "NULL"} {
            break
        }
        set driver [[$net getFirstOutput] getInst]
        set cell [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $cell]} {
            set clock "[$driver getName] ($cell)"
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$clock ne "dsp_clk"} {
        lappend faults "taken spare flip-flop $name is clocked from $clock, not from dsp_clk through buffers and inverters"
    }

    set synchronizer [$block findInst u_dsp_reset.released_reg]
    set root [through_buffers [[$inst findITerm RESET_B] getNet]]
    set synchronized 0
    if {$synchronizer ne "NULL" && $root ne "NULL" && [$root getFirstOutput] ne "NULL"} {
        set multiplexer [[$root getFirstOutput] getInst]
        if {[string match sg13g2_mux2_* [[$multiplexer getMaster] getName]]} {
            foreach pin {A0 A1} {
                set source [through_buffers [[$multiplexer findITerm $pin] getNet]]
                if {$source ne "NULL" && [$source getFirstOutput] ne "NULL" && [[$source getFirstOutput] getInst] eq $synchronizer} {
                    set synchronized 1
                }
            }
        }
    }
    if {!$synchronized} {
        lappend faults "taken spare flip-flop $name has its reset on [expr {$root eq "NULL" ? "no net" : [$root getName]}], not on the synchronized dsp_clk reset"
    }

    set net [through_buffers [[$inst findITerm SCE] getNet]]
    if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
        lappend faults "taken spare flip-flop $name has its scan enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on scan_en"
    }
    return $faults
}
