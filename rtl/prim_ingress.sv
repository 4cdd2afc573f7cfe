// Primitive stream ingress

module prim_ingress
  import l0tp_pkg::*;
#(
  parameter logic [DET_W-1:0] DETECTOR = '0
) (
  input  logic                     clk,
  // the assertions disable on it as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // primitive stream
  input  logic [PRIM_W-1:0]        prim_tdata,
  input  logic                     prim_tvalid,
  input  logic                     prim_tlast,
  output logic                     prim_tready,

  // detector memory write port
  output logic                     mem_write_enable,
  output logic [ADDR_W-1:0]        mem_write_addr,
  output logic [WORD_W-1:0]        mem_write_data,

  // slot state from frame control
  input  logic                     started,
  input  logic [FRAME_W-1:0]       start_frame,
  input  logic [1:0]               slot_free,
  input  logic [1:0]               slot_frame_bit,
  input  logic [1:0]               slot_enable,
  input  logic [1:0][DET_W-1:0]    slot_ref_det,
  input  logic [1:0]               slot_ref_closed,
  input  logic                     claim_enable,
  input  logic [DET_W-1:0]         claim_ref_det,

  // events to frame control
  output logic                     mem_cleared,
  output logic                     found,
  output logic [FRAME_W-1:0]       found_frame,
  output logic                     admit,
  output logic                     admit_slot,
  output logic                     close,
  output logic                     close_slot,
  output logic                     close_order,
  output logic                     close_empty,
  output logic                     close_dropped,

  // reference queue
  input  logic                     queue_full,
  input  logic                     queue_own_full,
  output logic                     queue_write,
  output logic [PRIM_W-1:0]        queue_data,
  output logic                     queue_close,

  // counter pulses
  output logic                     order_drop_event,
  output logic                     packet_error_event
);

  localparam int SEG_W = 3;
  localparam int PTR_W = 5;

  typedef enum logic [2:0] {
    HDR_NEW,
    HDR_CALC,
    HDR_CLASS,
    HDR_DROP,
    HDR_ADMIT,
    HDR_EMPTY,
    HDR_CHECK
  } header_state_t;

  // memory clear after reset
  logic                  init_busy_q;
  logic [ADDR_W-1:0]     init_addr_q;

  // pin register and skid register
  logic                  tready_q;
  logic                  m_valid_q;
  logic [PRIM_W-1:0]     m_data_q;
  logic                  m_last_q;
  logic                  s_valid_q;
  logic [PRIM_W-1:0]     s_data_q;
  logic                  s_last_q;

  // start-up header gate
  logic                  tail_seen_q;
  logic                  gate_q;
  logic                  found_q;
  logic                  pin_valid_q;

  // decode register
  logic                  d_valid_q;
  logic [PRIM_W-1:0]     d_data_q;
  logic                  d_last_q;
  logic                  d_header_q;
  logic                  d_match_q;
  logic                  d_after_header_q;
  logic [FRAME_W-1:0]    d_next_q;

  // packet position
  logic                  discard_q;
  logic                  boundary_q;
  logic                  fold_mode_q;

  // header state
  header_state_t         header_state_q;
  logic                  running_q;
  logic [FRAME_W-1:0]    previous_next_q;
  logic                  previous_dropped_q;
  logic                  last_admitted_q;
  logic                  expected_equal_q;
  logic                  expected_one_q;
  logic                  expected_behind_q;
  logic                  previous_equal_q;
  logic [FRAME_W-1:0]    expected_q;

  // open frame
  logic                  frame_open_q;
  logic                  ended_q;
  logic [TAG_W-1:0]      frame_low_q;
  logic [FRAME_W-1:0]    frame_next_q;
  logic                  frame_ref_q;
  logic                  frame_queue_q;
  logic                  order_flag_q;
  logic                  dropped_flag_q;
  logic                  empty_flag_q;

  // fold accumulator
  logic                  acc_valid_q;
  logic [BIN_W-1:0]      acc_bin_q;
  logic [ID_W-1:0]       acc_ids_q;
  logic [FINE_W-1:0]     acc_fine_q;
  logic [COUNT_W-1:0]    acc_count_q;
  logic                  flush_q;

  // segment clear
  logic [1:0]            pending_q;
  logic [1:0]            pending_bit_q;
  logic [1:0][SEG_W-1:0] segment_q;
  logic                  clear_active_q;
  logic                  clear_slot_q;
  logic [PTR_W-1:0]      clear_ptr_q;
  logic [31:0]           written_q;

  // write port
  logic                  write_enable_q;
  logic [ADDR_W-1:0]     write_addr_q;
  logic [WORD_W-1:0]     write_data_q;

  // counter pulses
  logic                  order_event_q;
  logic                  error_event_q;

  // beat fields
  logic [ID_W-1:0]       beat_ids;
  logic [BIN_W-1:0]      beat_bin;
  logic [FINE_W-1:0]     beat_fine;

  assign beat_ids = d_data_q[15:0];
  assign beat_bin = d_data_q[23:16];
  assign beat_fine = d_data_q[31:24];

  // Predict the frame that the next header must carry and compare it in the
  // pin register stage. A header that misses the prediction takes the slow
  // compare in the decode stage.
  logic                  after_header;
  logic [FRAME_W-1:0]    predicted;
  logic                  m_match;
  logic [FRAME_W-1:0]    m_next;

  assign after_header = d_valid_q & d_header_q & !discard_q;

  always_comb begin
    if (after_header) begin
      predicted = d_next_q;
    end else if (frame_open_q) begin
      predicted = frame_next_q;
    end else begin
      predicted = expected_q;
    end
  end

  assign m_match = m_data_q == predicted;
  assign m_next = m_data_q + 1'b1;

  // admission request
  logic                  in_header;
  logic                  search_drop;
  logic                  fast_try;
  logic                  admit_try;
  logic [TAG_W-1:0]      admit_low;
  logic [FRAME_W-1:0]    expected_next;
  logic [FRAME_W-1:0]    admit_next;
  logic                  slot;
  logic                  other;
  logic                  slot_ok;
  logic [DET_W-1:0]      frame_ref_det;
  logic                  frame_enable;
  logic                  is_ref;
  logic                  ref_wait;
  logic                  grant;

  assign in_header = d_valid_q & d_header_q & !discard_q;
  assign search_drop = in_header & !running_q;
  assign fast_try = (header_state_q == HDR_NEW) & running_q & d_match_q & (!d_after_header_q | last_admitted_q);

  always_comb begin
    admit_try = 1'b0;
    if (in_header & !frame_open_q) begin
      case (header_state_q)
        HDR_NEW:   admit_try = fast_try;
        HDR_ADMIT: admit_try = 1'b1;
        HDR_EMPTY: admit_try = 1'b1;
        default:   admit_try = 1'b0;
      endcase
    end
  end

  assign expected_next = expected_q + 1'b1;
  assign admit_low = (header_state_q == HDR_EMPTY) ? expected_q[TAG_W-1:0] : d_data_q[TAG_W-1:0];
  assign admit_next = (header_state_q == HDR_EMPTY) ? expected_next : d_next_q;

  assign slot = admit_low[0];
  assign other = !slot;
  // A held slot carries this frame or the one two before it, so frame bit 1
  // tells them apart.
  assign slot_ok = slot_free[slot] | (slot_frame_bit[slot] == admit_low[1]);
  assign frame_ref_det = slot_free[slot] ? claim_ref_det : slot_ref_det[slot];
  assign frame_enable = slot_free[slot] ? claim_enable : slot_enable[slot];
  assign is_ref = frame_ref_det == DETECTOR;

  // A new reference stream waits until the previous frame's reference stream
  // has closed it, so the queue has one writer at a time. Only the previous
  // frame counts: when the other slot holds the next frame, this stream is the
  // old reference stream and must not wait for the new one.
  logic [1:0]            previous_low;

  assign previous_low = admit_low[1:0] - 2'd1;
  assign ref_wait = is_ref & !slot_free[other] & !slot_ref_closed[other] & (slot_ref_det[other] != DETECTOR) &
                    (slot_frame_bit[other] == previous_low[1]);
  assign grant = admit_try & slot_ok & !ref_wait;

  // queue back-pressure
  logic                  queue_stall;
  logic                  fold_beat;
  logic                  d_done;

  assign queue_stall = frame_queue_q & queue_full & !queue_own_full;
  assign fold_beat = d_valid_q & !discard_q & !d_header_q & fold_mode_q;

  always_comb begin
    d_done = 1'b0;
    if (d_valid_q) begin
      if (discard_q) begin
        d_done = 1'b1;
      end else if (!d_header_q) begin
        d_done = !fold_mode_q | !queue_stall;
      end else begin
        case (header_state_q)
          HDR_NEW:   d_done = grant | !running_q;
          HDR_ADMIT: d_done = grant;
          HDR_DROP:  d_done = 1'b1;
          default:   d_done = 1'b0;
        endcase
      end
    end
  end

  logic                  header_drop;
  logic                  header_admit;
  logic                  error_drop;

  assign header_drop = (in_header & (header_state_q == HDR_DROP)) | search_drop;
  assign header_admit = grant & (header_state_q != HDR_EMPTY);

  // Drops before the start frame is agreed belong to the start-up search, so
  // they are neither counted nor flagged.
  assign error_drop = header_drop & running_q;

  // fold
  logic                  fold_take;
  logic                  same_bin;
  logic                  lower_bin;
  logic                  order_drop;
  logic [FINE_W-1:0]     merged_fine;
  logic [COUNT_W-1:0]    merged_count;
  logic                  fold_write;
  logic [ADDR_W-1:0]     fold_addr;
  logic [WORD_W-1:0]     fold_data;
  logic                  end_now;

  assign fold_take = fold_beat & !queue_stall;
  assign same_bin = acc_valid_q & (beat_bin == acc_bin_q);
  assign lower_bin = acc_valid_q & (beat_bin < acc_bin_q);
  assign order_drop = fold_take & lower_bin;
  assign merged_fine = (beat_fine < acc_fine_q) ? beat_fine : acc_fine_q;
  assign merged_count = (acc_count_q == {COUNT_W{1'b1}}) ? acc_count_q : acc_count_q + 1'b1;
  assign end_now = fold_take & d_last_q;

  always_comb begin
    fold_write = 1'b0;
    fold_addr = {frame_low_q[0], acc_bin_q};
    fold_data = {frame_low_q, acc_count_q, acc_fine_q, acc_ids_q};
    if (fold_take) begin
      if (lower_bin | same_bin) begin
        fold_write = d_last_q;
      end else begin
        fold_write = acc_valid_q | d_last_q;
      end
      if (same_bin) begin
        fold_data = {frame_low_q, merged_count, merged_fine, acc_ids_q | beat_ids};
      end else if (!lower_bin & !acc_valid_q) begin
        fold_addr = {frame_low_q[0], beat_bin};
        fold_data = {frame_low_q, {{(COUNT_W-1){1'b0}}, 1'b1}, beat_fine, beat_ids};
      end
    end
  end

  // frame close
  logic                  close_open;
  logic                  close_new;
  logic                  close_now;
  logic                  closing_slot;
  logic                  closing_bit;
  logic                  closing_ref;
  logic                  closing_empty;

  assign close_open = frame_open_q & (ended_q | end_now) & !pending_q[frame_low_q[0]];
  assign close_new = grant & (d_last_q | (header_state_q == HDR_EMPTY)) & !pending_q[slot];
  assign close_now = close_open | close_new;
  assign closing_slot = frame_open_q ? frame_low_q[0] : slot;
  assign closing_bit = frame_open_q ? frame_low_q[1] : admit_low[1];
  assign closing_ref = frame_open_q ? frame_ref_q : is_ref;
  assign closing_empty = frame_open_q ? empty_flag_q : (header_state_q == HDR_EMPTY);

  // segment clear
  logic                  port_busy;
  logic [1:0]            runnable;
  logic                  clear_start;
  logic                  clear_skip;
  logic                  clear_write;
  logic                  clear_advance;
  logic                  clear_done;
  logic [BIN_W-1:0]      written_bin;
  logic                  written_hit;

  assign port_busy = init_busy_q | fold_write | flush_q;
  assign runnable[0] = pending_q[0] & (slot_free[0] | (slot_frame_bit[0] != pending_bit_q[0]));
  assign runnable[1] = pending_q[1] & (slot_free[1] | (slot_frame_bit[1] != pending_bit_q[1]));
  assign clear_start = !clear_active_q & (|runnable);
  assign clear_skip = written_q[clear_ptr_q] & (clear_slot_q == frame_low_q[0]) & frame_open_q;
  assign clear_write = clear_active_q & !clear_skip & !port_busy;
  assign clear_advance = clear_active_q & (clear_skip | !port_busy);
  assign clear_done = clear_advance & (clear_ptr_q == {PTR_W{1'b1}});

  assign written_bin = flush_q ? acc_bin_q : fold_addr[BIN_W-1:0];
  assign written_hit = (fold_write | flush_q) & (written_bin[7:5] == segment_q[frame_low_q[0]]);

  // skid and pin register
  logic                  accept;
  logic                  d_take;
  logic                  m_load;
  logic                  s_valid_next;
  logic                  init_busy_next;
  logic                  pipe_empty;
  logic                  gate_look;
  logic                  gate_found;
  logic                  gate_open;
  logic                  gate_next;

  assign accept = prim_tvalid & tready_q;
  assign d_take = !d_valid_q | d_done;
  assign m_load = !m_valid_q | d_take;
  assign s_valid_next = m_load ? 1'b0 : (s_valid_q | accept);
  assign init_busy_next = init_busy_q & (init_addr_q != {ADDR_W{1'b1}});

  // Before the start frame is agreed, each header after the first one waits at
  // the pins until the earlier packets have left the decode register. The pin
  // register then holds the header, so it is compared with the previous header
  // there, and a first frame is held at the pins rather than inside, where its
  // primitives would stall behind it.
  assign pipe_empty = !m_valid_q & !s_valid_q & !d_valid_q;
  assign gate_look = gate_q & !found_q & pin_valid_q & pipe_empty;
  assign gate_found = m_data_q == previous_next_q;
  assign gate_open = (gate_look & !gate_found) | (found_q & running_q);
  assign gate_next = !gate_open & (gate_q | (accept & prim_tlast & tail_seen_q & !running_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      m_valid_q <= 1'b0;
      s_valid_q <= 1'b0;
    end else begin
      tready_q <= !init_busy_next & !s_valid_next & !gate_next;
      s_valid_q <= s_valid_next;
      if (m_load) begin
        m_valid_q <= s_valid_q | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m_load) begin
      m_data_q <= s_valid_q ? s_data_q : prim_tdata;
      m_last_q <= s_valid_q ? s_last_q : prim_tlast;
    end
    if (!m_load & accept) begin
      s_data_q <= prim_tdata;
      s_last_q <= prim_tlast;
    end
  end

  // start-up header gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_seen_q <= 1'b0;
      gate_q <= 1'b0;
      found_q <= 1'b0;
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= prim_tvalid;
      gate_q <= gate_next;
      if (accept & prim_tlast) begin
        tail_seen_q <= 1'b1;
      end
      if (gate_open) begin
        found_q <= 1'b0;
      end else if (gate_look) begin
        found_q <= gate_found;
      end
    end
  end

  // decode register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_header_q <= 1'b0;
      boundary_q <= 1'b0;
      discard_q <= 1'b1;
    end else begin
      if (d_take) begin
        d_valid_q <= m_valid_q;
        d_header_q <= d_valid_q ? d_last_q : boundary_q;
      end
      if (d_valid_q & d_done) begin
        boundary_q <= d_last_q;
        if (d_last_q) begin
          discard_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_take) begin
      d_data_q <= m_data_q;
      d_last_q <= m_last_q;
      d_match_q <= m_match;
      d_after_header_q <= after_header;
      d_next_q <= m_next;
    end
  end

  // memory clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_q <= 1'b1;
      init_addr_q <= '0;
    end else if (init_busy_q) begin
      init_busy_q <= init_busy_next;
      init_addr_q <= init_addr_q + 1'b1;
    end
  end

  // header state machine
  header_state_t         header_state_next;

  always_comb begin
    header_state_next = header_state_q;
    case (header_state_q)
      HDR_NEW: begin
        if (in_header & !frame_open_q & running_q & !fast_try) begin
          header_state_next = HDR_CALC;
        end
      end
      HDR_CALC: begin
        header_state_next = HDR_CLASS;
      end
      HDR_CLASS: begin
        if (expected_equal_q) begin
          header_state_next = HDR_ADMIT;
        end else if (expected_behind_q) begin
          header_state_next = HDR_DROP;
        end else if (previous_equal_q | (expected_one_q & previous_dropped_q)) begin
          header_state_next = HDR_EMPTY;
        end else begin
          header_state_next = HDR_DROP;
        end
      end
      HDR_EMPTY: begin
        if (close_now) begin
          header_state_next = HDR_CHECK;
        end
      end
      HDR_CHECK: begin
        if (expected_q == d_data_q) begin
          header_state_next = HDR_ADMIT;
        end else begin
          header_state_next = HDR_EMPTY;
        end
      end
      default: begin
        header_state_next = header_state_q;
      end
    endcase
    if (in_header & d_done) begin
      header_state_next = HDR_NEW;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_state_q <= HDR_NEW;
      running_q <= 1'b0;
      previous_next_q <= '0;
      previous_dropped_q <= 1'b0;
      last_admitted_q <= 1'b0;
      fold_mode_q <= 1'b0;
      expected_q <= '0;
    end else begin
      header_state_q <= header_state_next;
      running_q <= started;

      // take the start frame
      if (started & !running_q) begin
        expected_q <= start_frame;
      end else if (close_now) begin
        expected_q <= frame_open_q ? frame_next_q : admit_next;
      end

      if (header_admit | header_drop) begin
        previous_next_q <= d_next_q;
        previous_dropped_q <= header_drop;
        last_admitted_q <= header_admit;
        fold_mode_q <= header_admit;
      end
    end
  end

  // Compare the header with the expected frame modulo 2^32. It is behind
  // when the difference has its top bit set.
  logic [FRAME_W-1:0]    diff_expected;

  assign diff_expected = d_data_q - expected_q;

  always_ff @(posedge clk) begin
    if (header_state_q == HDR_CALC) begin
      expected_equal_q <= d_data_q == expected_q;
      expected_one_q <= d_data_q == expected_next;
      expected_behind_q <= diff_expected[FRAME_W-1];
      previous_equal_q <= d_data_q == previous_next_q;
    end
  end

  // open frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      ended_q <= 1'b0;
      frame_low_q <= '0;
      frame_next_q <= '0;
      frame_ref_q <= 1'b0;
      frame_queue_q <= 1'b0;
      order_flag_q <= 1'b0;
      dropped_flag_q <= 1'b0;
      empty_flag_q <= 1'b0;
    end else begin
      if (grant) begin
        frame_low_q <= admit_low;
        frame_next_q <= admit_next;
        frame_ref_q <= is_ref;
        frame_queue_q <= is_ref & frame_enable;
        empty_flag_q <= header_state_q == HDR_EMPTY;
      end

      if (close_now) begin
        frame_open_q <= 1'b0;
        ended_q <= 1'b0;
        frame_queue_q <= 1'b0;
      end else if (grant) begin
        frame_open_q <= 1'b1;
        ended_q <= d_last_q | (header_state_q == HDR_EMPTY);
      end else if (end_now) begin
        ended_q <= 1'b1;
      end

      if (close_now) begin
        order_flag_q <= 1'b0;
      end else if (order_drop) begin
        order_flag_q <= 1'b1;
      end

      if (close_now) begin
        dropped_flag_q <= 1'b0;
      end else if (error_drop) begin
        dropped_flag_q <= 1'b1;
      end
    end
  end

  // fold accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= fold_take & d_last_q & !lower_bin & !same_bin & acc_valid_q;
      if (fold_take & !lower_bin) begin
        acc_valid_q <= !d_last_q | (!same_bin & acc_valid_q);
      end else if (fold_take & d_last_q) begin
        acc_valid_q <= 1'b0;
      end else if (flush_q) begin
        acc_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_take & same_bin) begin
      acc_ids_q <= acc_ids_q | beat_ids;
      acc_fine_q <= merged_fine;
      acc_count_q <= merged_count;
    end else if (fold_take & !lower_bin) begin
      acc_bin_q <= beat_bin;
      acc_ids_q <= beat_ids;
      acc_fine_q <= beat_fine;
      acc_count_q <= {{(COUNT_W-1){1'b0}}, 1'b1};
    end
  end

  // segment clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      pending_bit_q <= '0;
      segment_q <= '0;
      clear_active_q <= 1'b0;
      clear_slot_q <= 1'b0;
      clear_ptr_q <= '0;
      written_q <= '0;
    end else begin
      // mark the slot for clearing before its next use
      if (close_now) begin
        pending_q[closing_slot] <= 1'b1;
        pending_bit_q[closing_slot] <= closing_bit;
      end

      if (clear_start) begin
        clear_active_q <= 1'b1;
        clear_slot_q <= runnable[frame_low_q[0]] ? frame_low_q[0] : !frame_low_q[0];
        clear_ptr_q <= '0;
      end else if (clear_advance) begin
        clear_ptr_q <= clear_ptr_q + 1'b1;
        if (clear_done) begin
          clear_active_q <= 1'b0;
          pending_q[clear_slot_q] <= 1'b0;
          segment_q[clear_slot_q] <= segment_q[clear_slot_q] + 1'b1;
        end
      end

      // track bins that the frame wrote in its slot's segment
      if (grant) begin
        written_q <= '0;
      end else if (written_hit) begin
        written_q[written_bin[4:0]] <= 1'b1;
      end
    end
  end

  // write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= init_busy_q | fold_write | flush_q | clear_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy_q) begin
      write_addr_q <= init_addr_q;
      write_data_q <= '0;
    end else if (fold_write) begin
      write_addr_q <= fold_addr;
      write_data_q <= fold_data;
    end else if (flush_q) begin
      write_addr_q <= {frame_low_q[0], acc_bin_q};
      write_data_q <= {frame_low_q, acc_count_q, acc_fine_q, acc_ids_q};
    end else begin
      write_addr_q <= {clear_slot_q, segment_q[clear_slot_q], clear_ptr_q};
      write_data_q <= '0;
    end
  end

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_event_q <= 1'b0;
      error_event_q <= 1'b0;
    end else begin
      order_event_q <= order_drop;
      error_event_q <= error_drop | (close_now & closing_empty);
    end
  end

  // outputs
  assign prim_tready = tready_q;
  assign mem_write_enable = write_enable_q;
  assign mem_write_addr = write_addr_q;
  assign mem_write_data = write_data_q;

  assign mem_cleared = !init_busy_q;
  assign found = found_q;
  assign found_frame = m_data_q;
  assign admit = grant;
  assign admit_slot = slot;
  assign close = close_now;
  assign close_slot = closing_slot;
  assign close_order = frame_open_q & (order_flag_q | order_drop);
  assign close_empty = closing_empty;
  assign close_dropped = dropped_flag_q;

  assign queue_write = fold_take & !lower_bin & frame_queue_q;
  assign queue_data = d_data_q;
  assign queue_close = close_now & closing_ref;

  assign order_drop_event = order_event_q;
  assign packet_error_event = error_event_q;

  // Skip the first edge in these checks, because a two-state simulator
  // applies a reset that is low from power-up only at that edge.
  // no beat is taken before the memory is clear
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !(init_busy_q & prim_tready));

  // the final word of a packet never meets a fold write
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !(flush_q & fold_write));

endmodule
