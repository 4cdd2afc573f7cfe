// Top register station

module top_regs
  import l0tp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // byte ring
  input  logic [7:0]                       ring_in_data,
  input  logic                             ring_in_valid,
  input  logic                             ring_in_last,
  output logic [7:0]                       ring_out_data,
  output logic                             ring_out_valid,
  output logic                             ring_out_last,

  // frame path control and status
  output logic                             cfg_enable,
  output logic [DET_W-1:0]                 cfg_ref_det,
  input  logic                             stat_enable,
  input  logic [DET_W-1:0]                 stat_ref_det,
  input  logic                             stat_mem_cleared,
  input  logic                             stat_started,
  input  logic [FRAME_W-1:0]               stat_frame,

  // resolver configuration
  output logic [NUM_MASKS-1:0][15:0]       mask_downscale,
  output logic [NUM_MASKS-1:0]             mask_autopass,
  output logic [NUM_MASKS-1:0][PRIO_W-1:0] mask_priority,
  output logic [NUM_MASKS-1:0]             mask_cfg_write,

  // counter events
  input  logic                             cand_event,
  input  logic                             request_event,
  input  logic                             trailer_event,
  input  logic                             queue_drop_event,
  input  logic [NUM_DET-1:0]               order_drop_event,
  input  logic [NUM_DET-1:0]               packet_error_event
);

  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL = 16'h0000;
  localparam logic [REG_ADDR_W-1:0] ADDR_MASK_CFG = 16'h0010;
  localparam int PAGE_SIZE = 64;
  localparam int PAGE_CONTROL = 0;
  localparam int PAGE_STATUS = 1;
  localparam int PAGE_BUILD = 2;
  localparam int PAGE_FRAME = 3;
  localparam int PAGE_MASK_CFG = 16;
  localparam int PAGE_FRAME_COUNT = 0;
  localparam int PAGE_CAND_COUNT = 1;
  localparam int PAGE_REQ_COUNT = 2;
  localparam int PAGE_QUEUE_DROPS = 3;
  localparam int PAGE_ORDER_DROPS = 8;
  localparam int PAGE_PACKET_ERRORS = 16;

  logic                                  reg_access;
  logic                                  reg_write;
  logic [REG_ADDR_W-1:0]                 reg_addr;
  // reserved bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REG_DATA_W-1:0]                 reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REG_DATA_W-1:0]                 reg_rdata;

  logic                                  write_control;
  logic [NUM_MASKS-1:0]                  write_mask_cfg;
  logic [REG_DATA_W-1:0]                 control_value;
  logic [REG_DATA_W-1:0]                 control_written;
  logic [REG_DATA_W-1:0]                 mask_cfg_written;
  logic [NUM_MASKS-1:0][REG_DATA_W-1:0]  mask_cfg_value;
  logic [REG_DATA_W-1:0]                 low_page [PAGE_SIZE];
  logic [REG_DATA_W-1:0]                 high_page [PAGE_SIZE];
  logic [REG_DATA_W-1:0]                 read_value;

  logic                                  cand_event_q;
  logic                                  request_event_q;
  logic                                  trailer_event_q;
  logic                                  queue_drop_event_q;
  logic [NUM_DET-1:0]                    order_drop_event_q;
  logic [NUM_DET-1:0]                    packet_error_event_q;
  logic [31:0]                           frame_count;
  logic [31:0]                           cand_count;
  logic [31:0]                           request_count;
  logic [15:0]                           queue_drops;
  logic [NUM_DET-1:0][15:0]              order_drops;
  logic [NUM_DET-1:0][15:0]              packet_errors;

  // ring station 0
  ring_station u_station (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_last  (ring_in_last),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_last (ring_out_last),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // decode writes
  assign write_control = reg_access & reg_write & (reg_addr == ADDR_CONTROL);

  for (genvar g = 0; g < NUM_MASKS; g++) begin : g_mask_decode
    assign write_mask_cfg[g] = reg_access & reg_write & (reg_addr == ADDR_MASK_CFG + REG_ADDR_W'(g));
  end

  // mask written values
  assign control_written = {21'd0, reg_wdata[10:8], 7'd0, reg_wdata[0]};
  assign mask_cfg_written = {3'd0, reg_wdata[28:24], 7'd0, reg_wdata[16], reg_wdata[15:0]};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_ref_det <= '0;
    end else if (write_control) begin
      cfg_enable <= reg_wdata[0];
      cfg_ref_det <= reg_wdata[10:8];
    end
  end

  assign control_value = {21'd0, cfg_ref_det, 7'd0, cfg_enable};

  // MASK_CFG g and its write pulse
  for (genvar g = 0; g < NUM_MASKS; g++) begin : g_mask_cfg
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_downscale[g] <= '0;
        mask_autopass[g] <= 1'b0;
        mask_priority[g] <= '0;
      end else if (write_mask_cfg[g]) begin
        mask_downscale[g] <= reg_wdata[15:0];
        mask_autopass[g] <= reg_wdata[16];
        mask_priority[g] <= reg_wdata[28:24];
      end
    end

    assign mask_cfg_value[g] = {3'd0, mask_priority[g], 7'd0, mask_autopass[g], mask_downscale[g]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_cfg_write <= '0;
    end else begin
      mask_cfg_write <= write_mask_cfg;
    end
  end

  // register event pulses from across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_event_q <= 1'b0;
      request_event_q <= 1'b0;
      trailer_event_q <= 1'b0;
      queue_drop_event_q <= 1'b0;
      order_drop_event_q <= '0;
      packet_error_event_q <= '0;
    end else begin
      cand_event_q <= cand_event;
      request_event_q <= request_event;
      trailer_event_q <= trailer_event;
      queue_drop_event_q <= queue_drop_event;
      order_drop_event_q <= order_drop_event;
      packet_error_event_q <= packet_error_event;
    end
  end

  // wrapping counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      cand_count <= '0;
      request_count <= '0;
    end else begin
      if (trailer_event_q) begin
        frame_count <= frame_count + 32'd1;
      end
      if (cand_event_q) begin
        cand_count <= cand_count + 32'd1;
      end
      if (request_event_q) begin
        request_count <= request_count + 32'd1;
      end
    end
  end

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_drops <= '0;
    end else if (queue_drop_event_q && queue_drops != 16'hffff) begin
      queue_drops <= queue_drops + 16'd1;
    end
  end

  for (genvar d = 0; d < NUM_DET; d++) begin : g_stream_counters
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_drops[d] <= '0;
        packet_errors[d] <= '0;
      end else begin
        if (order_drop_event_q[d] && order_drops[d] != 16'hffff) begin
          order_drops[d] <= order_drops[d] + 16'd1;
        end
        if (packet_error_event_q[d] && packet_errors[d] != 16'hffff) begin
          packet_errors[d] <= packet_errors[d] + 16'd1;
        end
      end
    end
  end

  // Read pages of 64 addresses. Indexing both pages by the low six bits keeps
  // the read multiplexer to a few levels.
  always_comb begin
    for (int i = 0; i < PAGE_SIZE; i++) begin
      low_page[i] = '0;
      high_page[i] = '0;
    end

    low_page[PAGE_CONTROL] = control_value;
    low_page[PAGE_STATUS] = {14'd0, stat_started, stat_mem_cleared, 5'd0, stat_ref_det, 7'd0, stat_enable};
    low_page[PAGE_BUILD] = {16'd0, 8'(NUM_MASKS), 8'(MASKS_PER_PART)};
    low_page[PAGE_FRAME] = stat_frame;
    for (int g = 0; g < NUM_MASKS; g++) begin
      low_page[PAGE_MASK_CFG + g] = mask_cfg_value[g];
    end

    high_page[PAGE_FRAME_COUNT] = frame_count;
    high_page[PAGE_CAND_COUNT] = cand_count;
    high_page[PAGE_REQ_COUNT] = request_count;
    high_page[PAGE_QUEUE_DROPS] = {16'd0, queue_drops};
    for (int d = 0; d < NUM_DET; d++) begin
      high_page[PAGE_ORDER_DROPS + d] = {16'd0, order_drops[d]};
      high_page[PAGE_PACKET_ERRORS + d] = {16'd0, packet_errors[d]};
    end
  end

  always_comb begin
    read_value = '0;
    if (reg_addr[REG_ADDR_W-1:7] == '0) begin
      if (reg_addr[6]) begin
        read_value = high_page[reg_addr[5:0]];
      end else begin
        read_value = low_page[reg_addr[5:0]];
      end
    end
  end

  // return the value after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_access) begin
      if (write_control) begin
        reg_rdata <= control_written;
      end else if (|write_mask_cfg) begin
        reg_rdata <= mask_cfg_written;
      end else begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
