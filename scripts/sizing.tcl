source flow/common/scan.tcl
source flow/common/macros.tcl

set outline_limit 7.0e6   ;# um2, the specification's outline

proc fail {message} {
    puts "SIZING FAIL: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "$path is missing" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# OPTIONS
set lefs {}
set engine_netlists {}
set routed {}
set stages {}
set index 0
while {$index < [llength $argv]} {
    set option [lindex $argv $index]
    switch -- $option {
        -lef         { lappend lefs [lindex $argv [incr index]] }
        -engine_sram { set engine_sram [lindex $argv [incr index]] }
        -top_sram    { set top_sram [lindex $argv [incr index]] }
        -engine      { dict set engine_netlists [lindex $argv [incr index]] [lindex $argv [incr index]] }
        -top         { set top_netlist [lindex $argv [incr index]] }
        -routed      { set routed [lrange $argv [incr index] [incr index 2]] }
        -stage       { lappend stages {*}[lrange $argv [incr index] [incr index 2]] }
        -out         { set report_path [lindex $argv [incr index]] }
        default      { fail "unknown option $option" }
    }
    incr index
}
foreach name {engine_sram top_sram top_netlist report_path} {
    if {![info exists $name]} { fail "-$name is not given" }
}
if {[dict size $engine_netlists] == 0 || [llength $routed] != 3 || [llength $stages] % 3} {
    fail "needs -engine LANES NETLIST and -routed LANES ENGINE_DEF TOP_DEF, and -stage NAME ENGINE_DEF TOP_DEF in full"
}

# FLOORPLAN SETTINGS
# The plain numbers that each level's floorplan script sets. Only the first setting of a name counts,
# since the top sets its channel again after the rows are made.
proc floorplan_settings {path names} {
    set text [read_text $path]
    set settings {}
    foreach name $names {
        if {![regexp -line "^set\\s+$name\\s+(\[0-9.]+)\\s*$" $text -> value]} {
            fail "$path sets no number for $name"
        }
        dict set settings $name $value
    }
    return $settings
}

set engine_plan [floorplan_settings flow/me_engine/floorplan.tcl {utilization aspect halo channel site_width row_height}]
set top_plan    [floorplan_settings flow/cepheus_me/floorplan.tcl {channel edge halo aspect site_width row_height}]

# LIBRARY
# Class and size of every macro and site.
proc read_lef {path} {
    foreach line [split [read_text $path] \n] {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            MACRO - SITE {
                set macro [lindex $words 1]
                set ::lef_class($macro) ""
            }
            CLASS {
                if {[info exists macro] && $::lef_class($macro) eq ""} {
                    set ::lef_class($macro) [lrange $words 1 end]
                }
            }
            SIZE {
                if {[info exists macro] && ![info exists ::lef_size($macro)]} {
                    set ::lef_size($macro) [list [lindex $words 1] [lindex $words 3]]
                }
            }
            END {
                if {[info exists macro] && [lindex $words 1] eq $macro} { unset macro }
            }
        }
    }
}

foreach path $lefs { read_lef $path }

proc cell_area {master} {
    if {![info exists ::lef_size($master)]} { fail "no LEF size for $master" }
    lassign $::lef_size($master) width height
    expr {$width * $height}
}

foreach sram [list $engine_sram $top_sram] {
    if {![info exists lef_size($sram)]} { fail "no LEF size for $sram" }
}
lassign $lef_size($engine_sram) engine_sram_length engine_sram_depth
lassign $lef_size($top_sram) top_sram_width top_sram_height

# SYNTHESIZED CELL AREA
# As the floorplans take it, every flop counted as its scan twin and the macros left out.
proc scan_area {path} {
    set text [read_text $path]
    if {[regexp -all -line {^\s*module\s} $text] != 1} { fail "$path is not one flat module" }
    set area 0.0
    set cells 0
    set pattern {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
    foreach {- master} [regexp -all -inline -line $pattern $text] {
        if {$master eq "module"} continue
        if {![info exists ::lef_class($master)]} { fail "$path: $master is in no LEF" }
        if {$::lef_class($master) eq "BLOCK"} continue
        set twin [scan_twin $master]
        set area [expr {$area + [cell_area [expr {$twin ne "" ? $twin : $master}]]}]
        incr cells
    }
    if {$cells == 0} { fail "$path has no standard cell" }
    list $cells $area
}

# SIZING RULES
# The same arithmetic as the two floorplan scripts. The routed outlines check it below.
proc engine_outline {cell_area} {
    dict with ::engine_plan {}
    set blocked [expr {4 * ($::engine_sram_depth + 2 * $halo) * ($::engine_sram_length + $halo)}]
    set core_area [expr {$cell_area / $utilization + $blocked}]
    set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
    set core_height [snap [expr {$aspect * $core_width}] $row_height]
    set pair_width [expr {2 * $::engine_sram_depth + $channel}]
    set fits [expr {$core_width >= 2 * $pair_width + 100.0 && $core_height >= $::engine_sram_length + 150.0}]
    list [expr {$core_width + 16 * $site_width}] [expr {$core_height + 2 * $row_height}] $fits
}

proc top_outline {engine_width engine_height cell_area} {
    dict with ::top_plan {}
    set die_width [expr {4 * $engine_width + 3 * $channel + 2 * $edge}]
    set band_width [expr {$die_width - 2 * $edge}]
    set sram_area [expr {4 * ($::top_sram_width + 2 * $halo) * ($::top_sram_height + $halo)}]
    set core_height [snap [expr {$die_width / $aspect - 2 * $edge}] $row_height]
    set band_height [expr {$core_height - $engine_height - $halo}]
    set density [expr {$cell_area / ($band_height * $band_width - $sram_area)}]
    list $die_width [expr {$core_height + 2 * $edge}] $band_height $sram_area $density
}

proc die_area {engine_cell_area} {
    lassign [engine_outline $engine_cell_area] width height
    lassign [top_outline $width $height $::top_area] die_width die_height
    expr {$die_width * $die_height}
}

# ROUTED LAYOUTS
# Read line by line up to the end of the components, since the nets that follow are most of the file.
proc read_def {path} {
    if {![file readable $path]} { fail "$path is missing" }
    set channel [open $path]
    set masters [dict create]
    set row_area 0.0
    set row_lines 0
    set found 0
    set section ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {$section eq "COMPONENTS"} {
            if {[lindex $words 0] eq "-"} {
                dict incr masters [lindex $words 2]
                incr found
            } elseif {[lrange $words 0 1] eq {END COMPONENTS}} {
                set section done
                break
            }
            continue
        }
        switch -- [lindex $words 0] {
            UNITS      { set units [lindex $words 3] }
            DIEAREA {
                if {[lrange $words 1 4] ne {( 0 0 )}} { fail "$path: die not at the origin: $line" }
                lassign [lrange $words 6 7] width height
            }
            COMPONENTS { set count [lindex $words 1]; set section COMPONENTS }
            ROW {
                incr row_lines
                lassign $words - - site - - - - sites - rows - step
                if {$rows != 1 || ![info exists ::lef_size($site)]} { fail "$path: unread row: $line" }
                lassign $::lef_size($site) - row_height
                set row_area [expr {$row_area + $sites * $step * $row_height}]
            }
        }
    }
    close $channel
    foreach name {units width height count} {
        if {![info exists $name]} { fail "$path has no [string map {count components} $name]" }
    }
    if {$section ne "done" || $found != $count} { fail "$path: $found of $count components read" }
    if {$row_lines == 0} { fail "$path has no rows" }
    dict create width [expr {$width / double($units)}] height [expr {$height / double($units)}] \
        masters $masters rows [expr {$row_area / $units}]
}

# Standard cells by LEF class, and the area of those that are not fill.
proc placed_cells {design} {
    set counts [dict create all 0 fill 0 tap 0 antenna 0 blocks 0]
    set area 0.0
    dict for {master count} [dict get $design masters] {
        if {![info exists ::lef_class($master)]} { fail "$master is in no LEF" }
        switch -- $::lef_class($master) {
            BLOCK               { dict incr counts blocks $count; continue }
            {CORE SPACER}       { dict incr counts fill $count }
            {CORE WELLTAP}      { dict incr counts tap $count }
            {CORE ANTENNACELL}  { dict incr counts antenna $count }
            CORE                {}
            default             { fail "$master is of class $::lef_class($master)" }
        }
        dict incr counts all $count
        if {$::lef_class($master) ni {{CORE SPACER} {CORE WELLTAP}}} {
            set area [expr {$area + $count * [cell_area $master]}]
        }
    }
    dict set counts area $area
    return $counts
}

# TABLE
lassign [scan_area $top_netlist] top_cells top_area
set rows {}
foreach lanes [lsort -integer [dict keys $engine_netlists]] {
    lassign [scan_area [dict get $engine_netlists $lanes]] cells area
    lassign [engine_outline $area] engine_width engine_height fits
    lassign [top_outline $engine_width $engine_height $top_area] die_width die_height band_height
    lappend rows [dict create lanes $lanes cells $cells area $area engine [list $engine_width $engine_height] \
                  fits $fits band $band_height die [list $die_width $die_height]]
}

# LAYOUT CHECK
# At the built lane count the rule must give the routed outlines of both levels.
lassign $routed routed_lanes engine_def top_def
set engine_layout [read_def $engine_def]
set top_layout    [read_def $top_def]
set checks {}
foreach row $rows {
    if {[dict get $row lanes] != $routed_lanes} continue
    foreach {level key layout} [list me_engine engine $engine_layout cepheus_me die $top_layout] {
        lassign [dict get $row $key] width height
        set match [expr {abs($width - [dict get $layout width]) < 0.005 && abs($height - [dict get $layout height]) < 0.005}]
        lappend checks [list $level $width $height [dict get $layout width] [dict get $layout height] $match]
    }
}
if {[llength $checks] != 2} { fail "no -engine netlist at the routed lane count $routed_lanes" }

# LARGEST ENGINE
# Steps of 100 um2 of engine cells, from a round figure below the smallest, up to the first die over
# the outline.
set largest [expr {floor([dict get [lindex $rows 0] area] / 1000.0) * 1000.0}]
if {[die_area $largest] > $outline_limit} { fail "the smallest engine already exceeds the outline" }
while {[die_area [expr {$largest + 100.0}]] <= $outline_limit} {
    set largest [expr {$largest + 100.0}]
}

# PLACED CELLS
set engine_cells [placed_cells $engine_layout]
set top_cells_placed [placed_cells $top_layout]
if {![dict exists $top_layout masters me_engine]} { fail "$top_def holds no engine" }
set engine_count [dict get $top_layout masters me_engine]

# UTILIZATION
# Cells that are not fill over the rows left outside the macro halos, at each stage given and routed.
set utilization {}
foreach {stage engine_path top_path} $stages {
    foreach level {me_engine cepheus_me} path [list $engine_path $top_path] {
        set design [read_def $path]
        dict set utilization $stage $level [expr {[dict get [placed_cells $design] area] / [dict get $design rows]}]
    }
}
foreach {level cells layout} [list me_engine $engine_cells $engine_layout cepheus_me $top_cells_placed $top_layout] {
    dict set utilization routed $level [expr {[dict get $cells area] / [dict get $layout rows]}]
}

# REPORT
set failed [expr {[lsearch -index end $checks 0] >= 0}]
set report {}
proc line {args} { lappend ::report [format {*}$args] }

line "SIZING RULES"
line "  engine floorplan: %s" [join [lmap {name value} $engine_plan {string cat $name " " $value}] {, }]
line "  top floorplan: %s" [join [lmap {name value} $top_plan {string cat $name " " $value}] {, }]
line ""

line "OUTLINE AT EACH LANE COUNT"
line "  %-5s %-7s %-11s %-19s %-5s %-9s %-19s %-9s %-6s %-7s %s" lanes cells "area (um2)" "engine (um)" room \
    "band (um)" "die (um)" "die (mm2)" aspect "7 mm2" basis
foreach row $rows {
    lassign [dict get $row engine] engine_width engine_height
    lassign [dict get $row die] die_width die_height
    set die [expr {$die_width * $die_height}]
    set layout [expr {[dict get $row lanes] == $routed_lanes && !$failed}]
    line "  %-5d %-7d %-11.0f %-19s %-5s %-9.1f %-19s %-9.3f %-6.2f %-7s %s" \
        [dict get $row lanes] [dict get $row cells] [dict get $row area] \
        [format "%.2f x %.2f" $engine_width $engine_height] [expr {[dict get $row fits] ? "yes" : "no"}] \
        [dict get $row band] [format "%.2f x %.2f" $die_width $die_height] [expr {$die / 1e6}] \
        [expr {$die_width / $die_height}] [expr {$die <= $outline_limit ? "within" : "over"}] \
        [expr {$layout ? "layout" : "estimate"}]
}
lassign [engine_outline $largest] engine_width engine_height
lassign [top_outline $engine_width $engine_height $top_area] die_width die_height
line "  largest engine within 7 mm2: %.0f um2 of cells, engine %.2f x %.2f um, die %.2f x %.2f um, %.3f mm2" \
    $largest $engine_width $engine_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]
line ""

line "TOP BAND AT %d LANES" $routed_lanes
lassign [lrange [lindex $checks 0] 3 4] engine_width engine_height
lassign [top_outline $engine_width $engine_height $top_area] die_width die_height band_height sram_area density
set band_width [expr {$die_width - 2 * [dict get $top_plan edge]}]
line "  top cells: %d, %.0f um2 with scan flops" $top_cells $top_area
line "  SRAMs with halos: %.0f um2" $sram_area
line "  cells over the band's free area: %.3f" $density
line "  band: %.0f um2 over %.2f um, %.1f um high" [expr {$band_height * $band_width}] $band_width $band_height
line ""

line "UTILIZATION OF THE ROWS, FILL ASIDE"
line "  %-10s %10s %11s" stage me_engine cepheus_me
dict for {stage levels} $utilization {
    line "  %-10s %9.1f%% %10.1f%%" $stage [expr {100 * [dict get $levels me_engine]}] [expr {100 * [dict get $levels cepheus_me]}]
}
line ""

line "LAYOUT CHECK AT %d LANES" $routed_lanes
foreach check $checks {
    lassign $check level width height routed_width routed_height match
    line "  %-10s rule %.2f x %.2f um, routed %.2f x %.2f um: %s" \
        $level $width $height $routed_width $routed_height [expr {$match ? "PASS" : "FAIL"}]
}
line ""

line "STANDARD CELLS IN THE ROUTED LAYOUTS"
line "  %-24s %9s %9s %5s %8s %13s" level "all" "fill" tap antenna "without fill"
set chip [dict create all 0 fill 0 tap 0 antenna 0]
foreach {level cells copies} [list me_engine $engine_cells $engine_count cepheus_me $top_cells_placed 1] {
    line "  %-24s %9d %9d %5d %8d %13d" $level [dict get $cells all] [dict get $cells fill] [dict get $cells tap] \
        [dict get $cells antenna] [expr {[dict get $cells all] - [dict get $cells fill] - [dict get $cells tap]}]
    foreach key [dict keys $chip] {
        dict set chip $key [expr {[dict get $chip $key] + $copies * [dict get $cells $key]}]
    }
}
line "  %-24s %9d %9d %5d %8d %13d" "chip, $engine_count engines and top" [dict get $chip all] [dict get $chip fill] \
    [dict get $chip tap] [dict get $chip antenna] [expr {[dict get $chip all] - [dict get $chip fill] - [dict get $chip tap]}]
line ""

line [expr {$failed ? "SIZING FAIL: the rule does not give the routed outline" : "SIZING PASS"}]

file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
exit $failed
