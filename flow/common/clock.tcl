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

# Gives each detached clock pin a buffer of its own beside the macro, so that the pin sees a sharp
# edge, and joins the buffer to the tree that grew from the pin's old net, at the last net up from the
# leaf buffer nearest the macro that leads the registers' mean arrival by the given time and has room
# under the fanout limit. The old net, at the tree's root, is never taken. A macro's two clock pins share no net, because a wire between them runs
# along the macro's pin row and crowds the pins beside it.
# Returns the lead that each buffer gave, as {instance/pins lead ..}.
proc attach_macro_clocks {block detached lead buffer_master {max_fanout 8}} {
    set groups [dict create]
    foreach {inst_name pin net_name} $detached {
        dict lappend groups [list $inst_name $net_name $pin] $pin
    }
    set joined {}
    set index 0
    dict for {key pins} $groups {
        lassign $key inst_name net_name
        set inst [$block findInst $inst_name]
        set box [[$inst findITerm [lindex $pins 0]] getBBox]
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
            error "no leaf buffer grew from $net_name for $inst_name"
        }
        set register_arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks { mid_arrival $sink }]] / [llength $sinks]}]

        # the macro's own clock buffer
        set name macro_clock_buffer_$index
        incr index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block ${name}_net]
        $buffered setSigType CLOCK
        [$buffer findITerm X] connect $buffered
        foreach pin $pins { [$inst findITerm $pin] connect $buffered }
        set input [$buffer findITerm A]

        # nearest leaf, then up the tree until the buffer leads enough from a net with room
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
        }
        set net [dict get $parent [$best getName]]
        set best_net ""
        set best_got -1e9
        while {1} {
            $input connect $net
            estimate_parasitics -placement
            set got [expr {$register_arrival - [mid_arrival $inst_name/[lindex $pins 0]]}]
            set room [expr {[net_fanout $net] <= $max_fanout}]
            if {$room && $got > $best_got} { set best_net $net; set best_got $got }
            if {$room && $got >= $lead} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $parent [[$driver getInst] getName]]} break
            # The old net is the tree's root, behind the engine's root gate or the top's clock mux,
            # both weak drivers. A buffer there slowed the edge of a whole engine's tree by 0.58 ns.
            if {[dict get $parent [[$driver getInst] getName]] eq [$block findNet $net_name]} break
            $input disconnect
            set net [dict get $parent [[$driver getInst] getName]]
        }
        if {$best_net eq ""} {
            error "no net of the tree has room for the clock buffer of $inst_name"
        }
        if {$net ne $best_net} {
            $input disconnect
            $input connect $best_net
            estimate_parasitics -placement
        }
        dict set joined $inst_name/[join $pins ,] [format %.3f $best_got]
    }
    return $joined
}

# UNGATED BRANCH BALANCE
# Clock pins reached from a net through buffers, inverters and clock gates, as instance/CLK names.
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$load findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[$load findITerm Y] getNet]
            } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
                lappend queue [[$load findITerm GCLK] getNet]
            } elseif {$pin eq "CLK"} {
                lappend sinks "[$load getName]/CLK"
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { mid_arrival $pin }]] / double([llength $pins])}
}

# The tree builder reads the root clock gate as quicker than it is, so the registers on the ungated
# branch beside it come early (0.6 ns at slow). Buffers go in series at the head of the ungated
# branch until its registers' mean arrival is within the tolerance of the gated registers' mean.
# Returns the buffers added and the gap left, in ns.
proc balance_ungated_branch {block gate_name buffer_master tolerance {most 12}} {
    set gate [$block findInst $gate_name]
    set root [[$gate findITerm CLK] getNet]
    set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} { lappend loads $iterm }
    }
    set ungated {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend ungated {*}[clock_sinks [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp_* $master]} {
            lappend ungated "[$inst getName]/CLK"
        } elseif {[string match sg13g2_slgcp_* $master]} {
            lappend ungated {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        }
    }
    set added 0
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $gated] - [mean_arrival $ungated]}]
    lassign [$gate getLocation] x y
    while {$gap > $tolerance && $added < $most} {
        set name ungated_balance_$added
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $branch
        set loads [list [$buffer findITerm A]]
        incr added
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $gated] - [mean_arrival $ungated]}]
    }
    return [list $added [format %.3f $gap]]
}
