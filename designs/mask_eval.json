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
   "rtl/l0tp_sram.sv",
   "rtl/l0tp_sync.sv",
   "rtl/l0tp_reset_sync.sv",
   "rtl/prim_ingress.sv",
   "rtl/frame_ctrl.sv",
   "rtl/ref_queue.sv",
   "rtl/cand_builder_capture.sv",
   "rtl/cand_builder.sv",
   "rtl/req_resolver_tokens.sv",
   "rtl/req_resolver_downscale.sv",
   "rtl/req_resolver.sv",
   "rtl/req_output.sv",
   "rtl/ring_if_collector.sv",
   "rtl/ring_if_serializer.sv",
   "rtl/ring_if_master.sv",
   "rtl/ring_if.sv",
   "rtl/top_regs.sv",
   "rtl/l0tp_top.sv",
   "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "tb/l0tp_tb_pkg.sv",
   "tb/prim_source.sv",
   "tb/ring_master.sv",
   "tb/handshake_monitor.sv",
   "tb/l0tp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_mask_eval_0",
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=3",
   "+test=masks",
   "+test=errors",
   "+test=overflow",
   "+test=refchange +case=refchange,refswitch",
   "+test=scrub",
   "+test=chunks",
   "+test=ring",
   "+test=reset_core +seed=1",
   "+test=reset_ring +seed=1",
   "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+7"
  ],
  "timescale": "1ns/1ps"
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