{
 "top": "me_engine",
 "files": [
  "rtl/me_pkg.sv",
  "rtl/cm_clock_gate.sv",
  "rtl/cm_mbist.sv",
  "rtl/me_cand_gen.sv",
  "rtl/me_decision.sv",
  "rtl/me_engine.sv",
  "rtl/me_engine_regs.sv",
  "rtl/me_fetch_desc.sv",
  "rtl/me_fetch_seq.sv",
  "rtl/me_hfilter.sv",
  "rtl/me_lane.sv",
  "rtl/me_patch_align.sv",
  "rtl/me_window_fill.sv",
  "rtl/me_window_store.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.45,
   "target_ns": 6.45
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "cepheus_me_tb",
  "files": [
   "rtl/cm_clock_mux.sv",
   "rtl/cm_reset_sync.sv",
   "rtl/cm_sram_256x32.sv",
   "rtl/cm_sync2.sv",
   "rtl/cme_cand_queue.sv",
   "rtl/cme_cfg_decoder.sv",
   "rtl/cme_line_buffers.sv",
   "rtl/cme_output_merge.sv",
   "rtl/cme_port_skid.sv",
   "rtl/cme_stream_split.sv",
   "rtl/cme_tap.sv",
   "rtl/cme_upsampler.sv",
   "rtl/cepheus_me.sv",
   "tb/cepheus_me_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/center_first"
  ],
  "seconds": 40,
  "instance": "dut.u_engine0",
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
 "model": "model/cepheus_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/me_engine/func.sdc"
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
