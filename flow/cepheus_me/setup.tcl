foreach script [glob flow/common/*.tcl] { source $script }

set design cepheus_me
set build  $::env(BUILD_DIR)/$design
# Layout sessions time the slow and fast corners together, in every mode after placement. A timing
# view is written with its corner alone.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow fast"}]
set corner  [lindex $corners 0]
set srams  {RM_IHPSG13_1P_256x32_c2_bm_bist}

read_kit $corners $srams

# The engine comes in as its abstract, one Liberty view for each corner.
set engine_views $::env(BUILD_DIR)/me_engine/abstract
read_lef $engine_views/me_engine.lef
foreach view_corner $corners {
    read_corner_library $view_corner $engine_views/me_engine_$view_corner.lib
}

set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

set_thread_count $::env(NUM_THREADS)

# Timing groups reported at each stage.
set timing_groups {
    "line buffer SRAM read" *u_prevfield*_ram*  *
    "above row SRAM read"   *u_above_ram*       *
    "reorder SRAM read"     *u_reorder_ram*     *
    "into the engines"      *                   u_engine*
    "out of the engines"    u_engine*           *
}

# The TAP keeps its plain registers and stays out of the chains, so that it works in every mode. The
# top's own registers form chains 16 to 23.
set scan_exclude {u_tap.*}
set scan_chains  {16 17 18 19 20 21 22 23}

set layout_modes {func shift mbist capture}

# Spare bundles for metal-only fixes, as {region cells bundles}.
set spare_regions {
    split u_stream_split.* 7
    merge u_output_merge.* 7
    cfg   u_cfg_decoder.*  6
    tap   u_tap.*          4
}
