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
proc swap_scan_flops {block scan_enable} {
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] ne ""} { lappend flops $inst }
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
proc join_gate_test_enables {block gate_master scan_enable} {
    set enable_net [$block findNet $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $gate_master} continue
        set test [$inst findITerm SCE]
        if {[$test getNet] eq $enable_net} continue
        $test disconnect
        $test connect $enable_net
        incr count
    }
    return $count
}

# Every remaining plain flop would break a chain.
proc count_plain_flops {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] ne ""} { incr count }
    }
    return $count
}
