// Candidate builder

module cand_builder
  import l0tp_pkg::*;
(
  input  logic                             clk,
  // the assertions disable on it as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // frame control
  input  logic                             head_valid,
  input  logic                             head_slot,
  input  logic [1:0][FRAME_W-1:0]          slot_frame,
  input  logic [1:0]                       slot_enable,
  input  logic [1:0]                       slot_order,
  input  logic [1:0]                       slot_empty,
  input  logic [1:0]                       slot_dropped,
  output logic                             frame_start,
  output logic                             frame_release,
  output logic                             release_slot,

  // reference queue
  input  logic                             count_valid,
  input  logic [FCOUNT_W-1:0]              count,
  input  logic                             count_zero,
  input  logic                             count_one,
  input  logic                             count_overflow,
  output logic                             queue_read,
  input  logic [WORD_W-1:0]                queue_read_data,

  // detector memories
  output logic [NUM_DET-1:0]               mem_read_enable,
  output logic [NUM_DET-1:0][ADDR_W-1:0]   mem_read_addr,
  input  logic [NUM_DET-1:0][WORD_W-1:0]   mem_read_data,

  // candidate to the partitions
  output logic                             cand_start,
  output logic [CAND_W-1:0]                cand_data,

  // token stream
  output logic                             tok_valid,
  output logic                             tok_end,
  output logic [PRIM_W-1:0]                tok_ref,
  output logic [FRAME_W-1:0]               tok_frame,
  output logic [FCOUNT_W-1:0]              tok_cand_count,
  output logic [5:0]                       tok_flags,

  // credits
  input  logic                             credit_return_resolver,
  input  logic                             credit_return_output,

  // counter pulse
  output logic                             cand_event
);

  localparam int CREDIT_W = $clog2(REQ_FIFO_DEPTH + 1);
  localparam int STAGES = 6;
  localparam logic [FINE_W-1:0] NEIGHBOR_SPLIT = 8'd125;

  // issue state
  logic                       active_q;
  logic                       active_slot_q;
  logic [FCOUNT_W-1:0]        remain_q;
  logic                       remain_one_q;
  logic [CREDIT_W-1:0]        credit_q;
  logic [1:0][FCOUNT_W-1:0]   total_q;
  logic [1:0]                 overflow_q;

  // issue pipeline
  logic [STAGES-1:0]          stage_read_q;
  logic [STAGES-2:0]          stage_end_q;
  logic [STAGES-1:0]          stage_last_q;
  logic [STAGES-1:0]          stage_slot_q;

  // issue decision
  logic                       available;
  logic                       last;
  logic                       zero;
  logic                       source_slot;
  logic                       can_issue;
  logic                       credit_one;
  logic                       credit_two;
  logic                       do_read;
  logic                       do_end;
  logic                       do_start;

  assign available = active_q | (head_valid & count_valid);
  assign last = active_q ? remain_one_q : count_one;
  assign zero = !active_q & count_zero;
  assign source_slot = active_q ? active_slot_q : head_slot;
  assign can_issue = !stage_read_q[0] & available;
  assign credit_one = credit_q != '0;
  assign credit_two = credit_q > CREDIT_W'(1);
  assign do_read = can_issue & !zero & (last ? credit_two : credit_one);
  assign do_end = can_issue & zero & credit_one;
  assign do_start = !active_q & (do_read | do_end);

  // remaining candidates of the frame
  logic [FCOUNT_W-1:0]        remain_from_count;
  logic [FCOUNT_W-1:0]        remain_from_active;

  assign remain_from_count = count - 1'b1;
  assign remain_from_active = remain_q - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      active_slot_q <= 1'b0;
      remain_q <= '0;
      remain_one_q <= 1'b0;
      total_q <= '0;
      overflow_q <= '0;
    end else begin
      if (do_read & last) begin
        active_q <= 1'b0;
      end else if (do_start & do_read) begin
        active_q <= 1'b1;
        active_slot_q <= head_slot;
      end

      if (do_read) begin
        remain_q <= do_start ? remain_from_count : remain_from_active;
        remain_one_q <= do_start ? (count == FCOUNT_W'(2)) : (remain_q == FCOUNT_W'(2));
      end

      if (do_start) begin
        total_q[head_slot] <= count;
        overflow_q[head_slot] <= count_overflow;
      end
    end
  end

  // Copy the frame's number and flags when it starts. Frame control can then
  // give the slot to the frame two later while this one's candidates and
  // tokens are still in the pipeline.
  logic [1:0][FRAME_W-1:0]    frame_q;
  logic [1:0]                 enable_q;
  logic [1:0]                 order_q;
  logic [1:0]                 empty_q;
  logic [1:0]                 dropped_q;

  always_ff @(posedge clk) begin
    if (do_start) begin
      frame_q[head_slot] <= slot_frame[head_slot];
      enable_q[head_slot] <= slot_enable[head_slot];
      order_q[head_slot] <= slot_order[head_slot];
      empty_q[head_slot] <= slot_empty[head_slot];
      dropped_q[head_slot] <= slot_dropped[head_slot];
    end
  end

  // credits
  logic [CREDIT_W-1:0]        credit_take;
  logic [CREDIT_W-1:0]        credit_give;

  always_comb begin
    credit_take = '0;
    if (do_read & last) begin
      credit_take = CREDIT_W'(2);
    end else if (do_read | do_end) begin
      credit_take = CREDIT_W'(1);
    end
    credit_give = CREDIT_W'(credit_return_resolver) + CREDIT_W'(credit_return_output);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(REQ_FIFO_DEPTH);
    end else begin
      credit_q <= credit_q - credit_take + credit_give;
    end
  end

  // issue pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read_q <= '0;
      stage_end_q <= '0;
      stage_last_q <= '0;
      stage_slot_q <= '0;
    end else begin
      stage_read_q <= {stage_read_q[STAGES-2:0], do_read};
      stage_end_q <= {stage_end_q[STAGES-3:0], do_end};
      stage_last_q <= {stage_last_q[STAGES-2:0], do_read & last};
      stage_slot_q <= {stage_slot_q[STAGES-2:0], source_slot};
    end
  end

  // reference register
  logic [PRIM_W-1:0]          ref_q;
  logic [PRIM_W-1:0]          ref_hold_q;
  logic [BIN_W-1:0]           ref_bin;
  logic [FINE_W-1:0]          ref_fine;
  logic                       use_lower;
  logic [BIN_W-1:0]           neighbor;

  always_ff @(posedge clk) begin
    if (stage_read_q[1]) begin
      ref_q <= queue_read_data;
    end
    if (stage_read_q[2]) begin
      ref_hold_q <= ref_q;
    end
  end

  // Keep the neighbor inside the frame at bins 0 and 255.
  assign ref_bin = ref_q[23:16];
  assign ref_fine = ref_q[31:24];
  assign use_lower = (ref_bin == '1) | ((ref_fine < NEIGHBOR_SPLIT) & (ref_bin != '0));
  assign neighbor = use_lower ? ref_bin - 1'b1 : ref_bin + 1'b1;

  // memory read ports
  logic                       read_slot;
  logic [TAG_W-1:0]           check_tag;
  logic [NUM_DET-1:0][CWORD_W-1:0] words;

  assign read_slot = stage_read_q[1] ? stage_slot_q[1] : stage_slot_q[2];
  assign check_tag = stage_read_q[3] ? frame_q[stage_slot_q[3]][TAG_W-1:0] : frame_q[stage_slot_q[4]][TAG_W-1:0];

  for (genvar d = 0; d < NUM_DET; d++) begin : g_port
    cand_builder_capture u_capture (
      .clk           (clk),
      .rst_n         (rst_n),
      .load_bin      (stage_read_q[1]),
      .load_neighbor (stage_read_q[2]),
      .slot          (read_slot),
      .bin           (queue_read_data[23:16]),
      .neighbor      (neighbor),
      .check_tag     (check_tag),
      .read_enable   (mem_read_enable[d]),
      .read_addr     (mem_read_addr[d]),
      .read_data     (mem_read_data[d]),
      .word          (words[d])
    );
  end

  // candidate register
  logic                       cand_start_q;
  logic [CAND_W-1:0]          cand_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_start_q <= 1'b0;
    end else begin
      cand_start_q <= stage_read_q[4];
    end
  end

  always_ff @(posedge clk) begin
    cand_data_q <= {stage_read_q[4] ? ref_hold_q : {PRIM_W{1'b0}}, words};
  end

  // token register
  logic                       token_end_slot;
  logic                       end_after;
  logic                       tok_valid_q;
  logic                       tok_end_q;
  logic [PRIM_W-1:0]          tok_ref_q;
  logic [FRAME_W-1:0]         tok_frame_q;
  logic [FCOUNT_W-1:0]        tok_count_q;
  logic [5:0]                 tok_flags_q;
  logic                       release_q;
  logic                       release_slot_q;

  assign end_after = stage_read_q[5] & stage_last_q[5];
  assign token_end_slot = stage_end_q[4] ? stage_slot_q[4] : stage_slot_q[5];

  // Release the slot two cycles after the frame's last queue read. The reads
  // of its last reference then reach the memories an edge before the frame
  // two later can write the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid_q <= 1'b0;
      tok_end_q <= 1'b0;
      release_q <= 1'b0;
      release_slot_q <= 1'b0;
    end else begin
      tok_valid_q <= stage_read_q[4] | stage_end_q[4] | end_after;
      tok_end_q <= !stage_read_q[4] & (stage_end_q[4] | end_after);
      release_q <= (stage_read_q[0] & stage_last_q[0]) | stage_end_q[0];
      release_slot_q <= stage_slot_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read_q[4]) begin
      tok_ref_q <= ref_hold_q;
      tok_frame_q <= frame_q[stage_slot_q[4]];
      tok_count_q <= '0;
      tok_flags_q <= '0;
    end else begin
      tok_ref_q <= '0;
      tok_frame_q <= frame_q[token_end_slot];
      tok_count_q <= total_q[token_end_slot];
      tok_flags_q <= {!enable_q[token_end_slot], 1'b0, dropped_q[token_end_slot], empty_q[token_end_slot],
                      order_q[token_end_slot], overflow_q[token_end_slot]};
    end
  end

  // outputs
  assign frame_start = do_start;
  assign queue_read = do_read;
  assign frame_release = release_q;
  assign release_slot = release_slot_q;

  assign cand_start = cand_start_q;
  assign cand_data = cand_data_q;
  assign cand_event = cand_start_q;

  assign tok_valid = tok_valid_q;
  assign tok_end = tok_end_q;
  assign tok_ref = tok_ref_q;
  assign tok_frame = tok_frame_q;
  assign tok_cand_count = tok_count_q;
  assign tok_flags = tok_flags_q;

  // Skip the first edge in these checks, because a two-state simulator
  // applies a reset that is low from power-up only at that edge.
  // every token holds a place in the request FIFO
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || credit_q <= CREDIT_W'(REQ_FIFO_DEPTH));

endmodule
