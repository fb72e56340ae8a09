# ENGINE PIN GATE AREAS
# The engines' abstracts carry no gate area at their input pins, so the router's antenna check
# cannot see a long wire into an engine. Each input pin is given the gate area that it drives inside
# the engine, read from the engine's final DEF, and the router's repair then treats it as a gate.
proc engine_gate_areas {block master_name def_path} {
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend inputs [$mterm getName] }
    }

    # Cell masters and the nets behind the input ports, from the DEF's components and nets.
    set source [open $def_path]
    set section ""
    set masters [dict create]
    set entry ""
    set loads [dict create]
    while {[gets $source line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            COMPONENTS { set section components; continue }
            NETS       { set section nets; continue }
            END        { set section ""; continue }
        }
        if {$section eq "components" && [lindex $words 0] eq "-"} {
            dict set masters [string map {\\ ""} [lindex $words 1]] [lindex $words 2]
        } elseif {$section eq "nets"} {
            if {[lindex $words 0] eq "-"} { set entry "" }
            if {$entry ne "done"} { append entry " " [lindex [split $line +] 0] }
            if {[string match *+* $line] || [string match *\;* $line]} {
                if {$entry ne "done"} {
                    set pins [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $entry]
                    set port ""
                    set cells {}
                    foreach {- inst pin} $pins {
                        if {$inst eq "PIN"} { set port $pin } else { lappend cells [string map {\\ ""} $inst] $pin }
                    }
                    if {$port ne ""} { dict set loads $port $cells }
                }
                set entry done
            }
        }
    }
    close $source

    set given 0
    foreach port $inputs {
        if {![dict exists $loads $port]} { error "$def_path has no net at input $port" }
        set area 0.0
        foreach {inst pin} [dict get $loads $port] {
            if {![dict exists $masters $inst]} { error "$def_path has no component $inst" }
            set cell_master [[ord::get_db] findMaster [dict get $masters $inst]]
            if {$cell_master eq "NULL"} continue
            set model [[$cell_master findMTerm $pin] getDefaultAntennaModel]
            if {$model eq "NULL"} continue
            foreach gate [$model getGateArea] { set area [expr {$area + [lindex $gate 0]}] }
        }
        if {$area <= 0} { error "input $port of $master_name drives no gate in $def_path" }
        [[$master findMTerm $port] createDefaultAntennaModel] addGateAreaEntry $area
        incr given
    }
    return $given
}
