foreach script [glob flow/common/*.tcl] { source $script }

set design me_engine
set build  $::env(BUILD_DIR)/$design
# Layout sessions time the slow and fast corners together, in every mode after placement. A timing
# view is written with its corner alone.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow fast"}]
set corner  [lindex $corners 0]
set srams  {RM_IHPSG13_1P_256x64_c2_bm_bist}

read_kit $corners $srams

# Probe, spare-hold and the second-drive reset flop stay out, as in synthesis. The clock gates are
# placed by the RTL and by synthesis only.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

set_thread_count $::env(NUM_THREADS)

# Timing groups reported at each stage: the window SRAMs' read capture and the stages of the 13-cycle
# decision loop, from the lane sums through the decision and the left fetch descriptor to the SRAM
# address.
set timing_groups {
    "SRAM read capture"      u_store.u_*  u_store.*
    "SRAM read, any end"     u_store.u_*  *
    "lanes to decision"      g_lane*      u_decision.*
    "decision"               u_decision.* u_decision.*
    "decision to fetch"      u_decision.* u_fetch.*
    "fetch to SRAM address"  u_fetch.*    u_store.u_*
    "SRAM address, any start" *           u_store.u_*
}

# Every register of the engine is scanned, in four chains.
set scan_exclude {}
set scan_chains  {0 1 2 3}

set layout_modes {func shift mbist capture}

# Spare bundles for metal-only fixes, as {region cells bundles}.
set spare_regions {
    decision u_decision.* 7
    cand     u_cand.*     6
    fetch    u_fetch.*    5
}
