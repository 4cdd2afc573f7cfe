// Downscale counter of one mask

module req_resolver_downscale
  import l0tp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fire,
  input  logic        clear,
  input  logic [15:0] downscale,
  output logic        trigger
);

  // The counter holds the firing count plus one, so that the compare against
  // DOWNSCALE runs beside the increment instead of after it.
  logic [15:0] count_q;
  logic        reached;
  logic        trigger_q;

  assign reached = (count_q >= downscale);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 16'd1;
    end else if (clear) begin
      count_q <= 16'd1;
    end else if (fire) begin
      if (reached) begin
        count_q <= 16'd1;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= fire && reached;
    end
  end

  assign trigger = trigger_q;

endmodule
