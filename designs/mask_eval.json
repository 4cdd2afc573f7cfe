{
 "top": "mask_eval",
 "files": [
  "rtl/l0tp_pkg.sv",
  "rtl/l0tp_clock_gate.sv",
  "rtl/ring_station.sv",
  "rtl/mask_eval_reg.sv",
  "rtl/mask_eval_regs.sv",
  "rtl/mask_eval_input.sv",
  "rtl/mask_eval_detector.sv",
  "rtl/mask_eval.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.62,
   "target_ns": 9.62
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "l0tp_tb",
  "files": [
   "tb/files.f"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_mask_eval_0",
  "plusargs": [
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/l0tp_model.py",
 "macros": [],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mask_eval.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Open Logic, olo_base_chunker, section Description"
  ]
 }
}