{
 "top": "vfe_top",
 "files": [
  "rtl/vfe_pkg.sv",
  "rtl/vfe_clock_gate.sv",
  "rtl/vfe_core.sv",
  "rtl/vfe_crossing.sv",
  "rtl/vfe_csr.sv",
  "rtl/vfe_csr_byte.sv",
  "rtl/vfe_drain.sv",
  "rtl/vfe_hash.sv",
  "rtl/vfe_input.sv",
  "rtl/vfe_lane.sv",
  "rtl/vfe_lane_array.sv",
  "rtl/vfe_maxpool.sv",
  "rtl/vfe_mlp.sv",
  "rtl/vfe_quant.sv",
  "rtl/vfe_requant.sv",
  "rtl/vfe_requant_pool.sv",
  "rtl/vfe_sites.sv",
  "rtl/vfe_sram_feature.sv",
  "rtl/vfe_sram_hash.sv",
  "rtl/vfe_sram_site.sv",
  "rtl/vfe_sram_weight.sv",
  "rtl/vfe_top.sv",
  "rtl/vfe_weight_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  },
  {
   "port": "lite_clk",
   "period_ns": 1.875,
   "target_ns": 1.875
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "lite_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "vfe_tb",
  "files": [
   "sim/sram_log_pkg.sv",
   "model/vfe_model_pkg.sv",
   "tb/vfe_bench_pkg.sv",
   "tb/vfe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=tiles +seed=2",
   "+test=caps +seed=3",
   "+test=patches +seed=4",
   "+test=core_reset +seed=5",
   "+test=lite_reset +seed=6",
   "+test=window +seed=7",
   "+test=enable +seed=8",
   "+test=random +seed=9"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/vfe_model_pkg.sv",
 "macros": [
  "fakeram7_256x34",
  "fakeram7_256x32",
  "fakeram7_64x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/common.tcl",
  "sdc": [
   "constraints/vfe_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}