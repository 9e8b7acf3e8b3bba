set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
if {[info exists ::env(LEF)]} {
    set lef $::env(LEF)
} else {
    set lef $::env(VIEWS_DIR)/$top.lef
}

set errors {}
proc fault {message} {
    lappend ::errors $message
}

proc box_text {layer box} {
    return [format "%s %d %d %d %d" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the abstract on the kit's layers, the final database beside it
foreach file [list $kit/lef/sg13g2_tech.lef $lef] {
    if {![file readable $file]} {
        puts "FAIL  $file cannot be read"
        exit 1
    }
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL  $lef has no macro $top"
    exit 1
}
set final [odb::dbDatabase_create]
odb::read_db $final $flow/final/$top.odb
set block [[$final getChip] getBlock]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x0 [$die xMin]
set y0 [$die yMin]

# size
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault [format "size %.3f x %.3f um, die %.3f x %.3f um" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

# every port, with the same shapes on the same layers
set signals 0
set supplies 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [format "%s %d %d %d %d" [[$box getTechLayer] getName] \
                [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
        }
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "port $name is missing"
        continue
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [box_text [[$box getTechLayer] getName] $box]
        }
    }
    set expected [lsort -unique $expected]
    set found [lsort -unique $found]
    if {$expected ne $found} {
        fault "port $name: [lrange $found 0 1] in the abstract, [lrange $expected 0 1] in the database"
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        fault "port $name is [$mterm getSigType] [$mterm getIoType] in the abstract, [$bterm getSigType] [$bterm getIoType] in the database"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
        foreach shape $found {
            if {[lindex $shape 0] ne "TopMetal1"} {
                fault "supply pin $name has a shape on [lindex $shape 0]"
            }
        }
    } else {
        incr signals
    }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        fault "pin [$mterm getName] is not a port of the database"
    }
}
if {$supplies != 2} {
    fault "$supplies supply pins, expected VDD and VSS"
}

# obstructions over the whole block on Metal1 to Metal5, nothing on TopMetal2
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {TopMetal2 TopVia2}} {
        fault "obstruction on $layer"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        dict set covered $layer 1
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $covered $layer]} {
        fault "no obstruction over the whole block on $layer"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] in {TopMetal2 TopVia2}} {
                fault "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}

puts [format "abstract %s: %.2f x %.2f um, %d signal ports, %d supply ports, obstructions on %s" $lef \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    $signals $supplies [join [lsort [dict keys $covered]] {, }]]
foreach message [lrange $errors 0 19] {
    puts "FAIL  $message"
}
if {[llength $errors]} {
    puts "FAIL  [llength $errors] of the checked items differ from $flow/final/$top.odb"
    exit 1
}
puts "pass  the abstract matches $flow/final/$top.odb"
