set level   $::env(LEVEL)
set lef     [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$::env(VIEWS)/$level/$level.lef"}]
set out_dir $::env(CHECK_DIR)
set faults  {}
file mkdir $out_dir

proc fault {message} {
    lappend ::faults $message
    puts "VIEWS FAULT: $message"
}

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
foreach file [list $tech_lef $lef] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "VIEWS FAULT: $file is missing or empty"
        exit 1
    }
}

# ABSTRACT
read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} {
    puts "VIEWS FAULT: $lef defines no macro $level"
    exit 1
}
set dbu    [$db getDbuPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# CLEARANCE
# Every pin shape, supplies included, must be clear of the obstruction on its layer by the layer's
# widest spacing, which a chip router can ask for beside a wide obstruction. The router here lets a
# wire into a pin that the obstruction covers, so this is the test that finds a covered pin.
set reach [expr {max($width, $height)}]
set shapes 0
set covered {}
set obstructions [$master getObstructions]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            incr shapes
            set layer [$shape getTechLayer]
            set clearance [expr {max([$layer getSpacing], [$layer findV55Spacing $reach $reach])}]
            foreach obstruction $obstructions {
                if {[$obstruction getTechLayer] ne $layer} continue
                set dx [expr {max(0, [$obstruction xMin] - [$shape xMax], [$shape xMin] - [$obstruction xMax])}]
                set dy [expr {max(0, [$obstruction yMin] - [$shape yMax], [$shape yMin] - [$obstruction yMax])}]
                if {hypot($dx, $dy) < $clearance} {
                    lappend covered [$mterm getName]
                    break
                }
            }
        }
    }
}
set covered [lsort -unique $covered]
if {[llength $covered]} {
    fault "[llength $covered] pins lie closer to the obstruction than their layer's widest spacing, such as [lrange $covered 0 4]"
}

# WRAPPER
# The margin is a whole number of Metal2 and Metal3 pitches (0.48 and 0.42 um), so that the
# abstract's pins stay on the routing tracks.
set margin [expr {round(10.08 * $dbu)}]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip ${level}_pin_access]
$block setDieArea [odb::Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_$level]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
make_tracks

# PORTS
# One port a signal pin, on the wrapper's edge facing the outline edge that the pin touches, with
# the pin's layer, width and depth.
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set supplies {}
set nets {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set shape [lindex [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] 0]
    if {$shape eq ""} {
        fault "pin $name has no shape"
        continue
    }
    set layer [$shape getTechLayer]
    set x0 [expr {[$shape xMin] + $margin}]
    set y0 [expr {[$shape yMin] + $margin}]
    set x1 [expr {[$shape xMax] + $margin}]
    set y1 [expr {[$shape yMax] + $margin}]
    if {[$shape yMin] == 0} {
        set port [list $x0 0 $x1 [expr {$y1 - $y0}]]
    } elseif {[$shape yMax] == $height} {
        set port [list $x0 [expr {$die_height - ($y1 - $y0)}] $x1 $die_height]
    } elseif {[$shape xMin] == 0} {
        set port [list 0 $y0 [expr {$x1 - $x0}] $y1]
    } elseif {[$shape xMax] == $width} {
        set port [list [expr {$die_width - ($x1 - $x0)}] $y0 $die_width $y1]
    } else {
        fault "pin $name touches no edge of the outline"
        continue
    }

    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    [$inst findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$port
    $bpin setPlacementStatus FIRM
    lappend nets [list $net [$layer getName] $x0 $y0 $x1 $y1 $port]
}
if {![llength $nets]} {
    puts "VIEWS FAULT: $lef has no signal pins to route"
    exit 1
}

# ROUTING
set_thread_count $::env(NUM_THREADS)
set_routing_layers -signal Metal2-Metal5
set start [clock milliseconds]
global_route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set violations [detailed_route_num_drvs]
write_def $out_dir/pin_access.def

# REACH
# A net reaches its pin when its wires join the wrapper port to the abstract's pin. Shapes join
# where they touch on one layer, and a via joins its own layers.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set boxes [$via getBoxes]
        set left   [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set dx [expr {[$shape xMin] - $left}]
        set dy [expr {[$shape yMin] - $bottom}]
        lappend shapes [lmap box $boxes {
            list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
        }]
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $iterator
    return $shapes
}

proc touching {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
        }
    }
    return 0
}

# Grows the set joined to the first group until it stops growing, and tells whether the last
# group is in it.
proc joined {groups} {
    set reached [lindex $groups 0]
    set rest [lrange $groups 1 end]
    set target [lindex $groups end]
    set grown 1
    while {$grown} {
        set grown 0
        set left {}
        foreach group $rest {
            if {[touching $reached $group]} {
                lappend reached {*}$group
                set grown 1
            } else {
                lappend left $group
            }
        }
        set rest $left
    }
    return [expr {[lsearch -exact $rest $target] < 0}]
}

set routed 0
set reached 0
set unreached {}
foreach entry $nets {
    lassign $entry net layer x0 y0 x1 y1 port
    set wires [net_shapes $net]
    if {![llength $wires]} {
        lappend unreached [$net getName]
        continue
    }
    incr routed
    set port_group [list [list $layer {*}$port]]
    set pin_group  [list [list $layer $x0 $y0 $x1 $y1]]
    if {[joined [list $port_group {*}$wires $pin_group]]} {
        incr reached
    } else {
        lappend unreached [$net getName]
    }
}

set count [llength $nets]
if {$routed < $count} { fault "[expr {$count - $routed}] of $count nets have no wires" }
if {$reached < $count} { fault "[expr {$count - $reached}] of $count pins are not reached, such as [lrange $unreached 0 4]" }
if {$violations != 0} { fault "the router left $violations violations, listed in route_drc.rpt" }

# SUMMARY
set out [open $out_dir/summary.rpt w]
puts $out "$level abstract ([file tail $lef]) in a wrapper [expr {$margin / double($dbu)}] um larger on each side"
puts $out "pins [llength [$master getMTerms]] with $shapes shapes, closer to the obstruction than their layer's widest spacing [llength $covered]"
puts $out "signal nets $count, routed $routed, pins reached $reached"
puts $out "router violations $violations"
puts $out "routing time [format %.1f $seconds] s on $::env(NUM_THREADS) threads"
puts $out "supply pins not routed: [join $supplies {, }]"
foreach message $faults { puts $out "fault: $message" }
puts $out [expr {[llength $faults] ? "VIEWS pin access $level FAIL" : "VIEWS pin access $level PASS"}]
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
exit [expr {[llength $faults] ? 1 : 0}]
