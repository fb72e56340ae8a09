source flow/cepheus_me/setup.tcl

set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out_dir $build/band
file mkdir $out_dir
set faults 0

proc fault {message} {
    incr ::faults
    puts "BAND CLOCK FAULT: $message"
}

read_db $build/$stage.odb
set ::clock_tree_built 1
read_modes cepheus_me $layout_modes
propagate_clocks
if {$stage eq "final"} {
    read_scene_parasitics $build/final
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# REGISTER LATENCIES
# Mean of the early and late rising arrival at each of the top's own registers, func at slow.
set_mode func
set latency [dict create]
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master] || [string match RM_IHPSG13* $master] || $master eq "me_engine"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fault "no clock arrival at [get_full_name $pin]"
        continue
    }
    dict set latency [get_full_name $cell] [expr {($early + $late) / 2}]
}
if {![dict size $latency]} { fault "no register is clocked by clk" }

set out [open $out_dir/latency_$stage.tsv w]
puts $out "register\tlatency_ns"
dict for {name value} $latency { puts $out "$name\t[format %.3f $value]" }
close $out

set bins [dict create]
dict for {name value} $latency {
    dict incr bins [expr {int(floor($value * 10))}]
}
set out [open $out_dir/latency_$stage.rpt w]
puts $out "registers [dict size $latency], func slow, mean of early and late rising arrival"
foreach bin [lsort -integer [dict keys $bins]] {
    puts $out [format "%4.1f to %4.1f ns %6d" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] [dict get $bins $bin]]
}
close $out

# HOLD BUFFERS
# Every hold buffer's worst hold path in each scene. The scene with the least slack is taken as the
# one that asked for the buffer, and the path's two ends give the latency step that it bridges.
proc end_latency {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return [list port $name] }
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $::latency $cell]} { return [list register $cell [dict get $::latency $cell]] }
    return [list other $cell]
}

set out [open $out_dir/hold_buffers_$stage.tsv w]
puts $out "buffer\tmaster\tscene\tslack_ns\tstart\tstart_latency_ns\tend\tend_latency_ns"
set buffers 0
set by_scene [dict create]
set by_step [dict create]
set by_port [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^hold\d} $name] && !([regexp {^(input|output)\d} $name] && [string match *dlygate* $master])} continue
    incr buffers
    set pin [get_pins -quiet $name/X]
    if {![llength $pin]} {
        fault "$name has no X pin"
        continue
    }
    set worst ""
    foreach scene [sta::scenes] {
        set paths [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list [get_name $scene] $slack $path]
        }
    }
    if {$worst eq ""} {
        puts $out [join [list $name $master none - - - - -] \t]
        continue
    }
    lassign $worst scene slack path
    lassign [end_latency [get_property $path startpoint]] start_kind start start_value
    lassign [end_latency [get_property $path endpoint]] end_kind end end_value
    set start_value [expr {$start_kind eq "register" ? [format %.3f $start_value] : $start_kind}]
    set end_value [expr {$end_kind eq "register" ? [format %.3f $end_value] : $end_kind}]
    puts $out [join [list $name $master $scene [format %.3f $slack] $start $start_value $end $end_value] \t]
    dict incr by_scene $scene
    if {$start_kind eq "register" && $end_kind eq "register"} {
        dict incr by_step [expr {abs($end_value - $start_value) > 0.5 ? "registers, latencies over 0.5 ns apart" : "registers, latencies within 0.5 ns"}]
    } elseif {$start_kind eq "port"} {
        dict incr by_step "input port to [expr {$end_kind eq "register" ? "register" : $end_kind}]"
        dict incr by_port [regsub {\[\d+\]$} $start {}]
    } else {
        dict incr by_step "$start_kind to $end_kind"
    }
}
close $out
puts "hold buffers read: $buffers"

set out [open $out_dir/hold_buffers_$stage.rpt w]
puts $out "hold buffers $buffers (hold*, and port buffers sized to delay cells)"
puts $out "\nscene with the least hold slack through the buffer"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_scene] { puts $out [format "  %-40s %5d" $key $count] }
puts $out "\nends of that scene's worst hold path through the buffer (latency at func slow)"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_step] { puts $out [format "  %-40s %5d" $key $count] }
puts $out "\ninput ports of those paths"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_port] { puts $out [format "  %-40s %5d" $key $count] }
close $out

if {$faults} {
    puts "BAND CLOCK FAIL: $faults faults"
    exit 1
}
puts "BAND CLOCK PASS: [dict size $latency] registers, $buffers hold buffers"
