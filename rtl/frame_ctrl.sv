// Frame slot control

module frame_ctrl
  import l0tp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // configuration
  input  logic                             cfg_enable,
  input  logic [DET_W-1:0]                 cfg_ref_det,

  // events from the ingress units
  input  logic [NUM_DET-1:0]               mem_cleared,
  input  logic [NUM_DET-1:0]               found,
  input  logic [NUM_DET-1:0][FRAME_W-1:0]  found_frame,
  input  logic [NUM_DET-1:0]               admit,
  input  logic [NUM_DET-1:0]               admit_slot,
  input  logic [NUM_DET-1:0]               close,
  input  logic [NUM_DET-1:0]               close_slot,
  input  logic [NUM_DET-1:0]               close_order,
  input  logic [NUM_DET-1:0]               close_empty,
  input  logic [NUM_DET-1:0]               close_dropped,

  // slot state to the ingress units and the builder
  output logic                             started,
  output logic [FRAME_W-1:0]               start_frame,
  output logic [1:0]                       slot_free,
  output logic [1:0]                       slot_frame_bit,
  output logic [1:0]                       slot_enable,
  output logic [1:0][DET_W-1:0]            slot_ref_det,
  output logic [1:0]                       slot_ref_closed,
  output logic                             claim_enable,
  output logic [DET_W-1:0]                 claim_ref_det,
  output logic [1:0][FRAME_W-1:0]          slot_frame,
  output logic [1:0]                       slot_order,
  output logic [1:0]                       slot_empty,
  output logic [1:0]                       slot_dropped,

  // builder
  output logic                             head_valid,
  output logic                             head_slot,
  input  logic                             frame_start,
  input  logic                             frame_release,
  input  logic                             release_slot,

  // status
  output logic                             stat_enable,
  output logic [DET_W-1:0]                 stat_ref_det,
  output logic                             stat_mem_cleared,
  output logic                             stat_started,
  output logic [FRAME_W-1:0]               stat_frame
);

  localparam int SCAN_W = $clog2(NUM_DET) + 1;

  // configuration sample
  logic                             cfg_enable_q;
  logic [DET_W-1:0]                 cfg_ref_det_q;

  // start frame search
  logic                             started_q;
  logic [SCAN_W-1:0]                scan_index_q;
  logic                             scan_valid_q;
  logic [FRAME_W-1:0]               scan_frame_q;
  logic [FRAME_W-1:0]               max_frame_q;
  logic                             cleared_q;

  // slots
  logic [1:0]                       owned_q;
  logic [1:0]                       taken_q;
  logic [1:0][FRAME_W-1:0]          frame_q;
  logic [1:0]                       enable_q;
  logic [1:0][DET_W-1:0]            ref_det_q;
  logic [1:0][NUM_DET-1:0]          closed_q;
  logic [1:0]                       ref_closed_q;
  logic [1:0]                       order_q;
  logic [1:0]                       empty_q;
  logic [1:0]                       dropped_q;

  // frame sequence
  logic [FRAME_W-1:0]               open_next_q;
  logic [FRAME_W-1:0]               newest_q;
  logic                             newest_enable_q;
  logic [DET_W-1:0]                 newest_ref_det_q;
  logic                             head_slot_q;

  // closes and claims per slot
  logic [1:0][NUM_DET-1:0]          close_bits;
  logic [1:0][NUM_DET-1:0]          admit_bits;
  logic [1:0]                       claim;
  logic [1:0][DET_W-1:0]            ref_det_now;
  logic [1:0]                       ref_close;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int d = 0; d < NUM_DET; d++) begin
        close_bits[s][d] = close[d] & (close_slot[d] == s[0]);
        admit_bits[s][d] = admit[d] & (admit_slot[d] == s[0]);
      end
      claim[s] = !owned_q[s] & (|admit_bits[s]);
      ref_det_now[s] = claim[s] ? cfg_ref_det_q : ref_det_q[s];
      ref_close[s] = close_bits[s][ref_det_now[s]];
    end
  end

  // configuration sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable_q <= 1'b0;
      cfg_ref_det_q <= '0;
      cleared_q <= 1'b0;
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_ref_det_q <= cfg_ref_det;
      cleared_q <= &mem_cleared;
    end
  end

  // Scan the eight first headers once, one per cycle, for the highest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      scan_index_q <= '0;
      scan_valid_q <= 1'b0;
      scan_frame_q <= '0;
      max_frame_q <= '0;
    end else if (!started_q & (&found)) begin
      scan_valid_q <= !scan_index_q[SCAN_W-1];
      if (!scan_index_q[SCAN_W-1]) begin
        scan_frame_q <= found_frame[scan_index_q[SCAN_W-2:0]];
        scan_index_q <= scan_index_q + 1'b1;
      end
      if (scan_valid_q & (scan_frame_q > max_frame_q)) begin
        max_frame_q <= scan_frame_q;
      end
      if (scan_index_q[SCAN_W-1] & !scan_valid_q) begin
        started_q <= 1'b1;
      end
    end
  end

  // slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_q <= '0;
      taken_q <= '0;
      frame_q <= '0;
      enable_q <= '0;
      ref_det_q <= '0;
      closed_q <= '0;
      ref_closed_q <= '0;
      order_q <= '0;
      empty_q <= '0;
      dropped_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (claim[s]) begin
          owned_q[s] <= 1'b1;
          taken_q[s] <= 1'b0;
          frame_q[s] <= open_next_q;
          enable_q[s] <= cfg_enable_q;
          ref_det_q[s] <= cfg_ref_det_q;
          closed_q[s] <= close_bits[s];
          ref_closed_q[s] <= ref_close[s];
          order_q[s] <= |(close_bits[s] & close_order);
          empty_q[s] <= |(close_bits[s] & close_empty);
          dropped_q[s] <= |(close_bits[s] & close_dropped);
        end else begin
          closed_q[s] <= closed_q[s] | close_bits[s];
          ref_closed_q[s] <= ref_closed_q[s] | ref_close[s];
          order_q[s] <= order_q[s] | (|(close_bits[s] & close_order));
          empty_q[s] <= empty_q[s] | (|(close_bits[s] & close_empty));
          dropped_q[s] <= dropped_q[s] | (|(close_bits[s] & close_dropped));
          if (frame_start & (head_slot_q == s[0])) begin
            taken_q[s] <= 1'b1;
          end
          if (frame_release & (release_slot == s[0])) begin
            owned_q[s] <= 1'b0;
          end
        end
      end
    end
  end

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_next_q <= '0;
      newest_q <= '0;
      newest_enable_q <= 1'b0;
      newest_ref_det_q <= '0;
      head_slot_q <= 1'b0;
    end else begin
      if (scan_index_q[SCAN_W-1] & !scan_valid_q & !started_q) begin
        open_next_q <= max_frame_q;
        head_slot_q <= max_frame_q[0];
      end else begin
        if (|claim) begin
          open_next_q <= open_next_q + 1'b1;
          newest_q <= open_next_q;
          newest_enable_q <= cfg_enable_q;
          newest_ref_det_q <= cfg_ref_det_q;
        end
        if (frame_start) begin
          head_slot_q <= !head_slot_q;
        end
      end
    end
  end

  // outputs
  assign started = started_q;
  assign start_frame = max_frame_q;
  assign slot_free = ~owned_q;
  assign slot_enable = enable_q;
  assign slot_ref_det = ref_det_q;
  assign slot_ref_closed = ref_closed_q;
  assign claim_enable = cfg_enable_q;
  assign claim_ref_det = cfg_ref_det_q;
  assign slot_frame = frame_q;
  assign slot_order = order_q;
  assign slot_empty = empty_q;
  assign slot_dropped = dropped_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_frame_bit[s] = frame_q[s][1];
    end
  end

  assign head_slot = head_slot_q;
  assign head_valid = owned_q[head_slot_q] & !taken_q[head_slot_q] & (&closed_q[head_slot_q]);

  assign stat_enable = newest_enable_q;
  assign stat_ref_det = newest_ref_det_q;
  assign stat_mem_cleared = cleared_q;
  assign stat_started = started_q;
  assign stat_frame = newest_q;

endmodule
