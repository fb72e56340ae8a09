# PIN ACCESS IN AN ABSTRACT
# Copies a written LEF with its obstructions opened around each pin shape on the pin's layer, so
# that a wire from outside the outline can reach the pin. All else stays obstructed. A dict of
# layers and clearances in um can replace the rule's clearance, to make a faulty copy.
proc open_pin_access {covered shaped {clearances {}}} {
    set tech [[ord::get_db] getTech]
    set source [open $covered]
    set lines [split [read $source] \n]
    close $source

    # PINS AND OBSTRUCTIONS
    set units 1000
    set pins {}
    set obstructions {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {DATABASE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set width  [expr {round($width * $units)}]
            set height [expr {round($height * $units)}]
        } elseif {[regexp {^\s*PORT\s*$} $line]} {
            set section pin
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section obstruction
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
            switch $section {
                pin         { dict lappend pins $layer $box }
                obstruction { dict lappend obstructions $layer $box }
                default     { error "$covered: RECT outside a port or the obstructions: $line" }
            }
        } elseif {$section ne "" && [regexp {^\s*(POLYGON|VIA)\s} $line]} {
            error "$covered: only rectangles are handled: $line"
        }
    }
    if {![info exists width] || ![dict size $pins]} {
        error "$covered: no outline or no pin shapes"
    }

    # OPENINGS
    # The clearance is the layer's widest spacing, so that a wire on the pin keeps its rule to the
    # obstruction whatever the run length: 0.60 um on Metal2 beside a shape of 10 um or more over
    # a run of 10 um or more, and 2.0 um on TopMetal2. The real layout's metal beside a pin, such as
    # another net's via landing, is left out of the obstructions. That is safe only while no other
    # wire fits into an opening, which takes twice the minimum spacing plus the minimum width
    # (0.62 um on Metal2, 6.0 um on TopMetal2), so the proc stops where a clearance reaches that.
    set openings {}
    set tech_units [$tech getDbUnitsPerMicron]
    set reach [expr {max($width, $height) * $tech_units / $units}]
    dict for {layer boxes} $pins {
        set rule [$tech findLayer $layer]
        set spacing [$rule getSpacing]
        set clearance [expr {int(ceil(max($spacing, [$rule findV55Spacing $reach $reach]) * double($units) / $tech_units))}]
        if {[dict exists $clearances $layer]} {
            set clearance [expr {round([dict get $clearances $layer] * $units)}]
        }
        if {$clearance >= (2 * $spacing + [$rule getWidth]) * double($units) / $tech_units} {
            error "$layer: a clearance of $clearance leaves room for another wire beside a pin"
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            dict lappend openings $layer [list [expr {max($x0 - $clearance, 0)}] [expr {max($y0 - $clearance, 0)}] \
                [expr {min($x1 + $clearance, $width)}] [expr {min($y1 + $clearance, $height)}]]
        }
    }

    # SHAPED OBSTRUCTIONS
    set remaining {}
    dict for {layer boxes} $obstructions {
        set cut [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
        foreach box $boxes {
            dict lappend remaining $layer {*}[subtract_boxes $box $cut]
        }
    }

    set target [open $shaped w]
    set section ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obstruction
            puts $target $line
            dict for {layer boxes} $remaining {
                puts $target "    LAYER $layer ;"
                foreach box $boxes {
                    puts $target "     RECT  [join [lmap value $box {lef_microns $value $units}]] ;"
                }
            }
            continue
        }
        if {$section eq "obstruction"} {
            if {[regexp {^\s*END\s*$} $line]} {
                set section ""
                puts $target $line
            }
            continue
        }
        puts $target $line
    }
    close $target
}

# A box less the openings that cross it, cut into rows at the openings' edges. A row's pieces are
# joined with the row below where they span the same width.
proc subtract_boxes {box openings} {
    lassign $box x0 y0 x1 y1
    set crossing {}
    set edges [list $y0 $y1]
    foreach opening $openings {
        lassign $opening ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            lappend crossing $opening
            lappend edges [expr {max($oy0, $y0)}] [expr {min($oy1, $y1)}]
        }
    }
    set edges [lsort -integer -unique $edges]

    set result {}
    set open_rows {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set gaps {}
        foreach opening $crossing {
            lassign $opening ox0 oy0 ox1 oy1
            if {$oy0 <= $bottom && $oy1 >= $top} { lappend gaps [list [expr {max($ox0, $x0)}] [expr {min($ox1, $x1)}]] }
        }
        set pieces {}
        set left $x0
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap gap_left gap_right
            if {$gap_left > $left} { lappend pieces [list $left $gap_left] }
            set left [expr {max($left, $gap_right)}]
        }
        if {$left < $x1} { lappend pieces [list $left $x1] }

        set rows {}
        foreach piece $pieces {
            set index [lsearch -exact -index 0 $open_rows $piece]
            if {$index >= 0} {
                lappend rows [list $piece [lindex $open_rows $index 1]]
            } else {
                lappend rows [list $piece $bottom]
            }
        }
        foreach row $open_rows {
            if {[lsearch -exact -index 0 $rows [lindex $row 0]] < 0} {
                lassign $row piece start
                lappend result [list [lindex $piece 0] $start [lindex $piece 1] $bottom]
            }
        }
        set open_rows $rows
    }
    foreach row $open_rows {
        lassign $row piece start
        lappend result [list [lindex $piece 0] $start [lindex $piece 1] $y1]
    }
    return $result
}

proc lef_microns {value units} {
    set text [format %.4f [expr {double($value) / $units}]]
    return [string trimright [string trimright $text 0] .]
}
