// Ring input collector

module ring_if_collector
  import l0tp_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    rst_n,

  // ring input pins
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_valid,
  input  logic                    ring_in_last,
  output logic                    ring_in_ready,

  // request crossing, ring half
  output logic [8*RING_BYTES-1:0] message,
  output logic                    request,
  input  logic                    request_ack_sync,
  input  logic                    core_idle_sync,
  input  logic                    response_loaded
);

  localparam logic [2:0] LAST_BYTE = 3'(RING_BYTES - 1);

  logic       accept;
  logic       complete;
  logic [2:0] byte_count;
  logic       discard;
  logic       held;
  logic       held_next;

  assign accept = ring_in_valid & ring_in_ready;
  assign complete = accept & !discard & ring_in_last & (byte_count == LAST_BYTE);

  // count bytes, discard wrong lengths
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      discard <= 1'b0;
    end else if (accept) begin
      if (discard) begin
        discard <= !ring_in_last;
      end else if (ring_in_last) begin
        byte_count <= '0;
      end else if (byte_count == LAST_BYTE) begin
        byte_count <= '0;
        discard <= 1'b1;
      end else begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  // assemble message, first byte on top
  always_ff @(posedge ring_clk) begin
    if (accept && !discard) begin
      message <= {message[8*RING_BYTES-9:0], ring_in_data};
    end
  end

  // hold message until its response is loaded
  assign held_next = complete | (held & !response_loaded);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      request <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      held <= held_next;
      if (complete) begin
        request <= 1'b1;
      end else if (request_ack_sync) begin
        request <= 1'b0;
      end
      ring_in_ready <= !held_next & core_idle_sync & !request_ack_sync;
    end
  end

endmodule
