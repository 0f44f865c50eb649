{
 "top": "mds_top",
 "files": [
  "rtl/mds_clock_mux.sv",
  "rtl/mds_clock_gate.sv",
  "rtl/mds_delay_cell.sv",
  "rtl/mds_sync.sv",
  "rtl/mds_reset_sync.sv",
  "rtl/mds_sram_1p.sv",
  "rtl/mds_group_clocking.sv",
  "rtl/mds_sample_input.sv",
  "rtl/mds_sova.sv",
  "rtl/mds_run_detector.sv",
  "rtl/mds_segment_summarizer.sv",
  "rtl/mds_event_fifo.sv",
  "rtl/mds_group_regs.sv",
  "rtl/mds_group.sv",
  "rtl/mds_sram_2p.sv",
  "rtl/mds_clock_reset.sv",
  "rtl/mds_ring_node.sv",
  "rtl/mds_correlator.sv",
  "rtl/mds_region_merger.sv",
  "rtl/mds_record_output.sv",
  "rtl/mds_defect_log.sv",
  "rtl/mds_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.0,
   "target_ns": 7.0
  },
  {
   "port": "grp_clk0",
   "period_ns": 7.0,
   "target_ns": 7.0
  },
  {
   "port": "grp_clk1",
   "period_ns": 7.0,
   "target_ns": 7.0
  },
  {
   "port": "grp_clk2",
   "period_ns": 7.0,
   "target_ns": 7.0
  },
  {
   "port": "grp_clk3",
   "period_ns": 7.0,
   "target_ns": 7.0
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "mds_top_tb",
  "files": [
   "tb/mds_top_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=slow_clock",
   "+test=resets",
   "+test=reset_min",
   "+test=backpressure",
   "+test=log_race",
   "+test=review",
   "+test=stop_order",
   "+test=ring_release",
   "+test=idle_end",
   "+test=intake",
   "+test=intake_rate"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/top.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "mds_group"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/mds_top/config.mk",
  "sdc": [
   "constraints/mds_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
