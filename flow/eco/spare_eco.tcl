# METAL-ONLY ECO
# Every cell as a dictionary of {master x y orientation status} by name, and every signal pin's net
# by instance/pin.
proc base_layers {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc pin_nets {block} {
    set pins [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $pins
}

# Applies a netlist edit that rewires spares, takes the wires off every net whose pins changed and
# routes them globally again. The spares and their tie nets are freed of dont_touch for the edit,
# which the database would otherwise refuse, and held again after it. Fails if a cell was added,
# removed, resized or moved. Returns the nets to route, and names those that kept their wires in
# ::spare_kept. With a path, writes the DEF of the edit before the global route, since an
# incremental global route takes the wires of every changed net off the database for the detailed
# router to go on from.
proc apply_spare_edit {block edit {keep_gained 0} {def ""} {trim 0}} {
    if {![file readable $edit]} { error "no edit file $edit" }
    set cells [base_layers $block]
    set pins [pin_nets $block]

    set held {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} continue
        lappend held $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $held} { lappend held $net }
        }
    }
    foreach object $held { $object setDoNotTouch 0 }

    global_route -start_incremental
    uplevel #0 [list source $edit]

    check_base_layers $block $cells

    set nets {}
    set losing {}
    set lost [dict create]
    dict for {pin net} [pin_nets $block] {
        set before [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        if {$before eq $net} continue
        foreach name [list $before $net] {
            if {$name ne "" && $name ni $nets} { lappend nets $name }
        }
        if {$before ne "" && $before ni $losing} { lappend losing $before }
        if {$before ne ""} {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            dict lappend lost $before [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        }
    }
    if {![llength $nets]} { error "the edit in $edit changed no connection" }

    # A net that only gains pins keeps its wires where keep_gained is set, and the router adds the
    # branches to the new pins. Where trim is set, a net that loses pins keeps the wiring that still
    # serves its other pins (trim_wire). Every other net of the edit is routed anew.
    set routed {}
    set ::spare_kept {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $trim && $name in $losing} {
            set taken [trim_wire $net [dict get $lost $name]]
            if {$taken < 0} {
                puts "trim: $name is routed anew, since its wire is not one that the trim reads"
                odb::dbWire_destroy $wire
            } else {
                puts "trim: $name keeps its wiring but $taken items"
            }
        } elseif {$wire ne "NULL" && (!$keep_gained || $name in $losing)} {
            odb::dbWire_destroy $wire
        }
        if {[$net getWire] ne "NULL"} { lappend ::spare_kept $name }
        lappend routed $net
    }
    if {$def ne ""} { write_def $def }
    global_route -end_incremental
    foreach object $held { $object setDoNotTouch 1 }
    return $routed
}

# Holds the layout to the cells that it had before the edit: none added, removed, resized or moved.
proc check_base_layers {block cells} {
    set now [base_layers $block]
    set added [lmap name [dict keys $now] { if {[dict exists $cells $name]} continue; set name }]
    set removed [lmap name [dict keys $cells] { if {[dict exists $now $name]} continue; set name }]
    set changed [lmap name [dict keys $now] {
        if {![dict exists $cells $name] || [dict get $cells $name] eq [dict get $now $name]} continue
        set name
    }]
    if {[llength $added] || [llength $removed] || [llength $changed]} {
        error "the base layers changed: [llength $added] cells added ([lindex $added 0]),\
               [llength $removed] removed ([lindex $removed 0]), [llength $changed] resized or moved ([lindex $changed 0])"
    }
    return [dict size $now]
}

# HELD LAYERS
# Covers the free space of the given layers, in a box around every pin of the edit's nets, with
# obstructions that keep a clearance (um) to every shape already there, so that the detailed router
# leaves those masks as they are; the layer range of the global route keeps the guides below them.
# The shapes come from the DEF that apply_spare_edit wrote, with the wires that the edit kept and
# without those it took off. Returns the obstructions, which release_layers takes off again before
# the layout is saved. The guides of the nets in ::spare_kept are widened over their wiring, so that
# the router keeps it whole.
proc hold_layers {block build name nets def layers margin_um} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin_um * $dbu)}]
    set xl {}; set yl {}; set xh {}; set yh {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xl [$box xMin]; lappend yl [$box yMin]; lappend xh [$box xMax]; lappend yh [$box yMax]
        }
    }
    if {![llength $xl]} { error "hold_layers: the edit's nets have no pins" }
    set die [$block getDieArea]
    set box [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xl] - $margin)}] \
                  [expr {max([$die yMin], [tcl::mathfunc::min {*}$yl] - $margin)}] \
                  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xh] + $margin)}] \
                  [expr {min([$die yMax], [tcl::mathfunc::max {*}$yh] + $margin)}]]

    set lefs {}
    set tech [ord::get_db_tech]
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    lappend lefs $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef
    foreach sram $::srams {
        lappend lefs [expr {[file exists $platform/$sram.lef] ? "$platform/$sram.lef" : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef"}]
    }
    set command [list $::env(KLAYOUT_PY) scripts/eco_hold.py --def $def --box {*}$box --out $build/${name}_held.txt]
    foreach lef $lefs { lappend command --lef $lef }
    foreach {layer clearance} $layers { lappend command --layer $layer:$clearance }
    set kept $::spare_kept
    if {[llength $kept]} {
        write_guides $build/${name}_guides.txt
        lappend command --guides $build/${name}_guides.txt --guides-out $build/${name}_guides_kept.txt
        foreach net $kept { lappend command --keep [string map {\\ {}} $net] }
    }
    puts [exec {*}$command 2>@1]
    if {[llength $kept]} {
        # The kept wiring reaches the held layers, so the guides are read on the route stage's layers.
        set_routing_layers -signal $::route_layers -clock $::route_layers
        read_guides $build/${name}_guides_kept.txt
        file delete $build/${name}_guides.txt $build/${name}_guides_kept.txt
    }

    set obstructions {}
    set source [open $build/${name}_held.txt]
    foreach line [split [read $source] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} { error "hold_layers: no layer $layer" }
        lappend obstructions [odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2]
    }
    close $source
    puts "held layers [join [dict keys $layers] {, }] in ([expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}])\
          ([expr {[lindex $box 2] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}]) um by [llength $obstructions] obstructions"
    return $obstructions
}

proc release_layers {block obstructions before} {
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    set left [llength [$block getObstructions]]
    if {$left != $before} { error "release_layers: $left obstructions left, $before before the hold" }
}

# WIRE TRIM
# A net that loses pins keeps the wiring that still serves its other pins: the items that touch a
# pin it lost go, then every dangling item that touches none of its pins, until none is left. The
# detailed router goes on from what is left. The wire is read item by item (a segment, a via or a
# patch, as the router writes them); a wire with a junction, a short, an extended point, a block
# via or a non-default rule is not trimmed, and returns 0, so that the caller routes it anew.
proc wire_items {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set layer ""
    set point {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 { set layer [$decoder getLayer]; set point {}
                if {[$decoder getWireType] ne "ROUTED"} { return {} } }
            4 { set next [$decoder getPoint]
                if {[llength $point]} { lappend items [list segment $layer $point $next] }
                set point $next }
            7 { set via [$decoder getTechVia]
                lappend items [list via $layer $point $via]
                set layer [$decoder getLayer] }
            8 { lappend items [list rect $layer $point [$decoder getRect]] }
            9 - 10 { }
            12 { break }
            default { return {} }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $items
}

# Each shape of an item as {layer xl yl xh yh}; a segment reaches half its width past its ends.
proc item_shapes {item} {
    lassign $item kind layer point detail
    lassign $point x y
    switch -- $kind {
        segment {
            set half [expr {[$layer getWidth] / 2}]
            lassign $detail x2 y2
            return [list [list [$layer getName] [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
                                                [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]]
        }
        via {
            return [lmap box [$detail getBoxes] {
                list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }]
        }
        rect {
            lassign $detail dxl dyl dxh dyh
            return [list [list [$layer getName] [expr {$x + $dxl}] [expr {$y + $dyl}] [expr {$x + $dxh}] [expr {$y + $dyh}]]]
        }
    }
}

proc shapes_touch {a b} {
    foreach sa $a {
        lassign $sa la axl ayl axh ayh
        foreach sb $b {
            lassign $sb lb bxl byl bxh byh
            if {$la eq $lb && $axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh} { return 1 }
        }
    }
    return 0
}

proc iterm_shapes {iterm} {
    lmap geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Trims the wire of net to the pins it still has, given the pins (iterms) that it lost. Returns the
# number of items taken off, or -1 where the wire is not one that this reads.
proc trim_wire {net lost} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getNonDefaultRule] ne "NULL"} { return -1 }
    set items [wire_items $wire]
    if {![llength $items]} { return -1 }
    set shapes [lmap item $items { item_shapes $item }]
    set pins [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue; iterm_shapes $iterm }]
    set gone [lmap iterm $lost { iterm_shapes $iterm }]
    set count [llength $items]

    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        set touches_lost 0
        foreach pin $gone { if {[shapes_touch [lindex $shapes $i] $pin]} { set touches_lost 1; break } }
        if {!$touches_lost} { lappend kept $i }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach i $kept {
            set at_pin 0
            foreach pin $pins { if {[shapes_touch [lindex $shapes $i] $pin]} { set at_pin 1; break } }
            if {$at_pin} continue
            set degree 0
            foreach j $kept {
                if {$j != $i && [shapes_touch [lindex $shapes $i] [lindex $shapes $j]]} { incr degree; if {$degree > 1} break }
            }
            if {$degree <= 1} {
                set kept [lsearch -all -inline -not -exact $kept $i]
                set changed 1
                break
            }
        }
    }

    odb::dbWire_destroy $wire
    if {![llength $kept]} { return $count }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach i $kept {
        lassign [lindex $items $i] kind layer point detail
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}$point
        switch -- $kind {
            segment { $encoder addPoint {*}$detail }
            via     { $encoder addTechVia $detail }
            rect    { $encoder addRect {*}$detail }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    return [expr {$count - [llength $kept]}]
}
