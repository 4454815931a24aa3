{
 "top": "trc_top",
 "files": [
  "build/trc_top_log_wrap_clear/source/rtl/common/*.sv",
  "build/trc_top_log_wrap_clear/source/rtl/slice/*.sv",
  "build/trc_top_log_wrap_clear/source/rtl/top/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "test_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "trc_tb",
  "files": [
   "build/trc_top_log_wrap_clear/source/model/trc_model_pkg.sv",
   "build/trc_top_log_wrap_clear/source/tb/*.sv"
  ],
  "inc": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backlog",
   "+test=export",
   "+test=sketch",
   "+test=saturate",
   "+test=heavy",
   "+test=roots",
   "+test=register",
   "+test=resets",
   "+test=reset_transfers",
   "+test=shift",
   "+test=shift_load"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/trc_top_log_wrap_clear/source/model/trc_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x128",
  "fakeram_256x64",
  "trc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "eco/log_wrap_clear/config.mk",
  "sdc": [
   "sdc/trc_top_func.sdc",
   "sdc/trc_top_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_headers_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
