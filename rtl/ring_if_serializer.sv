// Ring response serializer

module ring_if_serializer
  import l0tp_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    rst_n,
  input  logic                    core_side_up,

  // response crossing, ring half
  input  logic                    response_request_sync,
  input  logic [8*RING_BYTES-1:0] response_message,
  output logic                    response_ack,
  output logic                    response_loaded,

  // ring output pins
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_last,
  input  logic                    ring_out_ready
);

  localparam int MSG_W = 8 * RING_BYTES;
  localparam logic [2:0] LAST_BYTE = 3'(RING_BYTES - 1);

  logic [MSG_W-1:0] shift;
  logic [2:0]       byte_count;
  logic             busy;
  logic             byte_last;
  logic             take;
  logic             stage_load;
  logic [7:0]       skid_data;
  logic             skid_last;
  logic             skid_valid;

  // take the held response when the serializer is free
  assign response_loaded = response_request_sync & !response_ack & !busy;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ack <= 1'b0;
    end else if (!core_side_up) begin
      response_ack <= 1'b0;
    end else if (response_loaded) begin
      response_ack <= 1'b1;
    end else if (!response_request_sync) begin
      response_ack <= 1'b0;
    end
  end

  // shift the response out byte by byte
  assign byte_last = (byte_count == LAST_BYTE);
  assign take = busy & !skid_valid;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      byte_count <= '0;
    end else if (response_loaded) begin
      busy <= 1'b1;
      byte_count <= '0;
    end else if (take) begin
      busy <= !byte_last;
      byte_count <= byte_last ? 3'd0 : byte_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_loaded) begin
      shift <= response_message;
    end else if (take) begin
      shift <= {shift[MSG_W-9:0], 8'h00};
    end
  end

  // Two-entry output stage. The ready pin drives the load enable directly, so
  // a byte is neither repeated nor lost when ready falls.
  assign stage_load = ring_out_ready | !ring_out_valid;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      ring_out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (stage_load) begin
      ring_out_valid <= skid_valid | take;
      ring_out_data <= skid_valid ? skid_data : shift[MSG_W-1:MSG_W-8];
      ring_out_last <= skid_valid ? skid_last : byte_last;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!stage_load && take) begin
      skid_data <= shift[MSG_W-1:MSG_W-8];
      skid_last <= byte_last;
    end
  end

endmodule
