{
 "top": "frb_top",
 "files": [
  "rtl/frb_pkg.sv",
  "rtl/frb_bank.sv",
  "rtl/frb_clock_gate.sv",
  "rtl/frb_crossbar.sv",
  "rtl/frb_desc_builder.sv",
  "rtl/frb_dispatch.sv",
  "rtl/frb_expander.sv",
  "rtl/frb_frame_ctrl.sv",
  "rtl/frb_gather.sv",
  "rtl/frb_input_port.sv",
  "rtl/frb_issue.sv",
  "rtl/frb_lane.sv",
  "rtl/frb_packer.sv",
  "rtl/frb_reset_tree.sv",
  "rtl/frb_ring_tester.sv",
  "rtl/frb_row_stage.sv",
  "rtl/frb_sram_2p128x64.sv",
  "rtl/frb_sram_sp256x64.sv",
  "rtl/frb_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "frb_tb",
  "files": [
   "tb/frb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=forward",
   "+test=parent0",
   "+test=frames",
   "+test=wrap",
   "+test=boxes",
   "+test=stalls",
   "+test=reset",
   "+test=reset_random",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/frb_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/frb_func.sdc"
  ]
 },
 "goal": {
  "figure": "insertions_per_bank_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
