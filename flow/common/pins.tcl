# PIN ORDER FILES
# One group a line, west to east. A line that starts with + continues the group above. A word is a
# port, a bus range name[first..last], or a pattern such as name[*] that takes the matching ports in
# bit order. Every port must be named exactly once.
proc read_pin_order {path} {
    set groups {}
    set source [open $path]
    foreach line [split [read $source] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        set continued [string match +* $line]
        if {$continued} { set line [string range $line 1 end] }
        set group {}
        foreach word $line {
            if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $word -> bus first last]} {
                for {set bit $first} {$bit <= $last} {incr bit} { lappend group "$bus\[$bit\]" }
            } elseif {[regexp {^\w+\[\d+\]$|^\w+$} $word]} {
                lappend group $word
            } else {
                set ports [get_ports -quiet $word]
                if {![llength $ports]} { error "pin order names no port: $word" }
                lappend group {*}[lsort -dictionary [lmap port $ports { get_name $port }]]
            }
        }
        if {$continued} {
            if {![llength $groups]} { error "pin order starts with a continuation line" }
            lset groups end [concat [lindex $groups end] $group]
        } else {
            lappend groups $group
        }
    }
    close $source

    set placed [concat {*}$groups]
    set ports [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]
    set unknown [lmap name $placed { if {$name in $ports} continue; set name }]
    set missing [lmap name $ports { if {$name in $placed} continue; set name }]
    if {[llength $unknown] || [llength $missing] || [llength [lsort -unique $placed]] != [llength $placed]} {
        error "pin order $path: unknown ports {$unknown}, missing ports {$missing}, or a port named twice"
    }
    return $groups
}

# Places groups of pins on the south edge from left to right at one pitch on the Metal2 tracks,
# and spreads what the pitch leaves over the gaps between the groups. A pin's center is given, so
# the 0.8 um pin stands 0.4 um above the edge to stay inside the outline.
proc place_pin_groups {groups left right} {
    set count [llength [concat {*}$groups]]
    set gaps  [expr {max([llength $groups] - 1, 1)}]
    set pitch [snap [expr {($right - $left - $gaps * 4.8) / max($count - 1, 1)}] 0.48]
    if {$pitch < 0.96} { error "[llength $groups] pin groups of $count pins need more than [expr {$right - $left}] um" }
    set gap [snap [expr {($right - $left - ($count - 1) * $pitch) / $gaps}] 0.48]
    set x [snap $left 0.48]
    foreach group $groups {
        foreach pin $group {
            place_pin -pin_name $pin -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8}
            set x [expr {$x + $pitch}]
        }
        set x [expr {$x - $pitch + $gap}]
    }
    return $pitch
}
