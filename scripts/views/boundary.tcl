foreach script [glob flow/common/*.tcl] { source $script }

set corner  $::env(CORNER)
set mode    $::env(MODE)
set views   $::env(VIEWS)/cepheus_me
set out_dir $::env(CHECK_DIR)
set faults  {}
file mkdir $out_dir

proc fault {message} {
    lappend ::faults $message
    puts "VIEWS FAULT: $message"
}

set library $views/cepheus_me_${mode}_$corner.lib
set sdc     $views/cepheus_me_${mode}_$corner.sdc
set inputs [list $library $views/cepheus_me.lef $views/cepheus_me.v $sdc]
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        puts "VIEWS FAULT: $file is missing or empty"
        exit 1
    }
}

# WRAPPER
# One instance of the block, each port wired straight to a port of the same name, so that the
# mode's SDC applies unchanged at the block's pins. The ports come from the netlist view.
set source [open $views/cepheus_me.v]
set declarations {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_|me_engine)} $line]} {
        break
    }
}
close $source
if {![llength $declarations]} {
    puts "VIEWS FAULT: no port declaration found in $views/cepheus_me.v"
    exit 1
}
set names [lmap item $declarations { lindex $item 2 }]
set wrapper $out_dir/cepheus_me_wrapper.v
set target [open $wrapper w]
puts $target "module cepheus_me_wrapper ([join $names {, }]);"
foreach item $declarations {
    lassign $item direction range name
    puts $target "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $target "  cepheus_me u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $target "endmodule"
close $target

# MODEL
read_kit $corner {RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $views/cepheus_me.lef
read_liberty $library
read_verilog $wrapper
link_design cepheus_me_wrapper

set block [get_cells u_block]
set model [get_lib_cells -quiet -of_objects $block]
if {[llength $model] != 1 || [get_name $model] ne "cepheus_me"} {
    fault "u_block is not linked to the timing view's cell cepheus_me"
}
if {[get_name [get_property $model library]] ne "cepheus_me_${mode}_$corner"} {
    fault "u_block is linked to [get_name [get_property $model library]], not to the $mode view"
}
set pins [llength [get_pins u_block/*]]
set bits 0
foreach item $declarations {
    lassign $item direction range name
    incr bits [expr {[regexp {\[(\d+):(\d+)\]} $range -> high low] ? abs($high - $low) + 1 : 1}]
}
if {$pins != $bits} { fault "the model has $pins pins and the netlist $bits port bits" }

# TIMING
# The view carries the block's clock insertion as clock tree paths at its clock pins, which count only
# on a propagated clock. The hand-off budgets already hold the clock's arrival inside the block.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set row {}
foreach {side delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        fault "no $side check at the block's pins was timed"
        lappend row -
        continue
    }
    lappend row [format %.3f $wns]
    if {$wns < 0} { fault "worst $side slack at the block's pins [format %.3f $wns] ns" }
}
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/boundary.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/boundary.rpt

# SUMMARY
set out [open $out_dir/summary.rpt w]
puts $out "cepheus_me $mode timing view at $corner, linked in a wrapper under the $mode hand-off SDC"
puts $out "model pins $pins, netlist port bits $bits"
puts $out [format "%-8s %9s %9s" mode setup hold]
puts $out [format "%-8s %9s %9s" $mode {*}$row]
foreach message $faults { puts $out "fault: $message" }
puts $out [expr {[llength $faults] ? "VIEWS BOUNDARY FAIL" : "VIEWS BOUNDARY PASS"}]
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
exit [expr {[llength $faults] ? 1 : 0}]
