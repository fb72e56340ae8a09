# SCAN FLOPS
# Every flop of the kit has a reset pin and a scan twin with the same data, clock and reset pins.
# The twin's name, or nothing for a cell that is no plain flop.
proc scan_twin {master_name} {
    set twins {
        sg13g2_dfrbp_1  sg13g2_sdfrbp_1
        sg13g2_dfrbp_2  sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    }
    expr {[dict exists $twins $master_name] ? [dict get $twins $master_name] : ""}
}

# Cell area in um2 after the swap, for sizing the core before the flops are swapped.
proc scan_cell_area {block} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Replaces every flop by its scan twin under the same name. The twin has two pins more, so the flop
# is rebuilt rather than swapped. The chain input is tied to the flop's own output, which loads Q as
# the chain will, and the enable to scan_en, until the chains are stitched by location.
proc swap_scan_flops {block scan_enable {exclude {}}} {
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
        if {[matches_any [$inst getName] $exclude]} continue
        lappend flops $inst
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable_net
        [$scan findITerm SCD] connect [dict get $pins Q]
    }
    return [llength $flops]
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the leaf gates that it infers low. Joining them to scan_en
# lets the shift clock through every gate.
# A gate whose registers are all excluded from scan, such as the TAP's, keeps its test enable low.
proc join_gate_test_enables {block gate_master scan_enable {exclude {}}} {
    set enable_net [$block findNet $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $gate_master} continue
        set excluded 1
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal] && ![matches_any [[$load getInst] getName] $exclude]} { set excluded 0 }
        }
        if {[llength $exclude] && $excluded} continue
        set test [$inst findITerm SCE]
        if {[$test getNet] eq $enable_net} continue
        $test disconnect
        $test connect $enable_net
        incr count
    }
    return $count
}

# Every remaining plain flop outside the excluded patterns would break a chain.
proc count_plain_flops {block {exclude {}}} {
    set count 0
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
        if {[matches_any [$inst getName] $exclude]} continue
        incr count
    }
    return $count
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# CHAIN STITCHING
# Scan flops outside the excluded patterns, as {instance x y}, at the center of each cell.
proc chain_flops {block exclude} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_sdfrbp* $master]} continue
        if {[matches_any [$inst getName] $exclude]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# Orders one strip of flops so that the chain climbs the strip's west half and comes back down its
# east half, both ends near the south edge where the scan pins are. Each half goes row band by row
# band, alternating direction, so that neighbours in the chain are neighbours on the die.
proc order_strip {flops band} {
    set xs [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        set row [expr {[lindex $flop 2] / $band}]
        if {[lindex $flop 1] < $middle} {
            set key [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
            lappend west [list $row $key [lindex $flop 0]]
        } else {
            set key [expr {$row % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]
            lappend east [list $row $key [lindex $flop 0]]
        }
    }
    set west [lsort -integer -index 1 $west]
    set west [lsort -integer -index 0 $west]
    set east [lsort -integer -index 1 $east]
    set east [lsort -integer -decreasing -index 0 $east]
    return [concat [lmap item $west { lindex $item 2 }] [lmap item $east { lindex $item 2 }]]
}

# The net that a port's logic sees: the port's own net, or the far side of the buffer that
# buffer_ports put on it.
# An input that had no load when the ports were buffered gets its buffer here, beside the pin, kept
# from the repair steps, which take away buffers that they find no use for.
proc port_logic_net {block port_name} {
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        if {[$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
        return [[[$iterm getInst] findITerm A] getNet]
    }
    if {[$port getIoType] ne "INPUT"} {
        return $net
    }
    set name [string map {[ _ ] {}} $port_name]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setDoNotTouch 1
    return $buffered
}

# Splits the flops into one strip for each chain, west to east with equal counts, and stitches each
# strip from its scan_in to its scan_out port. The RTL ties the scan outputs low, so the tie is taken
# off and the last flop drives the port. No chain ends on a synchronizer's first stage, because the
# crossing check would read the port as its load. Returns the chain lengths.
proc stitch_scan_chains {block in_ports out_ports exclude {sync_first *stage1*}} {
    set dbu [$block getDbUnitsPerMicron]
    set flops [lsort -integer -index 1 [chain_flops $block $exclude]]
    set count [llength $flops]
    set chains [llength $in_ports]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set order [order_strip [lrange $flops $first $last] [expr {20 * $dbu}]]

        # the chain must not end on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $sync_first [[lindex $order $end] getName]]} { incr end -1 }
        if {$end != [llength $order] - 1} {
            set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
        }

        set previous [port_logic_net $block [lindex $in_ports $chain]]
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # the port's buffer, or the port itself, leaves the tie that held it low
        set port [$block findBTerm [lindex $out_ports $chain]]
        set port_net [$port getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set tied [$input getNet]
            $input disconnect
            $input connect $previous
        } else {
            set tied $port_net
            $port connect $previous
        }
        remove_unloaded_tie $tied
        lappend lengths [llength $order]
    }
    return $lengths
}

# Takes away a tie cell whose net has no load left, with its net.
proc remove_unloaded_tie {net} {
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 0} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} return
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
}
