set level   $::env(LEVEL)
set views   $::env(VIEWS)/$level
set out_dir $::env(CHECK_DIR)
set faults  {}
file mkdir $out_dir

proc fault {message} {
    lappend ::faults $message
    puts "VIEWS FAULT: $message"
}

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
foreach file [list $tech_lef $views/$level.lef $views/$level.v] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "VIEWS FAULT: $file is missing or empty"
        exit 1
    }
}

# ABSTRACT
read_lef $tech_lef
read_lef $views/$level.lef
set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} {
    puts "VIEWS FAULT: $views/$level.lef defines no macro $level"
    exit 1
}
if {[$master getType] ne "BLOCK"} { fault "$level is of class [$master getType], not BLOCK" }
set dbu    [$db getDbuPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# PLACEMENT
# A block of its own with the abstract placed 20 um in from the die's corner.
set margin [expr {20 * $dbu}]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip ${level}_placement]
$block setDieArea [odb::Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_$level]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set box [$inst getBBox]
if {[$box xMin] != $margin || [$box yMin] != $margin || [$box dx] != $width || [$box dy] != $height} {
    fault "the placed instance covers [$box xMin] [$box yMin] [$box xMax] [$box yMax], not the abstract's outline"
}
write_def $out_dir/placement.def

# PINS
# Every shape of every pin must lie inside the outline, and the signal pins must match the
# netlist's ports bit for bit.
set outside {}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes 0
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            incr shapes
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} { lappend layers $layer }
            if {[$shape xMin] < 0 || [$shape yMin] < 0 || [$shape xMax] > $width || [$shape yMax] > $height} {
                lappend outside $name
            }
        }
    }
    if {!$shapes} { fault "pin $name has no shape" }
    if {$type in {POWER GROUND}} {
        lappend supplies [list $name $type $shapes $layers]
    } else {
        lappend signals $name
    }
}
set outside [lsort -unique $outside]
if {[llength $outside]} {
    fault "[llength $outside] pins have shapes outside the outline, such as [lrange $outside 0 2]"
}
foreach rail {VDD VSS} {
    if {[lsearch -index 0 $supplies $rail] < 0} { fault "no supply pin $rail" }
}

set source [open $views/$level.v]
set ports {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ports "$name\[$bit\]" }
        }
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $source
set missing [lmap port $ports { expr {$port in $signals ? [continue] : $port} }]
set extra   [lmap pin $signals { expr {$pin in $ports ? [continue] : $pin} }]
if {[llength $missing]} { fault "[llength $missing] netlist ports have no pin, such as [lrange $missing 0 4]" }
if {[llength $extra]} { fault "[llength $extra] pins are no netlist port, such as [lrange $extra 0 4]" }

set obstructions {}
foreach shape [$master getObstructions] {
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $obstructions} { lappend obstructions $layer }
}

# SUMMARY
set out [open $out_dir/summary.rpt w]
puts $out "$level abstract placed in a block of its own"
puts $out "outline [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um"
puts $out "signal pins [llength $signals], netlist port bits [llength $ports]"
foreach supply $supplies {
    lassign $supply name type shapes layers
    puts $out "supply pin $name ($type): $shapes shapes on $layers"
}
puts $out "obstructions on [join $obstructions {, }]"
foreach message $faults { puts $out "fault: $message" }
puts $out [expr {[llength $faults] ? "VIEWS LEF FAIL" : "VIEWS LEF PASS"}]
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
exit [expr {[llength $faults] ? 1 : 0}]
