# KIT VIEWS
# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C. Every corner's libraries are
# read, and the modes' scenes pick them by library name, so that a layout session times the slow and
# fast corners together and hold is repaired at both.
proc read_kit {corners srams} {
    set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

    # The sign-off reads the flow platform's technology and cell LEFs, whose via rules differ
    # from the kit's copies, so the layout is built on those. An SRAM that the platform lacks
    # comes from the kit.
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach sram $srams {
        if {[file exists $platform/$sram.lef]} {
            read_lef $platform/$sram.lef
        } else {
            read_lef $kit/sg13g2_sram/lef/$sram.lef
        }
    }

    set ::scene_corners $corners
    set ::scene_libraries [dict create]
    foreach corner $corners {
        set cells sg13g2_stdcell_[dict get $cell_corner $corner]
        read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
        dict lappend ::scene_libraries $corner $cells
        foreach sram $srams {
            set view ${sram}_[dict get $sram_corner $corner]
            read_liberty $kit/sg13g2_sram/lib/$view.lib
            dict lappend ::scene_libraries $corner $view
        }
    }
}

# A library of one corner beyond the kit's, such as a partition's timing view.
proc read_corner_library {corner path} {
    read_liberty $path
    dict lappend ::scene_libraries $corner [file rootname [file tail $path]]
}

# MODES AND SCENES
# Reads each mode's constraints, func from the layout SDC and the test modes from the sign-off's own,
# and gives every mode a scene at each corner, so that repair sees shift and BIST paths too. Commands
# that follow apply to the first mode. Read again after the tree is built, so that the port budgets
# follow it.
proc read_modes {design modes} {
    foreach mode $modes {
        set file constraints/$design/[expr {$mode eq "func" ? "flow" : $mode}].sdc
        read_sdc -mode $mode $file
        foreach corner $::scene_corners {
            set scene ${mode}_$corner
            if {$scene in [sta::scenes]} continue
            define_scene $scene -mode $mode -liberty [dict get $::scene_libraries $corner]
        }
    }
    set ::modes_read $modes
    set_mode [lindex $modes 0]
}

# Propagated clocks in every mode read, once the tree is built.
proc propagate_clocks {} {
    foreach mode $::modes_read {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::modes_read 0]
}

# WIRE ESTIMATES
# Per-layer values fitted to the kit's extraction rules, in kohm and pF per um. The LEF's own sheet
# figures leave out vias and neighbours and read about five times too fast.
proc set_wire_estimates {} {
    set_layer_rc -layer Metal1 -resistance 8.5e-3 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.5e-3 -capacitance 1.7e-4
    set_layer_rc -layer Metal3 -resistance 1.5e-3 -capacitance 1.8e-4
    set_layer_rc -layer Metal4 -resistance 6.3e-4 -capacitance 1.7e-4
    set_layer_rc -layer Metal5 -resistance 6.8e-4 -capacitance 8.6e-5
    set_layer_rc -via Via1 -resistance 2.0e-3
    set_layer_rc -via Via2 -resistance 2.0e-3
    set_layer_rc -via Via3 -resistance 2.0e-3
    set_layer_rc -via Via4 -resistance 2.0e-3
    set_layer_rc -via TopVia1 -resistance 4.0e-4
    set_layer_rc -via TopVia2 -resistance 2.2e-4
    set_wire_rc -signal -resistance 2.1e-3 -capacitance 1.7e-4
    set_wire_rc -clock -resistance 2.5e-3 -capacitance 1.4e-4
}

# ROUTING TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 um across, 0.42 um up), which the kit's
# default tracks miss.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# STAGE OUTPUT
proc save_stage {build stage} {
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
