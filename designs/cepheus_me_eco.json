{
 "top": "cepheus_me",
 "files": [
  "build/eco/src/rtl/me_pkg.sv",
  "build/eco/src/rtl/cm_clock_gate.sv",
  "build/eco/src/rtl/cm_clock_mux.sv",
  "build/eco/src/rtl/cm_mbist.sv",
  "build/eco/src/rtl/cm_reset_sync.sv",
  "build/eco/src/rtl/cm_sram_256x32.sv",
  "build/eco/src/rtl/cm_sync2.sv",
  "build/eco/src/rtl/me_cand_gen.sv",
  "build/eco/src/rtl/me_decision.sv",
  "build/eco/src/rtl/me_engine.sv",
  "build/eco/src/rtl/me_engine_regs.sv",
  "build/eco/src/rtl/me_fetch_desc.sv",
  "build/eco/src/rtl/me_fetch_seq.sv",
  "build/eco/src/rtl/me_hfilter.sv",
  "build/eco/src/rtl/me_lane.sv",
  "build/eco/src/rtl/me_patch_align.sv",
  "build/eco/src/rtl/me_window_fill.sv",
  "build/eco/src/rtl/me_window_store.sv",
  "build/eco/src/rtl/cme_cand_queue.sv",
  "build/eco/src/rtl/cme_cfg_decoder.sv",
  "build/eco/src/rtl/cme_line_buffers.sv",
  "build/eco/src/rtl/cme_output_merge.sv",
  "build/eco/src/rtl/cme_port_skid.sv",
  "build/eco/src/rtl/cme_stream_split.sv",
  "build/eco/src/rtl/cme_tap.sv",
  "build/eco/src/rtl/cme_upsampler.sv",
  "build/eco/src/rtl/cepheus_me.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.45,
   "target_ns": 6.45
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cepheus_me_tb",
  "files": [
   "build/eco/src/tb/cepheus_me_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/center_first"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=integer +then=flat",
   "+test=straddle +then=wrap",
   "+test=edges +then=ties",
   "+test=config",
   "+test=small +then=coarse",
   "+test=stalls +seed=1",
   "+test=resets",
   "+test=bist",
   "+test=stalls +seed=2 +case=idle",
   "+test=stalls +seed=3 +case=config"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/cepheus_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "me_engine"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cepheus_me/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_block_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
