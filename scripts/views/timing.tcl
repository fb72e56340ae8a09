foreach script [glob flow/common/*.tcl] { source $script }

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set views   $::env(VIEWS)
set out_dir $::env(CHECK_DIR)
set modes   {func shift capture mbist}
set faults  {}
file mkdir $out_dir

proc fault {message} {
    lappend ::faults $message
    puts "VIEWS FAULT: $message"
}

# INPUTS
set netlist $views/$level/$level.v
set spef    $views/$level/${level}_$corner.spef
set inputs  [list $netlist $spef]
foreach mode $modes { lappend inputs $views/$level/${level}_${mode}_$corner.sdc }
if {$level eq "cepheus_me"} {
    set srams  {RM_IHPSG13_1P_256x32_c2_bm_bist}
    set engine_lef $views/me_engine/me_engine.lef
    lappend inputs $engine_lef
    foreach mode $modes { lappend inputs $views/me_engine/me_engine_${mode}_$corner.lib }
} else {
    set srams {RM_IHPSG13_1P_256x64_c2_bm_bist}
}
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        puts "VIEWS FAULT: $file is missing or empty"
        exit 1
    }
}

# NETLIST
read_kit $corner $srams
# The engine is linked to its abstract, and each mode's scene times it with that mode's view.
set kit_libraries [dict get $::scene_libraries $corner]
if {$level eq "cepheus_me"} {
    read_lef $engine_lef
    foreach mode $modes { read_liberty $views/me_engine/me_engine_${mode}_$corner.lib }
}
read_verilog $netlist
link_design $level

set cells [get_cells *]
set unlinked [lmap cell $cells { expr {[llength [get_lib_cells -quiet -of_objects $cell]] ? [continue] : [get_name $cell]} }]
if {[llength $unlinked]} {
    fault "[llength $unlinked] instances have no library cell, such as [lrange $unlinked 0 4]"
}
puts "instances [llength $cells]"
if {$level eq "cepheus_me"} {
    set engines [get_cells -quiet -filter "ref_name == me_engine" *]
    if {[llength $engines] != 4} { fault "[llength $engines] engine instances linked to the engine's view, not 4" }
}

# SCENES
# Scenes come before the parasitics, which reach only the scenes that exist when they are read.
foreach mode $modes {
    set libraries $kit_libraries
    if {$level eq "cepheus_me"} { lappend libraries me_engine_${mode}_$corner }
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
}

# PARASITICS
read_spef $spef
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set source [open $out_dir/annotation.rpt]
set annotation [read $source]
close $source
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} {
    fault "the parasitic annotation report could not be read"
} else {
    # A driver without a load has no wire to extract.
    set loaded 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
            incr loaded
        }
    }
    puts "unannotated drivers [expr {[lindex $counts 1] + [lindex $counts 3]}], with loads $loaded"
    if {$loaded > 0} { fault "$loaded loaded drivers have no parasitics" }
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $views/$level/${level}_${mode}_$corner.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# SLACK
set rows {}
foreach mode $modes {
    set row [list $mode]
    foreach {side delay} {setup max hold min} {
        set wns [worst_slack -$delay -scene $mode]
        if {![string is double -strict $wns] || abs($wns) > 1e6} {
            fault "$mode: no $side path was timed"
            lappend row -
            continue
        }
        lappend row [format %.3f $wns]
        if {$wns < 0} { fault "$mode: worst $side slack [format %.3f $wns] ns" }
    }
    lappend rows $row
    set file $out_dir/$mode.rpt
    report_checks -scenes $mode -path_delay max -format full_clock_expanded -digits 3 > $file
    report_checks -scenes $mode -path_delay min -format full_clock_expanded -digits 3 >> $file
}

# SUMMARY
set out [open $out_dir/summary.rpt w]
puts $out "$level at $corner: netlist, SPEF and SDC views[expr {$level eq "cepheus_me" ? ", engine Liberty of each mode" : ""}]"
puts $out [format "%-8s %9s %9s" mode setup hold]
foreach row $rows { puts $out [format "%-8s %9s %9s" {*}$row] }
foreach message $faults { puts $out "fault: $message" }
puts $out [expr {[llength $faults] ? "VIEWS TIMING FAIL" : "VIEWS TIMING PASS"}]
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
exit [expr {[llength $faults] ? 1 : 0}]
