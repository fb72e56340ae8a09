source flow/$::env(LEVEL)/setup.tcl

read_db $build/spare_eco.odb
set ::clock_tree_built 1
read_modes $design $layout_modes
propagate_clocks

# PARASITICS
write_corner_parasitics $build
read_scene_parasitics $build/final

# REPORTS
report_stage_timing $build final $timing_groups
report_clock_skew > $build/final_skew.rpt
report_design_area
report_flow_checks $build spare_eco

# SPARE CELLS
# The spares keep the places that the placement stage recorded. Those that the edit took drive a
# load now, and are listed for the flow check.
set block [ord::get_db_block]
puts "spare cells: [check_spares $block $spare_regions $build/spares.tsv $build/final_spares.rpt]"
set out [open $build/final_spares_used.txt w]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} break
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            puts $out [$inst getName]
        }
    }
}
close $out

# HAND-OFF
save_stage $build final
write_verilog $build/final.v
write_sdc $build/final.sdc
