# KIT VIEWS
# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C. With more than one corner
# the session times them all, so that hold is repaired at the fast corner as well as the slow one.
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

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$which $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
        foreach sram $srams {
            read_liberty {*}$which $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib
        }
    }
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
