# SUPPLY TAPS
# Each rail enters at five TopMetal2 taps: three at the south edge's quarter points and two at the
# north edge's thirds. At each point the two rails' taps stand side by side. The tap of the rail whose
# strap lies further in passes through a gap cut in the other rail's edge strap, with its vias.
set tech      [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
set via_layer [$tech findLayer TopVia2]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set clearance 5.0

# TopMetal2 wires of a net, and the one nearest an edge.
proc top_straps {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend boxes $box }
        }
    }
    return $boxes
}

proc edge_strap_y {net layer edge} {
    set ys [lmap box [top_straps $net $layer] { expr {$edge eq "south" ? [$box yMin] : [$box yMax]} }]
    expr {$edge eq "south" ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}
}

# Cuts the wires of a net on the layer, and the vias below them, out of a box.
proc cut_supply {net layer via_layer x1 y1 x2 y2} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[$via getTopLayer] eq $layer} { odb::dbSBox_destroy $box }
                continue
            }
            if {[$box getTechLayer] ne $layer} continue
            set kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            lassign $kept left bottom right top
            if {$left < $x1} { odb::dbSBox_create $swire $layer $left $bottom $x1 $top STRIPE }
            if {$right > $x2} { odb::dbSBox_create $swire $layer $x2 $bottom $right $top STRIPE }
        }
    }
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set terms([$net getName]) $bterm
    set wires([$net getName]) [odb::dbSWire_create $net ROUTED]
}

# Every edge lands on the kit's 5 nm manufacturing grid, in steps of 10 nm.
set grid   10
set margin [expr {$grid * round($clearance * $dbu / $grid)}]
set taps   0
foreach {edge fractions} {south {0.25 0.5 0.75} north {0.3333 0.6667}} {
    set width [dict get $tap_widths $edge]
    set half  [expr {$grid * round($width * $dbu / 2 / $grid)}]
    set shift [expr {$grid * round(($width + 3 * $clearance) * $dbu / 2 / $grid)}]
    set reach {}
    foreach net $nets { dict set reach [$net getName] [edge_strap_y $net $top_layer $edge] }
    lassign [lsort -stride 2 -index 1 -real [expr {$edge eq "south" ? "-increasing" : "-decreasing"}] $reach] outer outer_y inner inner_y
    set edge_y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    foreach fraction $fractions {
        set center [expr {$grid * round(([$die xMin] + $fraction * [$die dx]) / $grid)}]
        foreach name [list $outer $inner] side {-1 1} {
            set x [expr {$center + $side * $shift}]
            set far [expr {$name eq $outer ? $outer_y : $inner_y}]
            if {$name eq $inner} {
                set strap_far [expr {$edge eq "south" ? $outer_y + 2 * $half + 1 : $outer_y - 2 * $half - 1}]
                cut_supply [$block findNet $outer] $top_layer $via_layer \
                    [expr {$x - $half - $margin}] [expr {min($edge_y, $strap_far)}] \
                    [expr {$x + $half + $margin}] [expr {max($edge_y, $strap_far)}]
            }
            set y1 [expr {min($edge_y, $far)}]
            set y2 [expr {max($edge_y, $far)}]
            if {$edge eq "south"} { set y2 [expr {$y2 + $half}] } else { set y1 [expr {$y1 - $half}] }
            odb::dbSBox_create $wires($name) $top_layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2 STRIPE
            set pin [odb::dbBPin_create $terms($name)]
            set pin_depth [expr {2 * $dbu}]
            if {$edge eq "south"} {
                odb::dbBox_create $pin $top_layer [expr {$x - $half}] $edge_y [expr {$x + $half}] [expr {$edge_y + $pin_depth}]
            } else {
                odb::dbBox_create $pin $top_layer [expr {$x - $half}] [expr {$edge_y - $pin_depth}] [expr {$x + $half}] $edge_y
            }
            $pin setPlacementStatus FIRM
            incr taps
        }
    }
}
puts "supply taps: $taps, [join [lmap {edge width} $tap_widths { format "%s %.0f um" $edge $width }] {, }] wide"
