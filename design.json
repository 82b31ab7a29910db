{
 "top": "fireworm_chip",
 "files": [
  "rtl/fireworm_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_stage.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_512x64.sv",
  "rtl/sram_256x32.sv",
  "rtl/async_fifo.sv",
  "rtl/output_fifo.sv",
  "rtl/link_rx.sv",
  "rtl/code_gen.sv",
  "rtl/demod.sv",
  "rtl/tap_pair.sv",
  "rtl/tap_accum.sv",
  "rtl/ambient_share.sv",
  "rtl/weight_lane.sv",
  "rtl/estimator.sv",
  "rtl/cordic_stage.sv",
  "rtl/phase_amp.sv",
  "rtl/out_framer.sv",
  "rtl/cfg_ring.sv",
  "rtl/mbist.sv",
  "rtl/fireworm_core.sv",
  "rtl/fireworm_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "link_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "ring_clk",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "fireworm_tb",
  "files": [
   "tb/fireworm_model.sv",
   "tb/fireworm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 8,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=gaps +seed=2",
   "+test=max_subframes +seed=3",
   "+test=resets +seed=4",
   "+test=settings_race +seed=5",
   "+test=soft_reset_release,pause_seven +seed=6",
   "+test=ring_errors +seed=7",
   "+test=bist_midframe,output_path_steps +seed=8",
   "+test=bist_inject,bist_status +seed=9",
   "+test=link_stop,output_fifo_stop +seed=10",
   "+test=foreign +seed=11",
   "+test=model_vectors +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/fireworm_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "fireworm_core"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/fireworm_core/config.mk",
  "sdc": [
   "constraints/fireworm_chip/func.sdc"
  ]
 },
 "goal": {
  "figure": "depth_beats_per_link_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "VLSI Testing, chapter 5"
  ]
 }
}
