source scripts/grid_common.tcl

set build   $::env(BUILD_DIR)
set out_dir $build/cepheus_me/grid
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
file mkdir $out_dir
file delete -force $out_dir/top.rpt $out_dir/engine.rpt $out_dir/summary.rpt

foreach file [list $build/cepheus_me/final.odb $build/cepheus_me/final_typ.spef \
                  $build/me_engine/abstract/me_engine_typ.lib $::env(SAIF) $::env(POWER)] {
    if {![file exists $file] || [file size $file] == 0} { grid_fail "$file is missing or empty" }
}

# ROUTED TOP
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $build/me_engine/abstract/me_engine_typ.lib
read_db $build/cepheus_me/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/cepheus_me/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/cepheus_me/final_typ.spef

# LOADS
# The top's own cells take the workload's activity. Each engine is one load of its power in the
# flat power run, SRAMs included, since its abstract has no power.
read_saif -scope cepheus_me_tb/dut $::env(SAIF)
report_activity_annotation > $out_dir/top_annotation.rpt
set source [open $out_dir/top_annotation.rpt]
set text [read $source]
close $source
if {![regexp {unannotated\s+(\d+)} $text -> unannotated]} { grid_fail "the activity annotation report could not be read" }
if {$unannotated > 0} { grid_fail "$unannotated pins of the top have no activity from the gate run" }

set power [read_power_report $::env(POWER)]
foreach engine $engines {
    foreach key [list ${engine}_cells ${engine}_sram] {
        if {![dict exists $power $key]} { grid_fail "$::env(POWER) has no $key figure" }
    }
    set engine_power($engine) [expr {[dict get $power ${engine}_cells] + [dict get $power ${engine}_sram]}]
    set_pdnsim_inst_power -inst $engine -power $engine_power($engine)
}

# FIGURES FILE
# Outlines of the die and of each engine, in um, go first, for the drop maps.
set figures [open $out_dir/top.rpt w]
puts $figures "power [format %.6e [dict get $power total]]"
puts $figures "scale $load_scale"
proc outline {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]]
}
puts $figures "die [outline [$block getDieArea]]"
foreach engine $engines {
    puts $figures "engine $engine [outline [[$block findInst $engine] getBBox]]"
}

# SUPPLY TAPS
# The taps are the rails' TopMetal2 pins at the die edge, each a source of its own width.
# SKIP_TAP=N leaves out the Nth tap of each rail, counted from 0 in the order of the pins.
set limits [read_dc_limits $lef]
foreach net {VDD VSS} {
    set sources {}
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { grid_fail "the top has no $net pin" }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                                  [expr {[$box getDX] / double($dbu)}]]
        }
    }
    if {[llength $sources] != 5} { grid_fail "$net has [llength $sources] TopMetal2 taps, not 5" }
    if {[info exists ::env(SKIP_TAP)]} {
        lassign [lindex $sources $::env(SKIP_TAP)] sx sy
        puts $figures [format "tap_left_out %s %.1f,%.1f" $net $sx $sy]
        set sources [lreplace $sources $::env(SKIP_TAP) $::env(SKIP_TAP)]
        puts "$net: tap $::env(SKIP_TAP) left out"
    }

    set prefix $out_dir/top_$net
    solve_rail $net $sources $prefix
    set drops [read_drops $net $prefix.voltage.csv]
    set pieces [read_pieces $prefix.em.csv]

    # Worst drop over the top's own cells, and at each engine.
    set worst_cell 0.0
    set worst_name ""
    dict for {name drop} $drops {
        if {$name in $engines} continue
        if {$drop > $worst_cell} { set worst_cell $drop; set worst_name $name }
    }
    puts $figures "drop $net top_cells [format %.6e [expr {$load_scale * $worst_cell}]] $worst_name"
    foreach engine $engines {
        if {![dict exists $drops $engine]} { grid_fail "$net: no voltage at $engine" }
        puts $figures "drop $net $engine [format %.6e [expr {$load_scale * [dict get $drops $engine]}]]"
    }

    # Current of each tap, from the pieces that leave its source square.
    set total 0.0
    foreach source $sources {
        lassign $source sx sy size
        set half [expr {$size / 2.0 + 0.01}]
        set current 0.0
        foreach piece $pieces {
            lassign $piece layer0 x0 y0 layer1 x1 y1 amps
            set inside0 [expr {abs($x0 - $sx) <= $half && abs($y0 - $sy) <= $half}]
            set inside1 [expr {abs($x1 - $sx) <= $half && abs($y1 - $sy) <= $half}]
            if {$inside0 != $inside1} { set current [expr {$current + $amps}] }
        }
        set total [expr {$total + $current}]
        set density [expr {1e3 * $current / $size}]
        puts $figures [format "tap %s %.1f,%.1f %.6e %.3f %.3f" $net $sx $sy \
                           [expr {$load_scale * $current}] $size [expr {$load_scale * $density}]]
    }
    set expected [expr {[dict get $power total] / $supply}]
    if {abs($total - $expected) > 0.02 * $expected} {
        grid_fail "$net: the taps carry [format %.4f $total] A against [format %.4f $expected] A of load"
    }

    dict for {layer values} [layer_densities $net $pieces $limits] {
        lassign $values density width place current unknown limit
        puts $figures [format "layer %s %s %.4f %s %s %.4f %d %s" $net top:$layer \
                           [expr {$load_scale * $density}] $width $place [expr {$load_scale * $current}] $unknown $limit]
    }

    # Landing points of the top's TopMetal2 straps on each engine's TopMetal1 pins, in the engine's
    # own coordinates, for the engine's analysis.
    foreach engine $engines {
        set instance [$block findInst $engine]
        if {[$instance getOrient] ne "R0"} { grid_fail "$engine stands in [$instance getOrient], and only R0 is mapped" }
        lassign [$instance getLocation] origin_x origin_y
        set box [$instance getBBox]
        set out [open $out_dir/${engine}_$net.landing w]
        set count 0
        foreach piece $pieces {
            lassign $piece layer0 x0 y0 layer1 x1 y1 amps
            if {$layer0 ne "TopMetal1" || $layer1 ne "TopMetal2"} continue
            set px [expr {round($x0 * $dbu)}]
            set py [expr {round($y0 * $dbu)}]
            if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
            puts $out [format "%.3f %.3f" [expr {($px - $origin_x) / double($dbu)}] [expr {($py - $origin_y) / double($dbu)}]]
            incr count
        }
        close $out
        if {$count == 0} { grid_fail "$net: no TopMetal2 strap lands on $engine" }
    }
}
close $figures
puts "grid of the top written to $out_dir/top.rpt"
