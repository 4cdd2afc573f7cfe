// Resolver token FIFO

module req_resolver_tokens
  import l0tp_pkg::*;
#(
  parameter int DEPTH   = 8,
  parameter int WIDTH   = 49
) (
  input  logic             clk,
  // the assertions disable on it as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // push
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // head
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries_q [DEPTH];
  logic [PTR_W:0]   write_ptr_q;
  logic [PTR_W:0]   read_ptr_q;

  // store tokens
  always_ff @(posedge clk) begin
    if (push) begin
      entries_q[write_ptr_q[PTR_W-1:0]] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

  assign head_valid = (write_ptr_q != read_ptr_q);
  assign head_data  = entries_q[read_ptr_q[PTR_W-1:0]];

  // Skip the first edge in these checks, because a two-state simulator
  // applies a reset that is low from power-up only at that edge.
  // the builder never has more tokens in flight than the FIFO holds
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !push
    || !((write_ptr_q[PTR_W] != read_ptr_q[PTR_W]) && (write_ptr_q[PTR_W-1:0] == read_ptr_q[PTR_W-1:0])));
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !pop || head_valid);

endmodule
