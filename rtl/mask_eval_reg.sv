// Gated configuration register

module mask_eval_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The gate also opens while the synchronous reset is low, or the reset
  // would never reach the register.
  l0tp_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= write_data;
    end
  end

endmodule
