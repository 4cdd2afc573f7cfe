rtl/l0tp_pkg.sv
rtl/l0tp_sram.sv
rtl/l0tp_clock_gate.sv
rtl/l0tp_sync.sv
rtl/l0tp_reset_sync.sv
rtl/prim_ingress.sv
rtl/frame_ctrl.sv
rtl/ref_queue.sv
rtl/cand_builder_capture.sv
rtl/cand_builder.sv
rtl/ring_station.sv
rtl/mask_eval_reg.sv
rtl/mask_eval_regs.sv
rtl/mask_eval_input.sv
rtl/mask_eval_detector.sv
rtl/mask_eval.sv
rtl/req_resolver_tokens.sv
rtl/req_resolver_downscale.sv
rtl/req_resolver.sv
rtl/req_output.sv
rtl/ring_if_collector.sv
rtl/ring_if_serializer.sv
rtl/ring_if_master.sv
rtl/ring_if.sv
rtl/top_regs.sv
rtl/l0tp_top.sv
