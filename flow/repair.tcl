# single-fanout rebuffer cells in a row, left by setup repair
proc remove_rebuffer_chains {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {($driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]])
            || ([llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]])} {
            lappend names [$inst getName]
        }
    }
    # remove_buffers without names would strip every buffer, the tree too
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "repair: [llength $names] chained rebuffer cells removed"
}
