// Mask-evaluation partition

module mask_eval
  import l0tp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // candidate, two beats
  input  logic                      cand_start,
  input  logic [CAND_W-1:0]         cand_data,

  // mask results
  output logic                      mask_valid,
  output logic [MASKS_PER_PART-1:0] mask_hit,

  // configuration ring
  input  logic [7:0]                ring_in_data,
  input  logic                      ring_in_valid,
  input  logic                      ring_in_last,
  output logic [7:0]                ring_out_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_last,

  // scan
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      scan_out
);

  logic                                                  start_q;
  logic                                                  complete_q;
  logic                                                  checked_q;
  logic                                                  passed_q;
  logic                                                  mask_valid_q;
  logic [MASKS_PER_PART-1:0]                             mask_hit_q;

  logic                                                  reg_access;
  logic                                                  reg_write;
  logic [REG_ADDR_W-1:0]                                 reg_addr;
  logic [REG_DATA_W-1:0]                                 reg_wdata;
  logic [REG_DATA_W-1:0]                                 reg_rdata;

  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][ID_W-1:0]      required;
  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][ID_W-1:0]      veto;
  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]     window_low;
  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]     window_high;
  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][COUNT_W-1:0]   min_mult;
  logic [MASKS_PER_PART-1:0]                             mask_enable;

  logic [NUM_DET-1:0][ID_W-1:0]                          ids_bin;
  logic [NUM_DET-1:0][ID_W-1:0]                          ids_neighbor;
  logic [NUM_DET-1:0][FINE_W-1:0]                        fine_neighbor;
  logic [NUM_DET-1:0][FINE_W:0]                          time_bin;
  logic [REL_W-1:0]                                      neighbor_offset;
  logic [NUM_DET-1:0][COUNT_W-1:0]                       sum_bin;
  logic [NUM_DET-1:0][COUNT_W-1:0]                       sum_neighbor;
  logic [NUM_DET-1:0][COUNT_W-1:0]                       sum_both;

  logic [MASKS_PER_PART-1:0][NUM_DET-1:0]                detector_pass;
  // verilator lint_off UNUSEDSIGNAL
  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][COUNT_W-1:0]   mult_sum;
  // verilator lint_on UNUSEDSIGNAL

  // ring station
  ring_station #(
    .SYNC_RESET (1'b1)
  ) u_station (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_last   (ring_in_last),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // configuration registers
  mask_eval_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .required    (required),
    .veto        (veto),
    .window_low  (window_low),
    .window_high (window_high),
    .min_mult    (min_mult),
    .mask_enable (mask_enable)
  );

  // candidate stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q      <= 1'b0;
      complete_q   <= 1'b0;
      checked_q    <= 1'b0;
      passed_q     <= 1'b0;
      mask_valid_q <= 1'b0;
    end else begin
      start_q      <= cand_start;
      complete_q   <= start_q;
      checked_q    <= complete_q;
      passed_q     <= checked_q;
      mask_valid_q <= passed_q;
    end
  end

  mask_eval_input u_input (
    .clk             (clk),
    .cand_start      (cand_start),
    .beat_b          (start_q),
    .complete        (complete_q),
    .cand_data       (cand_data),
    .ids_bin         (ids_bin),
    .ids_neighbor    (ids_neighbor),
    .fine_neighbor   (fine_neighbor),
    .time_bin        (time_bin),
    .neighbor_offset (neighbor_offset),
    .sum_bin         (sum_bin),
    .sum_neighbor    (sum_neighbor),
    .sum_both        (sum_both)
  );

  for (genvar m = 0; m < MASKS_PER_PART; m++) begin : g_mask
    for (genvar d = 0; d < NUM_DET; d++) begin : g_detector
      mask_eval_detector u_detector (
        .clk             (clk),
        .check_enable    (complete_q),
        .ids_bin         (ids_bin[d]),
        .ids_neighbor    (ids_neighbor[d]),
        .fine_neighbor   (fine_neighbor[d]),
        .time_bin        (time_bin[d]),
        .neighbor_offset (neighbor_offset),
        .pass_enable     (checked_q),
        .sum_bin         (sum_bin[d]),
        .sum_neighbor    (sum_neighbor[d]),
        .sum_both        (sum_both[d]),
        .required        (required[m][d]),
        .veto            (veto[m][d]),
        .window_low      (window_low[m][d]),
        .window_high     (window_high[m][d]),
        .min_mult        (min_mult[m][d]),
        .detector_pass   (detector_pass[m][d]),
        .mult_sum        (mult_sum[m][d])
      );
    end
  end

  // output station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_hit_q <= '0;
    end else if (passed_q) begin
      for (int m = 0; m < MASKS_PER_PART; m++) begin
        mask_hit_q[m] <= mask_enable[m] && (&detector_pass[m]);
      end
    end
  end

  assign mask_valid = mask_valid_q;
  assign mask_hit   = mask_hit_q;

  // Scan chains are stitched after synthesis, so the RTL leaves scan_in open
  // and holds scan_out low.
  assign scan_out = 1'b0;

endmodule
