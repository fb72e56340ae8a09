set ::env(CORNER) slow
source flow/me_engine/setup.tcl

set out_dir $build/insertion
set faults  {}
file mkdir $out_dir

proc fault {message} {
    lappend ::faults $message
    puts "INSERTION FAULT: $message"
}

set inputs [list $build/final.odb $build/final_typ.spef $build/final_slow.spef]
if {[info exists ::env(REFERENCE_SPEF)]} { lappend inputs $::env(REFERENCE_SPEF) }
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        puts "INSERTION FAULT: $file is missing or empty"
        exit 1
    }
}

# DESIGN
# The slow corner alone, in the functional mode. The port's driving cell is left out first and added
# in a later step, so that its share shows apart.
read_db $build/final.odb
set source [open constraints/me_engine/func.sdc]
set sdc $out_dir/func_no_driver.sdc
set target [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SINKS
# The registers of clk as sign-off counts them: clock gates and SRAMs are no sinks of the tree.
set sinks {}
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match *lgcp* $master] || [string match RM_IHPSG13* $master]} continue
    lappend sinks $pin
}
if {![llength $sinks]} {
    puts "INSERTION FAULT: no register is clocked by clk"
    exit 1
}
set root_in  [get_pins -quiet u_root_gate.u_cell/CLK]
set root_out [get_pins -quiet u_root_gate.u_cell/GCLK]
if {![llength $root_in] || ![llength $root_out]} { fault "the root clock gate u_root_gate.u_cell is missing" }

proc rise_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    list $early $late
}

# One row of the table: the mean of the early and late arrival at the root gate's input and output and
# over the registers, and the latest late arrival.
proc measure {label} {
    set row [list $label]
    foreach pin [list $::root_in $::root_out] {
        set times [rise_arrivals $pin]
        if {$times eq ""} {
            fault "$label: no clock arrival at [get_full_name $pin]"
            lappend row -
            continue
        }
        lappend row [format %.3f [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
    }
    set total 0.0
    set latest -1e9
    foreach pin $::sinks {
        set times [rise_arrivals $pin]
        if {$times eq ""} {
            fault "$label: no clock arrival at [get_full_name $pin]"
            return
        }
        lassign $times early late
        set total [expr {$total + ($early + $late) / 2}]
        set latest [expr {max($latest, $late)}]
    }
    lappend row [format %.3f [expr {$total / [llength $::sinks]}]] [format %.3f $latest]
    lappend ::rows $row
}

# STEPS
# The first step takes the window SRAMs' clock buffers off the root gate's output net, where they were
# joined after the tree was built, to show the tree as the tree builder timed it. They are joined again
# before the next step, and nothing is saved.
set rows {}
set block [ord::get_db_block]
set root_net [[[$block findInst u_root_gate.u_cell] findITerm GCLK] getNet]
set taps {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
        if {[string match RM_IHPSG13* [[[$load getInst] getMaster] getName]]} {
            lappend taps $iterm
            break
        }
    }
}
set_wire_estimates
foreach iterm $taps { $iterm disconnect }
estimate_parasitics -placement
measure "placement estimate, no SRAM taps at the root"
foreach iterm $taps { $iterm connect $root_net }

estimate_parasitics -placement
measure "placement estimate, ideal port"

read_spef $build/final_typ.spef
measure "nominal extraction, ideal port"

read_spef $build/final_slow.spef
measure "maximum RC, ideal port"
report_clock_latency -digits 3 > $out_dir/latency_ideal_port.rpt

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
measure "maximum RC, sg13g2_buf_8 at the port"
report_clock_latency -digits 3 > $out_dir/latency_driven_port.rpt

# Another extraction of the same layout, such as sign-off's own maximum-RC file.
if {[info exists ::env(REFERENCE_SPEF)]} {
    read_spef $::env(REFERENCE_SPEF)
    measure "reference file, sg13g2_buf_8 at the port"
}

# SUMMARY
set out [open $out_dir/summary.rpt w]
puts $out "CLOCK INSERTION me_engine, clk at slow, mode func, [llength $sinks] registers, [llength $taps] SRAM taps at the root gate"
puts $out "ns, mean of early and late arrival; latest is the latest late arrival at a register\n"
puts $out [format "%-46s %9s %9s %9s %9s" step "gate in" "gate out" registers latest]
foreach row $rows {
    puts $out [format "%-46s %9s %9s %9s %9s" {*}$row]
}
puts $out "\n[llength $faults] faults"
foreach message $faults { puts $out "  $message" }
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
exit [expr {[llength $faults] ? 1 : 0}]
