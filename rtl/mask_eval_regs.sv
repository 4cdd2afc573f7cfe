// Partition configuration registers

module mask_eval_regs
  import l0tp_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // register access
  input  logic                                              reg_access,
  input  logic                                              reg_write,
  input  logic [REG_ADDR_W-1:0]                             reg_addr,
  input  logic [REG_DATA_W-1:0]                             reg_wdata,
  output logic [REG_DATA_W-1:0]                             reg_rdata,

  // configuration
  output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][ID_W-1:0]    required,
  output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][ID_W-1:0]    veto,
  output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]   window_low,
  output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]   window_high,
  output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][COUNT_W-1:0] min_mult,
  output logic [MASKS_PER_PART-1:0]                         mask_enable
);

  localparam int BLOCK_W  = 6;
  localparam int BLOCK_INDEX_W = REG_ADDR_W - BLOCK_W;
  localparam int CTRL_OFFSET = 2 * NUM_DET;

  // register map fields
  localparam int HIGH_LSB = 16;
  localparam int MULT_LSB = 28;

  logic [BLOCK_INDEX_W-1:0]                        block;
  logic [BLOCK_W-1:0]                              offset;
  logic                                            write;

  logic [MASKS_PER_PART-1:0][NUM_DET-1:0]          ids_write;
  logic [MASKS_PER_PART-1:0][NUM_DET-1:0]          window_write;
  logic [MASKS_PER_PART-1:0]                       ctrl_write;

  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REG_DATA_W-1:0] ids_q;
  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REG_DATA_W-1:0] window_word;
  logic [MASKS_PER_PART-1:0]                       enable_q;

  assign block  = reg_addr[REG_ADDR_W-1:BLOCK_W];
  assign offset = reg_addr[BLOCK_W-1:0];
  assign write  = reg_access && reg_write;

  // decode the writes
  always_comb begin
    for (int m = 0; m < MASKS_PER_PART; m++) begin
      for (int d = 0; d < NUM_DET; d++) begin
        ids_write[m][d]    = write && (block == BLOCK_INDEX_W'(m)) && (offset == BLOCK_W'(2 * d));
        window_write[m][d] = write && (block == BLOCK_INDEX_W'(m)) && (offset == BLOCK_W'(2 * d + 1));
      end
      ctrl_write[m] = write && (block == BLOCK_INDEX_W'(m)) && (offset == BLOCK_W'(CTRL_OFFSET));
    end
  end

  // one gated register per address
  for (genvar m = 0; m < MASKS_PER_PART; m++) begin : g_mask
    for (genvar d = 0; d < NUM_DET; d++) begin : g_detector
      mask_eval_reg #(
        .WIDTH (REG_DATA_W)
      ) u_ids (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (ids_write[m][d]),
        .write_data (reg_wdata),
        .value      (ids_q[m][d])
      );

      mask_eval_reg #(
        .WIDTH (2 * REL_W + COUNT_W)
      ) u_window (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (window_write[m][d]),
        .write_data ({reg_wdata[MULT_LSB +: COUNT_W], reg_wdata[HIGH_LSB +: REL_W], reg_wdata[REL_W-1:0]}),
        .value      ({min_mult[m][d], window_high[m][d], window_low[m][d]})
      );

      assign required[m][d]    = ids_q[m][d][ID_W-1:0];
      assign veto[m][d]        = ids_q[m][d][REG_DATA_W-1:ID_W];
      assign window_word[m][d] = {min_mult[m][d], 1'b0, window_high[m][d], 5'b0, window_low[m][d]};
    end

    mask_eval_reg #(
      .WIDTH (1)
    ) u_ctrl (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (ctrl_write[m]),
      .write_data (reg_wdata[0]),
      .value      (enable_q[m])
    );
  end

  assign mask_enable = enable_q;

  // read back; reserved addresses read as zero
  always_comb begin
    reg_rdata = '0;
    for (int m = 0; m < MASKS_PER_PART; m++) begin
      if (block == BLOCK_INDEX_W'(m)) begin
        if (offset < BLOCK_W'(CTRL_OFFSET)) begin
          reg_rdata = offset[0] ? window_word[m][offset[3:1]] : ids_q[m][offset[3:1]];
        end else if (offset == BLOCK_W'(CTRL_OFFSET)) begin
          reg_rdata = {31'b0, enable_q[m]};
        end
      end
    end
  end

endmodule
