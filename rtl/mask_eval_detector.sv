// Detector check of one mask

module mask_eval_detector
  import l0tp_pkg::*;
(
  input  logic                 clk,

  // words of the candidate
  input  logic                 check_enable,
  input  logic [ID_W-1:0]      ids_bin,
  input  logic [ID_W-1:0]      ids_neighbor,
  input  logic [FINE_W-1:0]    fine_neighbor,
  input  logic [FINE_W:0]      time_bin,
  input  logic [REL_W-1:0]     neighbor_offset,

  // counts at the multiplicity station
  input  logic                 pass_enable,
  input  logic [COUNT_W-1:0]   sum_bin,
  input  logic [COUNT_W-1:0]   sum_neighbor,
  input  logic [COUNT_W-1:0]   sum_both,

  // configuration
  input  logic [ID_W-1:0]      required,
  input  logic [ID_W-1:0]      veto,
  input  logic [REL_W-1:0]     window_low,
  input  logic [REL_W-1:0]     window_high,
  input  logic [COUNT_W-1:0]   min_mult,

  // results
  output logic                 detector_pass,
  output logic [COUNT_W-1:0]   mult_sum
);

  localparam int MARGIN_W = REL_W + 1;

  logic                      in_window_bin;
  logic                      in_window_neighbor;
  logic signed [MARGIN_W-1:0] margin_low;
  logic signed [MARGIN_W-1:0] margin_high;

  logic                      required_bin;
  logic                      required_neighbor;
  logic                      required_both;
  logic                      required_none;
  logic                      veto_bin;
  logic                      veto_neighbor;

  logic                      qualify_bin_q;
  logic                      qualify_neighbor_q;
  logic                      ids_pass_bin_q;
  logic                      ids_pass_neighbor_q;
  logic                      ids_pass_both_q;
  logic                      ids_pass_none_q;
  logic                      ids_pass_q;
  logic [COUNT_W-1:0]        mult_sum_q;

  // A word that is not a hit arrives as zero and adds nothing to IDS or SUM,
  // so the windows leave its count unchecked.
  assign in_window_bin = ($signed({{(REL_W-FINE_W-1){time_bin[FINE_W]}}, time_bin}) >= $signed(window_low)) &&
                         ($signed({{(REL_W-FINE_W-1){time_bin[FINE_W]}}, time_bin}) <= $signed(window_high));

  // Compare the neighbor word against the bounds without forming its
  // relative time first: one adder level less on the beat B path.
  assign margin_low  = $signed({4'b0, fine_neighbor}) + $signed({neighbor_offset[REL_W-1], neighbor_offset})
                     - $signed({window_low[REL_W-1], window_low});
  assign margin_high = $signed({window_high[REL_W-1], window_high}) - $signed({4'b0, fine_neighbor})
                     - $signed({neighbor_offset[REL_W-1], neighbor_offset});
  assign in_window_neighbor = !margin_low[MARGIN_W-1] && !margin_high[MARGIN_W-1];

  // ID patterns for each set of qualifying words
  assign required_bin      = ((required & ~ids_bin) == '0);
  assign required_neighbor = ((required & ~ids_neighbor) == '0);
  assign required_both     = ((required & ~(ids_bin | ids_neighbor)) == '0);
  assign required_none     = (required == '0);
  assign veto_bin          = |(veto & ids_bin);
  assign veto_neighbor     = |(veto & ids_neighbor);

  // window and ID station
  always_ff @(posedge clk) begin
    if (check_enable) begin
      qualify_bin_q      <= in_window_bin;
      qualify_neighbor_q <= in_window_neighbor;
      ids_pass_bin_q      <= required_bin && !veto_bin;
      ids_pass_neighbor_q <= required_neighbor && !veto_neighbor;
      ids_pass_both_q     <= required_both && !veto_bin && !veto_neighbor;
      ids_pass_none_q     <= required_none;
    end
  end

  // ID result and multiplicity station
  always_ff @(posedge clk) begin
    if (pass_enable) begin
      case ({qualify_neighbor_q, qualify_bin_q})
        2'b01: begin
          ids_pass_q <= ids_pass_bin_q;
          mult_sum_q <= sum_bin;
        end
        2'b10: begin
          ids_pass_q <= ids_pass_neighbor_q;
          mult_sum_q <= sum_neighbor;
        end
        2'b11: begin
          ids_pass_q <= ids_pass_both_q;
          mult_sum_q <= sum_both;
        end
        default: begin
          ids_pass_q <= ids_pass_none_q;
          mult_sum_q <= '0;
        end
      endcase
    end
  end

  // The minimum multiplicity is compared in the output station against the
  // registered sum, where the upper cut can compare the same value.
  assign detector_pass = ids_pass_q && (mult_sum_q >= min_mult);
  assign mult_sum      = mult_sum_q;

endmodule
