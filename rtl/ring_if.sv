// Configuration ring interface

module ring_if
  import l0tp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_pin_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_rst_pin_n,
  input  logic       scan_mode,

  // ring pins, ring_clk
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  input  logic       ring_in_last,
  output logic       ring_in_ready,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic       ring_out_last,
  input  logic       ring_out_ready,

  // core byte ring, clk
  output logic [7:0] tx_data,
  output logic       tx_valid,
  output logic       tx_last,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_last
);

  localparam int MSG_W = 8 * RING_BYTES;

  logic             either_rst_pin_n;
  // also sampled by the ring side's view of the core
  /* verilator lint_off SYNCASYNCNET */
  logic             ring_cross_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             core_cross_rst_n;
  logic             ring_side_up;
  logic             core_side_up;
  logic [MSG_W-1:0] request_message;
  logic [MSG_W-1:0] response_message;
  logic             request;
  logic             request_sync;
  logic             request_ack;
  logic             request_ack_sync;
  logic             response_request;
  logic             response_request_sync;
  logic             response_ack;
  logic             response_ack_sync;
  logic             response_loaded;
  logic             core_idle;
  logic             core_idle_sync;

  // Either reset clears both halves of the crossing. Each half releases
  // through a synchronizer of its own domain. The handshake flops that a
  // domain's own logic reads keep that domain's reset and are cleared
  // synchronously while the other side is seen down, so a reset of one domain
  // never clears a flop under the other's running logic. The output
  // serializer keeps the ring reset alone, so a started response is completed.
  assign either_rst_pin_n = rst_pin_n & ring_rst_pin_n;

  l0tp_reset_sync u_ring_cross_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (either_rst_pin_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_cross_rst_n)
  );

  l0tp_reset_sync u_core_cross_rst_sync (
    .clk         (clk),
    .async_rst_n (either_rst_pin_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_cross_rst_n)
  );

  // see each side's crossing reset from the other
  l0tp_sync u_ring_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (1'b0),
    .async_in (core_cross_rst_n),
    .sync_out (ring_side_up)
  );

  l0tp_sync u_core_up_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .clear    (1'b0),
    .async_in (ring_cross_rst_n),
    .sync_out (core_side_up)
  );

  // ring side
  ring_if_collector u_collector (
    .ring_clk         (ring_clk),
    .rst_n            (ring_cross_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_last     (ring_in_last),
    .ring_in_ready    (ring_in_ready),
    .message          (request_message),
    .request          (request),
    .request_ack_sync (request_ack_sync),
    .core_idle_sync   (core_idle_sync),
    .response_loaded  (response_loaded)
  );

  ring_if_serializer u_serializer (
    .ring_clk              (ring_clk),
    .rst_n                 (ring_rst_n),
    .core_side_up          (core_side_up),
    .response_request_sync (response_request_sync),
    .response_message      (response_message),
    .response_ack          (response_ack),
    .response_loaded       (response_loaded),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_last         (ring_out_last),
    .ring_out_ready        (ring_out_ready)
  );

  // handshake synchronizers
  l0tp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!ring_side_up),
    .async_in (request),
    .sync_out (request_sync)
  );

  l0tp_sync u_request_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_cross_rst_n),
    .clear    (1'b0),
    .async_in (request_ack),
    .sync_out (request_ack_sync)
  );

  l0tp_sync u_response_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .clear    (!core_side_up),
    .async_in (response_request),
    .sync_out (response_request_sync)
  );

  l0tp_sync u_response_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!ring_side_up),
    .async_in (response_ack),
    .sync_out (response_ack_sync)
  );

  l0tp_sync u_idle_sync (
    .clk      (ring_clk),
    .rst_n    (ring_cross_rst_n),
    .clear    (1'b0),
    .async_in (core_idle),
    .sync_out (core_idle_sync)
  );

  // core side
  ring_if_master u_master (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_side_up      (ring_side_up),
    .request_sync      (request_sync),
    .request_message   (request_message),
    .request_ack       (request_ack),
    .response_request  (response_request),
    .response_message  (response_message),
    .response_ack_sync (response_ack_sync),
    .idle              (core_idle),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_last           (tx_last),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_last           (rx_last)
  );

endmodule
