# MACRO CLOCK TAPS
# Takes the clock pins of the macros of a master pattern off their nets before the tree is built, so
# that the tree builder does not give them a tree of their own. Returns {instance pin net ..}.
proc detach_macro_clocks {block master_pattern pins} {
    set detached {}
    foreach inst [$block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [$inst getName] $pin [$net getName]
            $iterm disconnect
        }
    }
    return $detached
}

# Loads on a net, the pin just joined included.
proc net_fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# Mean of the early and late arrival at a pin, in ns.
proc mid_arrival {pin_name} {
    set pin [get_pins $pin_name]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Joins each detached pin to the tree that grew from its old net, at the last net up from the leaf
# buffer nearest the pin that leads the registers' mean arrival by the given time and has room under
# the fanout limit. Returns the lead that each pin got, as {instance/pin lead ..}.
proc attach_macro_clocks {block detached lead {max_fanout 8}} {
    set dbu [$block getDbUnitsPerMicron]
    set joined {}
    foreach {inst_name pin net_name} $detached {
        set inst [$block findInst $inst_name]
        set box [[$inst findITerm $pin] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # walk the tree down from the old net, keeping each buffer's input net
        set parent [dict create]
        set leaves {}
        set sinks {}
        set queue [list [$block findNet $net_name]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
                set out [$load findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
                set out_net [$out getNet]
                if {$out_net eq "NULL"} continue
                dict set parent [$load getName] $net
                lappend queue $out_net
                foreach sink [$out_net getITerms] {
                    if {[[$sink getMTerm] getName] ne "CLK"} continue
                    if {$load ni $leaves} { lappend leaves $load }
                    if {[llength $sinks] < 400} { lappend sinks "[[$sink getInst] getName]/CLK" }
                }
            }
        }
        if {![llength $leaves]} {
            error "no leaf buffer grew from $net_name for $inst_name/$pin"
        }
        set register_arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks { mid_arrival $sink }]] / [llength $sinks]}]

        # nearest leaf, then up the tree to the first net that leads enough
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
        }
        set net [dict get $parent [$best getName]]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            if {$register_arrival - [mid_arrival $source] >= $lead && [net_fanout $net] < $max_fanout} break
            if {![dict exists $parent [[$driver getInst] getName]]} break
            set net [dict get $parent [[$driver getInst] getName]]
        }
        # the wire to the pin takes back some of the lead, so go up again while it falls short, and
        # keep the best net if none leads enough
        set iterm [$inst findITerm $pin]
        set best_net $net
        set best_got -1e9
        while {1} {
            $iterm connect $net
            estimate_parasitics -placement
            set got [expr {$register_arrival - [mid_arrival $inst_name/$pin]}]
            if {$got > $best_got && [net_fanout $net] <= $max_fanout} { set best_net $net; set best_got $got }
            set driver [$net getFirstOutput]
            if {($got >= $lead && [net_fanout $net] <= $max_fanout) || $driver eq "NULL" || ![dict exists $parent [[$driver getInst] getName]]} break
            $iterm disconnect
            set net [dict get $parent [[$driver getInst] getName]]
        }
        if {$net ne $best_net} {
            $iterm disconnect
            $iterm connect $best_net
            estimate_parasitics -placement
        }
        dict set joined $inst_name/$pin [format %.3f $best_got]
    }
    return $joined
}
