foreach script [glob flow/common/*.tcl] { source $script }

set build    $::env(BUILD_DIR)
set activity $::env(ACTIVITY)
set saif     $::env(SAIF)
set out_dir  $build/cepheus_me/power
set engines  {u_engine0 u_engine1 u_engine2 u_engine3}
file mkdir $out_dir

proc stop {message} {
    puts "POWER FAIL $::activity: $message"
    exit 1
}

foreach file [list $build/cepheus_me/final.v $build/cepheus_me/final_typ.spef $build/me_engine/final.v \
                  $build/me_engine/final_typ.spef $saif] {
    if {![file exists $file] || [file size $file] == 0} { stop "$file is missing or empty" }
}

# DESIGN
# Power is taken at the typical corner, 1.2 V and 25 C.
read_kit typ {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_verilog $build/me_engine/final.v
read_verilog $build/cepheus_me/final.v
link_design -hier cepheus_me
read_spef $build/cepheus_me/final_typ.spef
foreach engine $engines {
    read_spef -path $engine $build/me_engine/final_typ.spef
}
set ::clock_tree_built 1
read_sdc constraints/cepheus_me/func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY
# Every cell pin of both netlists must take its activity from the gate run. A pin left out would
# get the default activity.
read_saif -scope cepheus_me_tb/dut $saif
report_activity_annotation -report_unannotated > $out_dir/${activity}_annotation.rpt
set source [open $out_dir/${activity}_annotation.rpt]
set text [read $source]
close $source
if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    stop "the activity annotation report could not be read"
}
if {$unannotated > 0} { stop "$unannotated pins have no activity from the gate run" }

# POWER BY LEVEL
report_power > $out_dir/${activity}_groups.rpt
report_power -instances [get_cells -hierarchical *] -digits 6 > $out_dir/${activity}_instances.rpt

set srams {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] {
    dict set srams [get_full_name $sram] 1
}

set source [open $out_dir/${activity}_instances.rpt]
set seen {}
set sums {}
set cells 0
foreach line [split [read $source] \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
    lassign $line internal switching leakage total name
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    incr cells
    set level [expr {[regexp {^(u_engine\d)/} $name -> engine] ? $engine : "top"}]
    set key "$level [expr {[dict exists $srams $name] ? "sram" : "cells"}]"
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $total}]
}
close $source
if {$cells == 0} { stop "the instance power report could not be read" }

set source [open $out_dir/${activity}_groups.rpt]
set text [read $source]
close $source
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} { stop "the power report has no total" }
set summed [tcl::mathop::+ {*}[dict values $sums]]
if {abs($summed - $total) > 0.01 * $total} {
    stop "the instances sum to [format %.4e $summed] W against a total of $total W"
}

# REPORT
# One line a figure, in watts, for the idle and grid checks.
set out [open $out_dir/$activity.rpt w]
puts $out "activity $activity"
puts $out "saif $saif"
puts $out "annotated_pins $annotated"
puts $out "instances $cells"
foreach key [lsort [dict keys $sums]] {
    puts $out "power [join $key _] [format %.6e [dict get $sums $key]]"
}
set standard 0.0
dict for {key value} $sums {
    if {[lindex $key 1] eq "cells"} { set standard [expr {$standard + $value}] }
}
puts $out "power standard_cells [format %.6e $standard]"
puts $out "power total [format %.6e $summed]"
close $out

set source [open $out_dir/$activity.rpt]
puts [read $source]
close $source
