{
 "top": "apc",
 "files": [
  "rtl/apc_pkg.sv",
  "rtl/apc.sv",
  "rtl/apc_async_fifo.sv",
  "rtl/apc_clock_gate.sv",
  "rtl/apc_directory.sv",
  "rtl/apc_dma_bridge.sv",
  "rtl/apc_fill.sv",
  "rtl/apc_ingress.sv",
  "rtl/apc_issue.sv",
  "rtl/apc_prefetch.sv",
  "rtl/apc_release.sv",
  "rtl/apc_reset_sync.sv",
  "rtl/apc_response.sv",
  "rtl/apc_rf_128x64.sv",
  "rtl/apc_rf_64x64.sv",
  "rtl/apc_scoreboard.sv",
  "rtl/apc_sram_128x64.sv",
  "rtl/apc_sram_256x128.sv",
  "rtl/apc_sync.sv",
  "rtl/apc_victim.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0526,
   "target_ns": 1.0526
  },
  {
   "port": "noc_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "noc_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "apc_tb",
  "files": [
   "tb/apc_model_pkg.sv",
   "tb/apc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 4,
  "plusargs": [
   "+test=workload",
   "+test=burst",
   "+test=idle",
   "+test=hazards",
   "+test=limits",
   "+test=errors",
   "+test=prefetch",
   "+test=config_traffic",
   "+test=core_reset",
   "+test=noc_reset",
   "+test=both_resets",
   "+test=random +seed=7"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/apc_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/apc_func.sdc",
   "constraints/apc_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
