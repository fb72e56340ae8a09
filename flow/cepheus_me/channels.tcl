# CHANNEL STRAPS
# The TopMetal2 straps over the engines meet no strap of the band, since both run east to west, and
# the grid builder drops the band's TopMetal1 straps where they leave the rows. So each channel
# between two engines gets its pair of TopMetal1 straps drawn on up to the north edge, on top of the
# band's pair, with the grid's own TopMetal1 to TopMetal2 via at every crossing of its own rail.
set tech     [[ord::get_db] getTech]
set tm1      [$tech findLayer TopMetal1]
set tm2      [$tech findLayer TopMetal2]
set dbu      [$block getDbUnitsPerMicron]
set half     [expr {round($tm1_width * $dbu / 2)}]
set step     [expr {round(($tm1_width + $tm1_spacing) * $dbu / 2)}]
set top_edge [expr {round($core_top * $dbu)}]
set ordered  [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $engines]

# The via that the grid builder put where one of the band's own TopMetal1 straps, as wide as these,
# meets a TopMetal2 strap. The engines' wider pins have vias of their own width, which would not fit.
proc strap_via {net bottom top width} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            if {[$via getBottomLayer] ne $bottom || [$via getTopLayer] ne $top} continue
            set outline [$via getBBox]
            if {[$outline xMax] - [$outline xMin] == $width} { return $via }
        }
    }
    error "no [$bottom getName] to [$top getName] via [expr {$width}] units wide on [$net getName]"
}

# The TopMetal1 to TopMetal2 vias of a net, as placed boxes.
proc strap_vias {net bottom top} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            if {[$via getBottomLayer] eq $bottom && [$via getTopLayer] eq $top} { lappend boxes $box }
        }
    }
    return $boxes
}

set drawn 0
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    set center [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    set band_top [[$west getBBox] yMin]
    foreach name {VDD VSS} side {-1 1} {
        set net [$block findNet $name]
        set x [expr {$center + $side * $step}]
        set wire [odb::dbSWire_create $net ROUTED]
        set start [expr {$band_top - round(20.0 * $dbu)}]
        odb::dbSBox_create $wire $tm1 [expr {$x - $half}] $start [expr {$x + $half}] $top_edge STRIPE
        set via [strap_via $net $tm1 $tm2 [expr {2 * $half}]]
        # Where the band's own strap runs under a TopMetal2 strap, the grid builder has put the via.
        set placed [lmap box [strap_vias $net $tm1 $tm2] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        foreach strap [top_straps $net $tm2] {
            set middle [expr {([$strap yMin] + [$strap yMax]) / 2}]
            if {$middle < $start || $middle > $top_edge} continue
            if {[$strap xMin] > $x - $half || [$strap xMax] < $x + $half} continue
            set taken 0
            foreach box $placed {
                lassign $box left bottom right top
                if {$left <= $x && $x <= $right && $bottom <= $middle && $middle <= $top} { set taken 1 }
            }
            if {!$taken} { odb::dbSBox_create $wire $via $x $middle STRIPE }
        }
        incr drawn
    }
}
puts "channel straps: $drawn"
