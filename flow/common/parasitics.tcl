# CORNER PARASITICS
# Sheet and via resistance of each layer in the technology LEF, as {layer ohms ..}.
proc lef_resistance {lef} {
    set values {}
    set layer ""
    set source [open $lef]
    foreach line [split [read $source] \n] {
        set words [string trim $line]
        if {[regexp {^LAYER (\S+)$} $words -> name]} {
            set layer $name
        } elseif {$layer ne "" && [regexp {^END (\S+)$} $words -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^RESISTANCE (?:RPERSQ )?([0-9.eE+-]+) ;$} $words -> ohms]} {
            dict set values $layer $ohms
        }
    }
    close $source
    if {![dict size $values]} { error "no layer resistance in $lef" }
    return $values
}

# Extracts the routed block with the kit's rules and writes final_slow, final_typ and final_fast.spef,
# with final.spef a copy of the typical one. The slow corner takes maximum RC and the fast corner
# minimum RC, as in sign-off.
proc write_corner_parasitics {build} {
    # From the floorplan on, the layout holds the wire estimates' figures as layer resistance (Via1 at
    # 2 ohms, not 20). Extraction takes the technology LEF's values, which sign-off counts, and the
    # layout then gets its own back. Without -lef_res the extraction would leave the vias out.
    set tech [ord::get_db_tech]
    set held {}
    dict for {name ohms} [lef_resistance $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "the layout has no layer $name" }
        dict set held $name [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
        -lef_res
    write_spef $build/final_typ.spef
    dict for {name ohms} $held { [$tech findLayer $name] setResistance $ohms }

    # The rules are nominal only and the corners differ from them in capacitance alone, so the unit's scale carries the spread.
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $build/final_typ.spef]
        set target [open $build/final_$corner.spef w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                puts $target "*C_UNIT $scale PF"
                set scaled 1
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$scaled} { error "final_typ.spef has no capacitance unit of 1 PF to scale" }
    }
    file copy -force $build/final_typ.spef $build/final.spef
}

# Each scene reads the file of its own corner, the last word of its name (func_slow reads
# PREFIX_slow.spef). A path reads a partition's file into that instance.
proc read_scene_parasitics {prefix {path ""}} {
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    foreach scene [sta::scenes] {
        set name [get_name $scene]
        set file ${prefix}_[lindex [split $name _] end].spef
        if {![file exists $file]} { error "scene $name has no parasitics file $file" }
        read_spef -corner $name {*}$options $file
    }
}
