# LOAD SCALE
# Static drop and wire current are linear in the load current, so the grid is solved once at the
# workload's peak and its figures are scaled to 1.25 times that.
set load_scale 1.25
set supply     1.2
set density_share 0.7

proc grid_fail {message} {
    puts "GRID FAIL: $message"
    exit 1
}

proc read_power_report {path} {
    if {![file exists $path]} { grid_fail "$path is missing" }
    set source [open $path]
    set figures {}
    foreach line [split [read $source] \n] {
        if {[llength $line] == 3 && [lindex $line 0] eq "power"} {
            dict set figures [lindex $line 1] [lindex $line 2]
        }
    }
    close $source
    if {![dict exists $figures total]} { grid_fail "$path has no total power" }
    return $figures
}

# DC limits of the routing layers from the technology LEF, in mA per um of width.
proc read_dc_limits {lef} {
    set source [open $lef]
    set limits {}
    set layer ""
    set routing 0
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set routing 0
        } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
            set routing [expr {$type eq "ROUTING"}]
        } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> limit] && $routing && $layer ne ""} {
            dict set limits $layer $limit
        }
    }
    close $source
    if {![dict size $limits]} { grid_fail "no DCCURRENTDENSITY in $lef" }
    return $limits
}

# Writes the source file and solves one rail. Returns nothing; the files are named after the rail.
proc solve_rail {net sources prefix} {
    set vsrc $prefix.vsrc
    set out [open $vsrc w]
    foreach source $sources {
        lassign $source x y size
        puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net eq "VSS" ? 0.0 : $::supply}]]
    }
    close $out
    file delete -force $prefix.em.csv $prefix.voltage.csv
    analyze_power_grid -net $net -vsrc $vsrc -enable_em -em_outfile $prefix.em.csv \
        -voltage_file $prefix.voltage.csv -error_file $prefix.errors.txt
    foreach file [list $prefix.em.csv $prefix.voltage.csv] {
        if {![file exists $file] || [file size $file] == 0} { grid_fail "the solver wrote no $file" }
    }
    if {[file exists $prefix.errors.txt] && [file size $prefix.errors.txt] > 0} {
        grid_fail "the grid of $net has faults (see $prefix.errors.txt)"
    }
}

# {instance drop} pairs from a voltage file, in volts below VDD or above VSS.
proc read_drops {net file} {
    set source [open $file]
    gets $source
    set drops {}
    while {[gets $source line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { grid_fail "cannot read the line '$line' of $file" }
        set voltage [lindex $fields 5]
        set drop [expr {$net eq "VSS" ? $voltage : $::supply - $voltage}]
        set name [lindex $fields 0]
        if {![dict exists $drops $name] || $drop > [dict get $drops $name]} { dict set drops $name $drop }
    }
    close $source
    if {![dict size $drops]} { grid_fail "$file lists no instance" }
    return $drops
}

proc read_pieces {file} {
    set source [open $file]
    gets $source
    set pieces {}
    while {[gets $source line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7} { grid_fail "cannot read the line '$line' of $file" }
        lappend pieces $fields
    }
    close $source
    if {![llength $pieces]} { grid_fail "$file lists no current" }
    return $pieces
}

# Width of the net's special wire on a layer that holds both ends of a piece, in um.
proc piece_width {boxes layer x0 y0 x1 y1 dbu} {
    if {![dict exists $boxes $layer]} { return "" }
    set best ""
    foreach box [dict get $boxes $layer] {
        lassign $box left bottom right top
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            if {$px < $left || $px > $right || $py < $bottom || $py > $top} { set box "" ; break }
        }
        if {$box eq ""} continue
        set width [expr {min($right - $left, $top - $bottom) / double($dbu)}]
        if {$best eq "" || $width > $best} { set best $width }
    }
    return $best
}

# Highest current density on each routing layer, in mA/um at the analyzed load, with the piece. The
# pieces are taken in order of current, and the search stops once no narrower wire could beat the
# worst density found.
proc layer_densities {net pieces limits} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set result {}
    dict for {layer limit} $limits {
        if {![dict exists $boxes $layer]} continue
        set narrowest [tcl::mathfunc::min {*}[lmap box [dict get $boxes $layer] {
            lassign $box left bottom right top
            expr {min($right - $left, $top - $bottom) / double($dbu)}
        }]]
        set own [lsort -real -decreasing -index 6 [lsearch -all -inline -exact -index 0 \
            [lsearch -all -inline -exact -index 3 $pieces $layer] $layer]]
        set worst {0.0 "" "" 0.0}
        set unknown 0
        foreach piece $own {
            set current [expr {1e3 * [lindex $piece 6]}]
            if {$current / $narrowest <= [lindex $worst 0]} break
            set width [piece_width $boxes $layer {*}[lmap index {1 2 4 5} { lindex $piece $index }] $dbu]
            if {$width eq ""} { incr unknown; continue }
            set density [expr {$current / $width}]
            if {$density > [lindex $worst 0]} {
                set worst [list $density $width "[lindex $piece 1],[lindex $piece 2]" $current]
            }
        }
        dict set result $layer [list {*}$worst $unknown $limit]
    }
    return $result
}
