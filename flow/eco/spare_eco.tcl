# METAL-ONLY ECO
# Every cell as a dictionary of {master x y orientation status} by name, and every signal pin's net
# by instance/pin.
proc base_layers {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc pin_nets {block} {
    set pins [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $pins
}

# Applies a netlist edit that rewires spares, takes the wires off every net whose pins changed and
# routes them globally again. The spares and their tie nets are freed of dont_touch for the edit,
# which the database would otherwise refuse, and held again after it. Fails if a cell was added,
# removed, resized or moved. Returns the nets to route.
proc apply_spare_edit {block edit {keep_gained 0}} {
    if {![file readable $edit]} { error "no edit file $edit" }
    set cells [base_layers $block]
    set pins [pin_nets $block]

    set held {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} continue
        lappend held $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $held} { lappend held $net }
        }
    }
    foreach object $held { $object setDoNotTouch 0 }

    global_route -start_incremental
    uplevel #0 [list source $edit]

    check_base_layers $block $cells

    set nets {}
    set losing {}
    dict for {pin net} [pin_nets $block] {
        set before [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        if {$before eq $net} continue
        foreach name [list $before $net] {
            if {$name ne "" && $name ni $nets} { lappend nets $name }
        }
        if {$before ne "" && $before ni $losing} { lappend losing $before }
    }
    if {![llength $nets]} { error "the edit in $edit changed no connection" }

    # A net that only gains pins keeps its wires where keep_gained is set, and the router adds the
    # branches to the new pins. Every other net of the edit is routed anew.
    set routed {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && (!$keep_gained || $name in $losing)} { odb::dbWire_destroy $wire }
        lappend routed $net
    }
    global_route -end_incremental
    foreach object $held { $object setDoNotTouch 1 }
    return $routed
}

# Holds the layout to the cells that it had before the edit: none added, removed, resized or moved.
proc check_base_layers {block cells} {
    set now [base_layers $block]
    set added [lmap name [dict keys $now] { if {[dict exists $cells $name]} continue; set name }]
    set removed [lmap name [dict keys $cells] { if {[dict exists $now $name]} continue; set name }]
    set changed [lmap name [dict keys $now] {
        if {![dict exists $cells $name] || [dict get $cells $name] eq [dict get $now $name]} continue
        set name
    }]
    if {[llength $added] || [llength $removed] || [llength $changed]} {
        error "the base layers changed: [llength $added] cells added ([lindex $added 0]),\
               [llength $removed] removed ([lindex $removed 0]), [llength $changed] resized or moved ([lindex $changed 0])"
    }
    return [dict size $now]
}
