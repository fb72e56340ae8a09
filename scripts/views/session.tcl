# LIBRARIES AND NETLIST
# The sessions read the Liberty that the sign-off reads: the flow platform's cells and the kit's SRAMs.
# The kit's cell Liberty is a later revision with other delays.
proc read_timing_design {level corner netlist {engine_lib ""} {engine_lef ""}} {
    set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    set sram [dict get {me_engine RM_IHPSG13_1P_256x64_c2_bm_bist cepheus_me RM_IHPSG13_1P_256x32_c2_bm_bist} $level]
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    if {[file exists $platform/lef/$sram.lef]} {
        read_lef $platform/lef/$sram.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib
    if {$engine_lib ne ""} {
        read_lef $engine_lef
        read_liberty $engine_lib
    }
    read_verilog $netlist
    link_design $level
}

# ANALYSIS
# Settings of the sign-off's timing sessions.
proc set_signoff_analysis {} {
    foreach clock [all_clocks] { set_propagated_clock $clock }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# PORT SLACKS
# Rows of the worst setup and hold slack from or to every port, in ns, "-" where no path is timed,
# and each endpoint whose worst path starts or ends at a port, as the sign-off lists them.
proc write_port_slacks {file} {
    set out [open $file w]
    foreach {direction ports option} [list in [all_inputs] -from out [all_outputs] -to] {
        foreach port [lsort [lmap port $ports { get_full_name $port }]] {
            set row [list port $port $direction]
            foreach side {max min} {
                lappend row [worst_port_slack [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]]
            }
            puts $out [join $row \t]
        }
    }

    # The worst path from any data input to each endpoint that one reaches, and the worst path into
    # each output. An endpoint is keyed without its input, since another extraction can put either
    # of two inputs first where they come within a few picoseconds of each other.
    set clock_sources [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_sources} { lappend data_inputs $port }
    }
    foreach side {max min} {
        foreach end [find_timing_paths -from $data_inputs -path_delay $side -group_path_count 10000000 \
                         -endpoint_path_count 1] {
            set finish [get_property $end endpoint]
            if {[$finish is_top_level_port]} continue
            puts $out [join [list end $side [get_full_name $finish] [get_full_name [get_property $end startpoint]] \
                                 [format %.6f [get_property $end slack]]] \t]
        }
        foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 10000000 \
                         -endpoint_path_count 1] {
            puts $out [join [list end $side [get_full_name [get_property $end endpoint]] \
                                 [get_full_name [get_property $end startpoint]] [format %.6f [get_property $end slack]]] \t]
        }
    }
    close $out
}

proc worst_port_slack {ends} {
    if {![llength $ends]} { return - }
    format %.6f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}
