source scripts/grid_common.tcl

set build   $::env(BUILD_DIR)
set out_dir $build/cepheus_me/grid
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Budgets of the static drop at 1.25 times peak, as shares of the supply.
set rail_limit   0.02
set top_share    0.0125
set engine_share 0.0075

foreach file [list $build/me_engine/final.odb $build/me_engine/final_typ.spef $::env(SAIF) $out_dir/top.rpt] {
    if {![file exists $file] || [file size $file] == 0} { grid_fail "$file is missing or empty" }
}

# ROUTED ENGINE
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $build/me_engine/final.odb
set ::clock_tree_built 1
read_sdc constraints/me_engine/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/me_engine/final_typ.spef
set limits [read_dc_limits $lef]

# EACH COPY
# Every copy takes its own activity from the workload run and its sources where the top's straps
# land on it.
set engine_figures {}
foreach engine $engines {
    read_saif -scope cepheus_me_tb/dut/$engine $::env(SAIF)
    report_activity_annotation > $out_dir/${engine}_annotation.rpt
    set source [open $out_dir/${engine}_annotation.rpt]
    set text [read $source]
    close $source
    if {![regexp {unannotated\s+(\d+)} $text -> unannotated]} { grid_fail "the activity annotation report could not be read" }
    if {$unannotated > 0} { grid_fail "$unannotated pins of $engine have no activity from the gate run" }

    foreach net {VDD VSS} {
        set sources {}
        set source [open $out_dir/${engine}_$net.landing]
        foreach line [split [read $source] \n] {
            if {[llength $line] == 2} { lappend sources [list {*}$line 4.0] }
        }
        close $source
        if {![llength $sources]} { grid_fail "no landing point for $net of $engine" }

        set prefix $out_dir/${engine}_$net
        solve_rail $net $sources $prefix
        set drops [read_drops $net $prefix.voltage.csv]
        set worst 0.0
        set worst_name ""
        dict for {name drop} $drops {
            if {$drop > $worst} { set worst $drop; set worst_name $name }
        }
        dict set engine_figures $engine $net [list [expr {$load_scale * $worst}] $worst_name [llength $sources]]
        dict for {layer values} [layer_densities $net [read_pieces $prefix.em.csv] $limits] {
            lassign $values density width place current unknown limit
            dict set engine_layers "$net engine:$layer" $engine \
                [list [expr {$load_scale * $density}] $width $place [expr {$load_scale * $current}] $unknown $limit]
        }
    }
}

# TOP FIGURES
set source [open $out_dir/top.rpt]
set top_lines [split [read $source] \n]
close $source
set top_drop {}
set taps {}
set layers {}
foreach line $top_lines {
    switch -- [lindex $line 0] {
        power { set peak [lindex $line 1] }
        drop  { dict set top_drop [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        tap   { lappend taps [lrange $line 1 end] }
        layer { lappend layers [lrange $line 1 end] }
    }
}
if {![info exists peak] || [llength $taps] == 0 || [llength $layers] == 0} { grid_fail "$out_dir/top.rpt is incomplete" }

# VERDICT
set faults {}
set out [open $out_dir/summary.rpt w]
puts $out "GRID cepheus_me at 1.25 times the workload's peak of [format %.1f [expr {1e3 * $peak}]] mW (typical corner)"
puts $out "\nstatic drop in % of [format %.2f $supply] V"
puts $out [format "%-4s %-10s %8s %8s %8s" rail load top engine sum]
foreach net {VDD VSS} {
    set cells [expr {100 * [dict get $top_drop $net top_cells] / $supply}]
    puts $out [format "%-4s %-10s %8.3f %8s %8.3f" $net "top cells" $cells - $cells]
    if {$cells > 100 * $rail_limit} { lappend faults "$net: top cells drop [format %.3f $cells]%" }
    foreach engine $engines {
        set top [expr {100 * [dict get $top_drop $net $engine] / $supply}]
        set own [expr {100 * [lindex [dict get $engine_figures $engine $net] 0] / $supply}]
        set sum [expr {$top + $own}]
        puts $out [format "%-4s %-10s %8.3f %8.3f %8.3f" $net $engine $top $own $sum]
        if {$top > 100 * $top_share} { lappend faults "$net: top's drop to $engine [format %.3f $top]% over [expr {100 * $top_share}]%" }
        if {$own > 100 * $engine_share} { lappend faults "$net: $engine's own drop [format %.3f $own]% over [expr {100 * $engine_share}]%" }
        if {$sum > 100 * $rail_limit} { lappend faults "$net: drop at $engine [format %.3f $sum]% over [expr {100 * $rail_limit}]%" }
    }
}

puts $out "\ntap currents (mA) and densities (mA/um), against [expr {100 * $density_share}]% of TopMetal2's limit"
set tm2_limit [dict get $limits TopMetal2]
puts $out [format "%-4s %-16s %8s %8s %7s %9s" rail tap current share density "of limit"]
foreach net {VDD VSS} {
    set total 0.0
    foreach tap $taps { if {[lindex $tap 0] eq $net} { set total [expr {$total + [lindex $tap 2]}] } }
    foreach tap $taps {
        lassign $tap rail place current width density
        if {$rail ne $net} continue
        set share [expr {100 * $density / $tm2_limit}]
        puts $out [format "%-4s %-16s %8.2f %7.1f%% %7.3f %8.1f%%" $rail $place [expr {1e3 * $current}] \
                       [expr {100 * $current / $total}] $density $share]
        if {$density > $density_share * $tm2_limit} { lappend faults "$net: tap at $place at [format %.1f $share]% of the DC limit" }
    }
}

puts $out "\nhighest current density per layer (mA/um), against [expr {100 * $density_share}]% of the LEF limit"
puts $out [format "%-4s %-18s %-10s %9s %7s %6s %9s  %s" rail layer where density width limit "of limit" "at"]
foreach layer $layers {
    lassign $layer net name density width place current unknown limit
    lappend rows [list $net $name top $density $width $limit $place $unknown]
}
dict for {key copies} $engine_layers {
    lassign $key net name
    dict for {engine values} $copies {
        lassign $values density width place current unknown limit
        lappend rows [list $net $name $engine $density $width $limit $place $unknown]
    }
}
foreach row $rows {
    lassign $row net name where density width limit place unknown
    set share [expr {100 * $density / $limit}]
    puts $out [format "%-4s %-18s %-10s %9.4f %7s %6s %8.1f%%  %s%s" $net $name $where $density $width $limit $share $place \
                   [expr {$unknown ? ", $unknown pieces on macro pins skipped" : ""}]]
    if {$density > $density_share * $limit} { lappend faults "$net: $name in $where at [format %.1f $share]% of the DC limit" }
}

puts $out "\n[llength $faults] faults"
foreach message $faults { puts $out "  $message" }
puts $out [expr {[llength $faults] ? "GRID FAIL" : "GRID PASS"}]
close $out

# ENGINE FIGURES
# One line a figure for the report, which takes the verdict from here. The session ends with 0
# once the figures are written, whatever the verdict, so that the report is still drawn.
set out [open $out_dir/engine.rpt w]
dict for {engine rails} $engine_figures {
    dict for {net values} $rails {
        lassign $values drop name landings
        puts $out [format "drop %s %s %.6e %s %d" $net $engine $drop $name $landings]
    }
}
foreach row $rows {
    lassign $row net name where density width limit place unknown
    puts $out [format "layer %s %s %s %.4f %s %s %s %d" $net $name $where $density $width $limit $place $unknown]
}
foreach message $faults { puts $out "fault $message" }
puts $out "verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
