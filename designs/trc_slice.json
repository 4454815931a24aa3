{
 "top": "trc_slice",
 "files": [
  "rtl/common/*.sv",
  "rtl/slice/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "trc_tb",
  "files": [
   "rtl/top/*.sv",
   "model/macros/fakeram_256x128.sv",
   "model/macros/fakeram_256x64.sv",
   "model/trc_model_pkg.sv",
   "tb/*.sv"
  ],
  "inc": [],
  "instance": "dut.u_slice_0",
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
 "model": "model/trc_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/trc_slice/config.mk",
  "sdc": [
   "sdc/trc_slice_func.sdc",
   "sdc/trc_slice_shift.sdc"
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
