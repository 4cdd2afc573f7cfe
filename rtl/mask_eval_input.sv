// Partition candidate input register

module mask_eval_input
  import l0tp_pkg::*;
(
  input  logic                                 clk,

  // candidate beats
  input  logic                                 cand_start,
  input  logic                                 beat_b,
  input  logic                                 complete,
  // The reference ID flags (beat A, bits 239:224) are not needed here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CAND_W-1:0]                    cand_data,
  // verilator lint_on UNUSEDSIGNAL

  // words for the window and ID checks
  output logic [NUM_DET-1:0][ID_W-1:0]         ids_bin,
  output logic [NUM_DET-1:0][ID_W-1:0]         ids_neighbor,
  output logic [NUM_DET-1:0][FINE_W-1:0]       fine_neighbor,
  output logic [NUM_DET-1:0][FINE_W:0]         time_bin,
  output logic [REL_W-1:0]                     neighbor_offset,

  // counts for the multiplicity sums
  output logic [NUM_DET-1:0][COUNT_W-1:0]      sum_bin,
  output logic [NUM_DET-1:0][COUNT_W-1:0]      sum_neighbor,
  output logic [NUM_DET-1:0][COUNT_W-1:0]      sum_both
);

  localparam int REF_LSB = CAND_W - PRIM_W;

  logic [NUM_DET-1:0][ID_W-1:0]    ids_bin_q;
  logic [NUM_DET-1:0][FINE_W-1:0]  fine_bin_q;
  logic [NUM_DET-1:0][COUNT_W-1:0] count_bin_q;
  logic [BIN_W-1:0]                ref_bin_q;
  logic [FINE_W-1:0]               ref_fine_q;

  logic [NUM_DET-1:0][ID_W-1:0]    ids_neighbor_q;
  logic [NUM_DET-1:0][FINE_W-1:0]  fine_neighbor_q;
  logic [NUM_DET-1:0][COUNT_W-1:0] count_neighbor_q;
  logic [NUM_DET-1:0][FINE_W:0]    time_bin_q;
  logic [REL_W-1:0]                neighbor_offset_q;

  logic [NUM_DET-1:0][COUNT_W-1:0] sum_bin_q;
  logic [NUM_DET-1:0][COUNT_W-1:0] sum_neighbor_q;

  logic                            neighbor_above;
  logic signed [REL_W-1:0]         neighbor_step;

  // capture beat A
  always_ff @(posedge clk) begin
    if (cand_start) begin
      for (int d = 0; d < NUM_DET; d++) begin
        ids_bin_q[d]   <= cand_data[CWORD_W*d +: ID_W];
        fine_bin_q[d]  <= cand_data[CWORD_W*d + ID_W +: FINE_W];
        count_bin_q[d] <= cand_data[CWORD_W*d + ID_W + FINE_W +: COUNT_W];
      end
      ref_bin_q  <= cand_data[REF_LSB + ID_W +: BIN_W];
      ref_fine_q <= cand_data[REF_LSB + ID_W + BIN_W +: FINE_W];
    end
  end

  // pick the neighbor side as the builder does
  always_comb begin
    if (ref_bin_q == '0) begin
      neighbor_above = 1'b1;
    end else if (ref_bin_q == '1) begin
      neighbor_above = 1'b0;
    end else begin
      neighbor_above = (ref_fine_q >= FINE_W'(125));
    end
  end

  assign neighbor_step = neighbor_above ? REL_W'(250) : -REL_W'(250);

  // Take the reference fine time out of every word while beat B arrives, so
  // that the window checks of the next station only compare.
  always_ff @(posedge clk) begin
    if (beat_b) begin
      for (int d = 0; d < NUM_DET; d++) begin
        ids_neighbor_q[d]   <= cand_data[CWORD_W*d +: ID_W];
        fine_neighbor_q[d]  <= cand_data[CWORD_W*d + ID_W +: FINE_W];
        count_neighbor_q[d] <= cand_data[CWORD_W*d + ID_W + FINE_W +: COUNT_W];
        time_bin_q[d]       <= {1'b0, fine_bin_q[d]} - {1'b0, ref_fine_q};
      end
      neighbor_offset_q <= neighbor_step - REL_W'(ref_fine_q);
    end
  end

  // carry the counts to the multiplicity station
  always_ff @(posedge clk) begin
    if (complete) begin
      sum_bin_q      <= count_bin_q;
      sum_neighbor_q <= count_neighbor_q;
    end
  end

  // saturating sum of both words
  always_comb begin
    for (int d = 0; d < NUM_DET; d++) begin
      logic [COUNT_W:0] total;
      total = {1'b0, sum_bin_q[d]} + {1'b0, sum_neighbor_q[d]};
      sum_both[d] = total[COUNT_W] ? '1 : total[COUNT_W-1:0];
    end
  end

  assign ids_bin         = ids_bin_q;
  assign ids_neighbor    = ids_neighbor_q;
  assign fine_neighbor   = fine_neighbor_q;
  assign time_bin        = time_bin_q;
  assign neighbor_offset = neighbor_offset_q;
  assign sum_bin         = sum_bin_q;
  assign sum_neighbor    = sum_neighbor_q;

endmodule
