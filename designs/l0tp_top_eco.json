{
 "top": "l0tp_top",
 "files": [
  "build/eco/src/rtl/l0tp_pkg.sv",
  "build/eco/src/rtl/l0tp_sram.sv",
  "build/eco/src/rtl/l0tp_clock_gate.sv",
  "build/eco/src/rtl/l0tp_sync.sv",
  "build/eco/src/rtl/l0tp_reset_sync.sv",
  "build/eco/src/rtl/prim_ingress.sv",
  "build/eco/src/rtl/frame_ctrl.sv",
  "build/eco/src/rtl/ref_queue.sv",
  "build/eco/src/rtl/cand_builder_capture.sv",
  "build/eco/src/rtl/cand_builder.sv",
  "build/eco/src/rtl/ring_station.sv",
  "build/eco/src/rtl/mask_eval_reg.sv",
  "build/eco/src/rtl/mask_eval_regs.sv",
  "build/eco/src/rtl/mask_eval_input.sv",
  "build/eco/src/rtl/mask_eval_detector.sv",
  "build/eco/src/rtl/mask_eval.sv",
  "build/eco/src/rtl/req_resolver_tokens.sv",
  "build/eco/src/rtl/req_resolver_downscale.sv",
  "build/eco/src/rtl/req_resolver.sv",
  "build/eco/src/rtl/req_output.sv",
  "build/eco/src/rtl/ring_if_collector.sv",
  "build/eco/src/rtl/ring_if_serializer.sv",
  "build/eco/src/rtl/ring_if_master.sv",
  "build/eco/src/rtl/ring_if.sv",
  "build/eco/src/rtl/top_regs.sv",
  "build/eco/src/rtl/l0tp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.62,
   "target_ns": 9.62
  },
  {
   "port": "ring_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "l0tp_tb",
  "files": [
   "build/eco/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "build/eco/src/tb/l0tp_tb_pkg.sv",
   "build/eco/src/tb/prim_source.sv",
   "build/eco/src/tb/ring_master.sv",
   "build/eco/src/tb/handshake_monitor.sv",
   "build/eco/src/tb/l0tp_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/eco/src/tests/cases",
   "+test=backpressure +seed=3 +cases=build/eco/src/tests/cases",
   "+test=masks +cases=build/eco/src/tests/cases",
   "+test=errors +cases=build/eco/src/tests/cases",
   "+test=overflow +cases=build/eco/src/tests/cases",
   "+test=refchange +case=refchange,refswitch +cases=build/eco/src/tests/cases",
   "+test=scrub +cases=build/eco/src/tests/cases",
   "+test=chunks +cases=build/eco/src/tests/cases",
   "+test=ring +cases=build/eco/src/tests/cases",
   "+test=reset_core +seed=1 +cases=build/eco/src/tests/cases",
   "+test=reset_ring +seed=1 +cases=build/eco/src/tests/cases",
   "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/src/tests/cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "build/eco/src/doc/specification.rst",
 "model": "build/eco/src/model/l0tp_model.py",
 "macros": [
  {
   "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
   "model": "build/eco/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  },
  {
   "name": "mask_eval",
   "rtl": "build/eco/src/rtl/mask_eval.sv"
  }
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/l0tp_top.func.sdc"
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
