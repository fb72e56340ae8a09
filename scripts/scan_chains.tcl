set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set out_dir $build/$level/scan_chains
file mkdir $out_dir

read_db $build/$level/final.odb
set block [ord::get_db_block]

# TRACING
# Scan inputs that a net reaches through buffers, delay cells and inverters, as {kind item parity}.
proc chain_ends {net} {
    set ends {}
    set seen {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lassign $current net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ends [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $parity]
            } elseif {$pin eq "A" && [regexp {^sg13g2_inv_\d+$} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            } elseif {$pin eq "SCD" && [string match sg13g2_sdfrbp* $master]} {
                lappend ends [list flop $inst $parity]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend ends [list block [list $inst $chain] $parity]
            }
        }
    }
    return $ends
}

# Sections of one chain in shift order, each {top COUNT FIRST LAST} or {block INSTANCE CHAIN}, and the
# flops in order, with a block's chain as one entry.
proc trace_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set sections {}
    set order {}
    set inversion 0
    set visited {}
    set run {}
    while 1 {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            error "chain $chain: net [$net getName] reaches [llength $ends] scan inputs"
        }
        lassign [lindex $ends 0] kind item parity
        set inversion [expr {$inversion ^ $parity}]
        if {$kind ne "flop" && [llength $run]} {
            lappend sections [list top [llength $run] [lindex $run 0] [lindex $run end]]
            set run {}
        }
        switch $kind {
            port {
                if {$item ne "scan_out\[$chain\]"} { error "chain $chain ends at $item" }
                return [list $sections $order $inversion]
            }
            flop {
                set name [string map {\\ {}} [$item getName]]
                if {[dict exists $visited $name]} { error "chain $chain loops at $name" }
                dict set visited $name 1
                lappend run $name
                lappend order $name
                set net [[$item findITerm Q] getNet]
            }
            block {
                lassign $item inst inner
                lappend sections [list block [$inst getName] $inner]
                lappend order "[$inst getName] chain $inner"
                set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            }
        }
        if {$net eq "NULL"} { error "chain $chain stops at an unconnected output" }
    }
}

# CHAINS
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {!$chains} { error "$level has no scan_in port" }

# The top counts each engine chain at the engine's own length.
set engine_lengths {}
if {$level eq "cepheus_me"} {
    set source [open $build/me_engine/scan_chains/chains.tsv]
    foreach line [lrange [split [string trim [read $source]] \n] 1 end] {
        lassign [split $line \t] inner length inverting words first last
        dict set engine_lengths $inner [list $length $first $last]
    }
    close $source
}

set table [open $out_dir/chains.tsv w]
puts $table [join {chain length inverting sections first last} \t]
set order_file [open $out_dir/order.txt w]
set rows {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $block $chain] sections order inversion
    set length 0
    set words {}
    foreach section $sections {
        if {[lindex $section 0] eq "top"} {
            incr length [lindex $section 1]
            lappend words "[lindex $section 1] of $level"
        } else {
            lassign $section kind inst inner
            if {![dict exists $engine_lengths $inner]} { error "no length of engine chain $inner" }
            lassign [dict get $engine_lengths $inner] inner_length inner_first inner_last
            incr length $inner_length
            lappend words "$inst chain $inner ($inner_length)"
        }
    }
    # A chain that starts or ends in an engine names the engine's register.
    set ends {}
    foreach section [list [lindex $sections 0] [lindex $sections end]] end {first last} {
        if {[lindex $section 0] eq "top"} {
            lappend ends [lindex $section [expr {$end eq "first" ? 2 : 3}]]
        } else {
            lassign [dict get $engine_lengths [lindex $section 2]] inner_length inner_first inner_last
            lappend ends "[lindex $section 1]/[expr {$end eq "first" ? $inner_first : $inner_last}]"
        }
    }
    lassign $ends first last
    puts $table [join [list $chain $length $inversion [join $words {, }] $first $last] \t]
    set position 0
    foreach item $order { puts $order_file "$chain\t[incr position]\t$item" }
    lappend rows [list $chain $length [join $words {, }] $first $last]
}
close $table
close $order_file

# TABLE
# The rows as reStructuredText, for the integration notes.
set out [open $out_dir/chains.rst w]
puts $out ".. list-table::\n   :header-rows: 1\n"
puts $out "   * - chain\n     - length\n     - sections from scan_in to scan_out\n     - first register\n     - last register"
foreach row $rows {
    lassign $row chain length words first last
    puts $out "   * - $chain\n     - $length\n     - $words\n     - ``$first``\n     - ``$last``"
}
close $out
puts "$level: $chains chains written to $out_dir"
