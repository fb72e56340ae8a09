source scripts/views/session.tcl

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set views   $::env(VIEWS)
set out_dir $::env(OUT_DIR)
set name    ${level}_${mode}_$corner
file mkdir $out_dir

# HELPER
# The hand-off SDC must time on its own: it names no helper, sources nothing, and no helper proc
# exists in this session before or after it is read.
set sdc $views/$level/$name.sdc
set source [open $sdc]
set text [read $source]
close $source
set line_number 0
foreach line [split $text \n] {
    incr line_number
    if {[string match #* [string trim $line]]} continue
    if {[regexp {\m(source|include|read_sdc|package|load|at_mean_arrival|mean_clock_arrival|clock_arrival)\M|signoff|reference_pin|\{\*\}|\$} $line]} {
        puts "VIEWS FAULT: $sdc line $line_number needs more than the timer: $line"
        exit 1
    }
}
proc helper_procs {} { concat [info commands at_mean_arrival] [info commands mean_clock_arrival] [namespace exists ::clock_arrival] }

# SESSION
if {[llength [helper_procs]] != 1} { error "a helper proc exists before the SDC is read" }
if {$level eq "cepheus_me"} {
    read_timing_design $level $corner $views/$level/$level.v $views/me_engine/me_engine_func_$corner.lib $views/me_engine/me_engine.lef
} else {
    read_timing_design $level $corner $views/$level/$level.v
}
read_spef $views/$level/${level}_$corner.spef
read_sdc $sdc
set_signoff_analysis
if {[helper_procs] ne "0"} {
    puts "VIEWS FAULT: reading $sdc defined [helper_procs]"
    exit 1
}

write_port_slacks $out_dir/${name}_handoff.tsv
