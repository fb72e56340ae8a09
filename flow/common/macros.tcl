# MACRO QUERIES
# The one instance of a master pattern whose name matches a pattern. Anything but exactly one is an
# error, so a renamed instance in the RTL stops the floorplan instead of moving a macro.
proc find_macro {block master_pattern name_pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        if {[string match $name_pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master_pattern match $name_pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Snaps a length in um down to a multiple of a step.
proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# SUPPLY PIN LATTICE
# Commonest step in um between neighbouring supply pin straps of a macro, across x in its own frame.
proc supply_pin_pitch {master pin layer} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set centers {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer} { lappend centers [expr {[$box xMin] + [$box xMax]}] }
        }
    }
    set centers [lsort -integer -unique $centers]
    set steps {}
    foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] { dict incr steps [expr {$right - $left}] }
    set step [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]
    expr {$step / 2.0 / $dbu}
}

# Centers, modulo the pitch, of the two commonest positions of a macro's supply pin straps across x
# in the macro's own frame, in um. The kit's SRAMs have one lattice for each half of the array.
proc supply_pin_phases {master pin layer pitch} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            dict incr count [format %.2f [expr {fmod($center, $pitch)}]]
        }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $count]
    list [lindex $ranked 0] [lindex $ranked 2]
}

# CAPTURE REGIONS
# Keeps the registers that capture a macro's read data within a box on the macro's pin side, so that
# the read path, which has only what the macro's clock-to-output leaves, stays short.
proc fence_capture_registers {block macro registers depth name} {
    set dbu  [$block getDbUnitsPerMicron]
    set box  [$macro getBBox]
    set reach [expr {round($depth * $dbu)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]
    set group [odb::dbGroup_create $region $name]
    foreach register $registers { $group addInst $register }
    return [llength $registers]
}

# Registers whose data input the macro's outputs reach within one cycle.
proc macro_read_registers {block macro pattern} {
    set found {}
    foreach pin [get_pins -quiet $pattern] {
        set starts [get_fanin -to $pin -startpoints_only -only_cells -flat]
        if {[get_full_name $macro] in [lmap cell $starts { get_full_name $cell }]} {
            lappend found [$block findInst [get_full_name [$pin instance]]]
        }
    }
    return $found
}

# EDGE DIODES
# Puts a diode cell beside each input pin of the blocks of a master and beside each gate that their
# outputs drive, on the same net. Returns the number placed; detailed placement legalizes them.
proc place_edge_diodes {block master_name diode_name} {
    set diode [[ord::get_db] findMaster $diode_name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                set targets [list $iterm]
            } elseif {[$iterm isOutputSignal]} {
                set targets {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} { lappend targets $load }
                }
            } else {
                continue
            }
            foreach target $targets {
                set box [$target getBBox]
                set name "edge_diode_$count"
                set cell [odb::dbInst_create $block $diode $name]
                $cell setLocation [$box xMin] [$box yMin]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                incr count
            }
        }
    }
    return $count
}

# MACRO EDGE KEEP-OUTS
# The SRAMs' Metal1 reaches their outline in the GDS where their LEF shows none, so a router wire
# beside the edge breaks the Metal1 spacing rule. A Metal1 routing blockage a little wider than the
# outline keeps the router off.
proc block_macro_edges {block master_pattern layer_name margin} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set dbu [$block getDbUnitsPerMicron]
    set extra [expr {round($margin * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
            [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
        incr count
    }
    return $count
}

# WIDE STRAPS
# Widens every stripe of the nets on the layer to the width, about its center line and within the
# die, together with the pin shapes that cover it. The vias below are left as built. Returns the
# number of stripes widened.
proc widen_strap_pins {block layer_name width nets} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set half  [expr {round($width * $dbu / 2)}]
    set count 0
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set widened {}
        set pins_changed 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
                set rect [list [expr {max($center - $half, [$die xMin])}] [$box yMin] \
                               [expr {min($center + $half, [$die xMax])}] [$box yMax]]
                set old  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer {*}$rect STRIPE
                dict set widened $old $rect
                incr count
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set shapes {}
                set changed 0
                foreach pin_box [$bpin getBoxes] {
                    set rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                    if {[$pin_box getTechLayer] eq $layer && [dict exists $widened $rect]} {
                        set rect [dict get $widened $rect]
                        set changed 1
                    }
                    lappend shapes [$pin_box getTechLayer] $rect
                }
                if {!$changed} continue
                incr pins_changed
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
                set pin [odb::dbBPin_create $bterm]
                foreach {shape_layer rect} $shapes { odb::dbBox_create $pin $shape_layer {*}$rect }
                $pin setPlacementStatus $status
            }
        }
        if {[dict size $widened] && !$pins_changed} { error "no pin of $net_name covers its $layer_name straps" }
    }
    return $count
}
