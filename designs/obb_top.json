{
 "top": "obb_top",
 "files": [
  "rtl/obb_axi_slave.sv",
  "rtl/obb_clock_gate.sv",
  "rtl/obb_clock_reset.sv",
  "rtl/obb_counters.sv",
  "rtl/obb_directory_control.sv",
  "rtl/obb_group_queue.sv",
  "rtl/obb_ingress.sv",
  "rtl/obb_lookup.sv",
  "rtl/obb_merge.sv",
  "rtl/obb_mix.sv",
  "rtl/obb_record_station.sv",
  "rtl/obb_reset_sync.sv",
  "rtl/obb_side_engine.sv",
  "rtl/obb_slice.sv",
  "rtl/obb_slice_group.sv",
  "rtl/obb_spine_station.sv",
  "rtl/obb_sram_2048x39.sv",
  "rtl/obb_sram_256x128.sv",
  "rtl/obb_steer_queue.sv",
  "rtl/obb_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "obb_tb",
  "files": [
   "model/obb_model_pkg.sv",
   "tb/obb_tb.sv"
  ],
  "inc": [],
  "plusargs": [
   "+test=smoke",
   "+test=spacing",
   "+test=workload",
   "+test=latency",
   "+test=directory_fill",
   "+test=row_reuse",
   "+test=commands",
   "+test=book_clear",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_both",
   "+test=random +seed=7"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/obb_model_pkg.sv",
 "macros": [
  "fakeram7_2048x39",
  "fakeram_256x128",
  "obb_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/obb_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_quotes_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
