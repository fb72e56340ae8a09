foreach script [glob flow/common/*.tcl] { source $script }

set build    $::env(BUILD_DIR)
set out_dir  $build/cepheus_me/flat_timing
set corners  {slow fast}
set modes    {func shift mbist capture}
set engines  {u_engine0 u_engine1 u_engine2 u_engine3}
set faults   {}
file mkdir $out_dir

proc fault {message} {
    lappend ::faults $message
    puts "FLAT FAULT: $message"
}

# INPUTS
set inputs {}
foreach level {cepheus_me me_engine} {
    lappend inputs $build/$level/final.v
    foreach corner $corners { lappend inputs $build/$level/final_$corner.spef }
}
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FLAT FAULT: $file is missing or empty"
        exit 1
    }
}

# NETLISTS
read_kit $corners {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_verilog $build/me_engine/final.v
read_verilog $build/cepheus_me/final.v
link_design -hier cepheus_me

foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1 || ![string match me_engine* [get_property $cell ref_name]]} {
        fault "no engine instance $engine"
    } elseif {[llength [get_cells -quiet $engine/*]] == 0} {
        fault "$engine has no cells, so its netlist was not linked"
    }
}

# SCENES
# Every scene is defined before the parasitics are read, since a file read earlier reaches only the
# scenes that exist at that time.
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::scene_libraries $corner]
    }
}

# PARASITICS
# Maximum RC at slow and minimum RC at fast, each level from its own extraction, and every engine copy
# from the engine's.
read_scene_parasitics $build/cepheus_me/final
foreach engine $engines {
    read_scene_parasitics $build/me_engine/final $engine
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set annotation [read [set source [open $out_dir/annotation.rpt]]]
close $source
set unannotated [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $unannotated] != 4} {
    fault "the parasitic annotation report could not be read"
} else {
    set missing [expr {[lindex $unannotated 1] + [lindex $unannotated 3]}]
    # A driver without a load has no net to extract, so it is counted but not failed.
    set loaded 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
            incr loaded
        }
    }
    puts "unannotated drivers $missing, with loads $loaded"
    if {$loaded > 0} { fault "$loaded loaded drivers have no parasitics" }
}

# CONSTRAINTS
# The sign-off constraints of each mode. CLOCK_PERIOD replaces the period of clk in a copy of each
# file, to try the check on a clock that the layout cannot meet.
set ::clock_tree_built 1
foreach mode $modes {
    set sdc constraints/cepheus_me/$mode.sdc
    if {[info exists ::env(CLOCK_PERIOD)]} {
        set source [open $sdc]
        set text [read $source]
        close $source
        set changed [regsub -all {(create_clock -name clk -period )[0-9.]+} $text "\\1$::env(CLOCK_PERIOD)" text]
        if {$changed != 1} { fault "$sdc has no single period of clk to replace" }
        set sdc $out_dir/${mode}_period.sdc
        set target [open $sdc w]
        puts -nonewline $target $text
        close $target
    }
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ENGINE EDGE
# A path that crosses an engine's data pins starts or ends in an engine, or both.
set crossing_pins {}
foreach engine $engines {
    foreach pin [get_pins -quiet $engine/*] {
        if {[get_property $pin is_clock]} continue
        lappend crossing_pins $pin
    }
}
if {![llength $crossing_pins]} { fault "the engines have no data pins to cross" }

proc side_of {name} {
    expr {[regexp {^(u_engine\d)/} $name -> engine] ? $engine : "top"}
}

# SLACK
set summary {}
set crossing_rows {}
foreach mode $modes {
    set_mode $mode
    # An input port that drives nothing has no path to time, so it is counted but not failed.
    check_setup -unconstrained_endpoints -verbose > $out_dir/${mode}_unconstrained.rpt
    set source [open $out_dir/${mode}_unconstrained.rpt]
    set text [read $source]
    close $source
    set open_ends 0
    set unloaded 0
    if {[string trim $text] ne "" && ![regexp {There are (\d+) unconstrained endpoints} $text -> open_ends]} {
        fault "$mode: the unconstrained endpoint report could not be read"
    }
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set port [get_ports -quiet $name]
        if {[llength $port] != 1 || [get_property $port direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $port]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} { incr unloaded }
    }
    if {$open_ends > $unloaded} {
        fault "$mode: [expr {$open_ends - $unloaded}] unconstrained endpoints beside $unloaded unloaded inputs"
    }

    foreach corner $corners {
        set scene ${mode}_$corner
        set file $out_dir/${scene}.rpt
        set row [list $mode $corner]
        foreach {side delay} {setup max hold min} {
            set wns [worst_slack -$delay -scene $scene]
            set tns [total_negative_slack -$delay -scene $scene]
            if {![string is double -strict $wns] || abs($wns) > 1e6} {
                fault "$scene: no $side path was timed"
                lappend row - -
                continue
            }
            lappend row [format %.3f $wns] [format %.3f $tns]
            if {$wns < 0} { fault "$scene: $side WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns" }
        }
        lappend row "$open_ends ($unloaded unloaded)"
        lappend summary $row

        set out [open $file w]
        puts $out "scene $scene\n"
        close $out
        report_checks -scenes $scene -path_delay max -group_path_count 20 -format end >> $file
        report_checks -scenes $scene -path_delay min -group_path_count 20 -format end >> $file
        report_checks -scenes $scene -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
        report_checks -scenes $scene -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
        report_clock_skew -setup -scenes $scene -digits 3 >> $file
        report_clock_skew -hold -scenes $scene -digits 3 >> $file

        # worst path across an engine edge
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths -through $crossing_pins -scenes $scene -path_delay $delay \
                           -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
            }
            if {$worst eq ""} {
                fault "$scene: no $side path crosses an engine edge"
                lappend crossing_rows [list $mode $corner $side - - -]
                continue
            }
            set slack [get_property $worst slack]
            set from [get_full_name [get_property $worst startpoint]]
            set to [get_full_name [get_property $worst endpoint]]
            lappend crossing_rows [list $mode $corner $side [format %.3f $slack] "[side_of $from] to [side_of $to]" "$from -> $to"]
            if {$slack < 0} { fault "$scene: $side slack [format %.3f $slack] ns across an engine edge, $from to $to" }
            set out [open $file a]
            puts $out "\n==== worst $side path across an engine edge"
            close $out
            report_checks -scenes $scene -path_delay $delay -from [get_property $worst startpoint] \
                -to [get_property $worst endpoint] -through $crossing_pins -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3 >> $file
        }
    }
}

# CLOCK ARRIVALS
# Mean of the early and late arrival of the rising edge of clk at each clock pin, in the functional
# mode. Clock gates are left out, since they are no sinks of the tree.
set_mode func
set clock_pins {}
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match *lgcp* $cell]} continue
    lappend clock_pins $pin
}
if {![llength $clock_pins]} { fault "no register is clocked by clk in mode func" }

proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

foreach corner $corners {
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        set at [clock_arrival $pin func_$corner]
        if {$at eq ""} {
            fault "func_$corner: no clock arrival at $name"
            continue
        }
        dict set arrival $corner $name $at
    }
}

# Registers at the engine boundary, from the paths that cross an engine's data pins.
set crossings [find_timing_paths -through $crossing_pins -scenes func_slow -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
if {![llength $crossings]} { fault "no timed path crosses an engine edge" }

proc clock_pin_of {pin} {
    set name [get_full_name [get_property $pin instance]]
    foreach candidate {CLK A_CLK GATE} {
        if {[llength [get_pins -quiet $name/$candidate]]} { return $name/$candidate }
    }
    return ""
}

set boundary {}
set pairs {}
foreach path $crossings {
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [clock_pin_of [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} continue
    set inward [string match u_engine* $capture]
    dict set boundary $launch [expr {$inward ? "top" : "engine"}]
    dict set boundary $capture [expr {$inward ? "engine" : "top"}]
    lappend pairs [list $launch $capture [expr {$inward ? "into" : "out of"}]]
}

proc group_of {name} {
    set level [expr {[regexp {^(u_engine\d)/} $name -> engine] ? $engine : "top"}]
    set kind [expr {[string match */A_CLK $name] ? "SRAMs" : "registers"}]
    return "$level $kind"
}

set latency_rows {}
foreach corner $corners {
    set groups {}
    dict for {name at} [dict get $arrival $corner] {
        dict lappend groups [group_of $name] $at
        if {[dict exists $boundary $name]} {
            dict lappend groups "boundary, [dict get $boundary $name] side" $at
        }
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend latency_rows [list $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
        dict set means $corner $group $mean
    }
    foreach direction {into "out of"} {
        set skews {}
        foreach pair $pairs {
            lassign $pair launch capture way
            if {$way ne $direction} continue
            if {![dict exists $arrival $corner $launch] || ![dict exists $arrival $corner $capture]} continue
            lappend skews [expr {[dict get $arrival $corner $capture] - [dict get $arrival $corner $launch]}]
        }
        if {![llength $skews]} {
            fault "$corner: no register pair $direction the engines"
            continue
        }
        dict set crossing_skew $corner $direction \
            [list [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
    }
}

# SUMMARY
set out [open $out_dir/summary.rpt w]
puts $out "FLAT TIMING cepheus_me with four engine netlists and parasitics"
puts $out [format "\n%-7s %-5s %9s %9s %9s %9s %14s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained]
foreach row $summary {
    puts $out [format "%-7s %-5s %9s %9s %9s %9s  %s" {*}$row]
}
puts $out "\nworst paths across an engine edge (ns)"
puts $out [format "%-7s %-5s %-5s %7s  %-20s %s" mode corner check slack crossing path]
foreach row $crossing_rows {
    puts $out [format "%-7s %-5s %-5s %7s  %-20s %s" {*}$row]
}
puts $out "\nclk arrival in mode func (ns, mean of early and late)"
puts $out [format "%-5s %-24s %6s %7s %7s %7s %7s" corner group pins min mean max spread]
foreach row $latency_rows {
    lassign $row corner group count low mean high spread
    puts $out [format "%-5s %-24s %6d %7.3f %7.3f %7.3f %7.3f" $corner $group $count $low $mean $high $spread]
}
puts $out "\nclk skew on paths across the engine edge (capture minus launch arrival, ns)"
puts $out [format "%-5s %-9s %6s %7s %7s %20s" corner direction paths min max "top minus engine"]
foreach corner $corners {
    if {![dict exists $means $corner "boundary, top side"] || ![dict exists $means $corner "boundary, engine side"]} continue
    set offset [expr {[dict get $means $corner "boundary, top side"] - [dict get $means $corner "boundary, engine side"]}]
    foreach direction {into "out of"} {
        if {![dict exists $crossing_skew $corner $direction]} continue
        lassign [dict get $crossing_skew $corner $direction] count low high
        puts $out [format "%-5s %-9s %6d %7.3f %7.3f %20.3f" $corner $direction $count $low $high $offset]
    }
}
puts $out "\n[llength $faults] faults"
foreach message $faults { puts $out "  $message" }
puts $out [expr {[llength $faults] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $out

set source [open $out_dir/summary.rpt]
puts [read $source]
close $source
exit [expr {[llength $faults] ? 1 : 0}]
