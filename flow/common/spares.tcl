# SPARE CELLS
# One bundle holds what a small metal-only fix needs. Its logic inputs share tielo cells of at most
# eight pins each, the kit's fanout limit.
set ::spare_logic {
    sg13g2_inv_1 2  sg13g2_buf_2 1  sg13g2_buf_4 1  sg13g2_nand2_1 2  sg13g2_nand3_1 1
    sg13g2_nor2_1 2  sg13g2_nor3_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_mux2_1 1
    sg13g2_xor2_1 1
}
# Every flop of the kit has a reset pin. The dfrbp_1 is held in reset, and the dfrbpq_1 has its
# reset tied high, which makes it the flop without reset.
set ::spare_flops {sg13g2_dfrbp_1 low sg13g2_dfrbpq_1 high}
set ::spare_tie_fanout 8

proc spare_bundle_size {} {
    expr {[tcl::mathop::+ {*}[dict values $::spare_logic]] + [dict size $::spare_flops]}
}

# Points spread over a unit's cells: the cells sorted along the longer side of their bounding box,
# cut into equal slices, and the centroid of each slice. In database units.
proc unit_anchors {block pattern count} {
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [string match spare_* $name]} continue
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
    }
    if {[llength $points] < $count} {
        error "[llength $points] cells match $pattern, too few for $count spare bundles"
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set anchors {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * [llength $points] / $count}]
        set last  [expr {($slice + 1) * [llength $points] / $count - 1}]
        set part [lrange $points $first $last]
        set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
        lappend anchors [list $x $y]
    }
    return $anchors
}

# Creates one instance of a region's spares under the next free index of its cell, at a place that
# the legalizer will settle.
proc make_spare {block region master_name x y} {
    set cell [string range $master_name [string length sg13g2_] end]
    set index 0
    while {[$block findInst spare_${region}_${cell}_$index] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${region}_${cell}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc make_tie {block region master_name x y} {
    set tie [make_spare $block $region $master_name $x $y]
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    return [list $tie $net]
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

# Lays a bundle's cells out in rows of about 20 um from the anchor, ahead of legalization.
proc lay_out_bundle {block insts x y} {
    set dbu [$block getDbUnitsPerMicron]
    set row_end [expr {$x + 20 * $dbu}]
    set cursor $x
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $row_end} {
            set cursor $x
            incr y [expr {round(3.78 * $dbu)}]
        }
        $inst setLocation $cursor $y
        incr cursor $width
    }
}

proc add_spare_bundle {block region x y} {
    set made {}

    # logic, inputs low
    set kept {}
    set tie ""
    set loads 0
    dict for {master count} $::spare_logic {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [make_spare $block $region $master $x $y]
            lappend made $inst
            lappend kept $inst
            foreach pin [input_pins $inst] {
                if {$tie eq "" || $loads == $::spare_tie_fanout} {
                    lassign [make_tie $block $region sg13g2_tielo $x $y] tie_cell tie
                    lappend made $tie_cell
                    lappend kept $tie_cell $tie
                    set loads 0
                }
                $pin connect $tie
                incr loads
            }
        }
    }
    # set once every pin is joined, since a dont_touch cell or net refuses new connections
    foreach object $kept { $object setDoNotTouch 1 }

    # Flops stay free of dont_touch, which would stop the tree builder. Clock and data are tied low,
    # so no flop is a clock sink or a path endpoint.
    lassign [make_tie $block $region sg13g2_tielo $x $y] low_cell low
    lassign [make_tie $block $region sg13g2_tiehi $x $y] high_cell high
    lappend made $low_cell $high_cell
    dict for {master reset} $::spare_flops {
        set inst [make_spare $block $region $master $x $y]
        lappend made $inst
        foreach pin [input_pins $inst] {
            if {[[$pin getMTerm] getName] eq "RESET_B" && $reset eq "high"} {
                $pin connect $high
            } else {
                $pin connect $low
            }
        }
    }
    lay_out_bundle $block $made $x $y
}

# Adds each region's bundles at its unit's cells, given as {region pattern bundles ..}, legalizes
# them with the rest and then holds them FIRM, so that later legalization, repair and fill work
# around them. Returns the spares made, ties aside.
proc insert_spares {block regions} {
    foreach {region pattern bundles} $regions {
        foreach anchor [unit_anchors $block $pattern $bundles] {
            add_spare_bundle $block $region {*}$anchor
        }
    }
    global_connect
    detailed_placement
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# SPARE RECORD
# Every spare and tie as {name master x y orientation}.
proc spare_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return [lsort -index 0 $cells]
}

proc write_spare_record {block path} {
    set out [open $path w]
    foreach cell [spare_cells $block] { puts $out [join $cell \t] }
    close $out
}

# Fails the stage unless the spares stand as the placement stage left them: every one of the plan's
# count present, none added, resized or moved.
proc check_spares {block regions record report} {
    set bundles [tcl::mathop::+ {*}[lmap {region pattern count} $regions { set count }]]
    set planned [expr {$bundles * [spare_bundle_size]}]
    set source [open $record]
    set placed [lmap line [split [string trim [read $source]] \n] { split $line \t }]
    close $source
    set now [spare_cells $block]

    set missing [llength [lmap cell $placed { if {$cell in $now} continue; set cell }]]
    set changed [llength [lmap cell $now { if {$cell in $placed} continue; set cell }]]
    set logic 0
    foreach cell $now {
        if {![string match sg13g2_tie* [lindex $cell 1]]} { incr logic }
    }
    set out [open $report w]
    puts $out "spares_planned $planned"
    puts $out "spares_found $logic"
    puts $out "spare_cells_placed [llength $placed]"
    puts $out "spare_cells_missing_or_changed $missing"
    puts $out "spare_cells_new_or_changed $changed"
    close $out
    if {$logic != $planned || $missing || $changed} {
        error "spares: $logic of $planned found, $missing placed cells missing or changed, $changed new or changed (see $report)"
    }
    return $logic
}
