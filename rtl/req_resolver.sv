// Mask resolver

module req_resolver
  import l0tp_pkg::*;
(
  input  logic                                 clk,
  // the assertions disable on it as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                 rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // mask results
  input  logic                                 mask_valid,
  input  logic [NUM_MASKS-1:0]                 mask_hit,

  // token stream from the builder
  input  logic                                 tok_valid,
  input  logic                                 tok_end,
  input  logic [PRIM_W-1:0]                    tok_ref,
  input  logic [FRAME_W-1:0]                   tok_frame,
  input  logic [FCOUNT_W-1:0]                  tok_cand_count,
  input  logic [5:0]                           tok_flags,

  // mask configuration
  input  logic [NUM_MASKS-1:0][15:0]           mask_downscale,
  input  logic [NUM_MASKS-1:0]                 mask_autopass,
  input  logic [NUM_MASKS-1:0][PRIO_W-1:0]     mask_priority,
  input  logic [NUM_MASKS-1:0]                 mask_cfg_write,

  // records to the request FIFO
  output logic                                 rec_valid,
  output logic [REQ_W-1:0]                     rec_data,
  output logic                                 rec_trailer,

  // counter pulses and credit
  output logic                                 request_event,
  output logic                                 trailer_event,
  output logic                                 credit_return
);

  localparam int TOKEN_DEPTH = 8;
  localparam int AUX_W       = FCOUNT_W + 6;
  localparam int TOKEN_W     = 1 + FRAME_W + AUX_W;
  localparam int FRAME_LOW_W = 6;

  // token fields
  logic [TOKEN_W-1:0]          push_token;
  logic                        head_valid;
  logic [TOKEN_W-1:0]          head_token;
  logic                        head_end;
  logic                        take;

  // input station
  logic                        input_valid_q;
  logic                        input_end_q;
  logic [NUM_MASKS-1:0]        input_hit_q;
  logic [FRAME_W-1:0]          input_word_q;
  logic [AUX_W-1:0]            input_aux_q;

  // downscale station
  logic [NUM_MASKS-1:0]        fire;
  logic [NUM_MASKS-1:0]        trigger;
  logic                        scaled_valid_q;
  logic                        scaled_end_q;
  logic [FRAME_W-1:0]          scaled_word_q;
  logic [AUX_W-1:0]            scaled_aux_q;

  // priority station
  localparam int PAIRS       = NUM_MASKS * (NUM_MASKS - 1) / 2;
  logic [PAIRS-1:0]            ahead_q;
  logic [NUM_MASKS-1:0]        winner;
  logic [MASK_IDX_W-1:0]       winner_index;
  logic                        any_trigger;
  logic [FCOUNT_W-1:0]         request_count_q;
  logic [MASK_MAX-1:0]         trigger_map;
  logic                        rec_valid_q;
  logic [REQ_W-1:0]            rec_data_q;
  logic                        rec_trailer_q;
  logic                        request_event_q;
  logic                        trailer_event_q;
  logic                        credit_return_q;

  // Queue the tokens: a candidate token leaves with its mask results, a
  // frame end as soon as it reaches the head.
  assign push_token = tok_end ? {1'b1, tok_frame, tok_flags, tok_cand_count}
                              : {1'b0, tok_ref, {(AUX_W-FRAME_LOW_W){1'b0}}, tok_frame[FRAME_LOW_W-1:0]};

  req_resolver_tokens #(
    .DEPTH (TOKEN_DEPTH),
    .WIDTH (TOKEN_W)
  ) u_tokens (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (tok_valid),
    .push_data  (push_token),
    .pop        (take),
    .head_valid (head_valid),
    .head_data  (head_token)
  );

  assign head_end = head_token[TOKEN_W-1];
  assign take     = mask_valid || (head_valid && head_end);

  // Skip the first edge in these checks, because a two-state simulator
  // applies a reset that is low from power-up only at that edge.
  // the mask results meet their own candidate token
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !mask_valid || (head_valid && !head_end));

  // input station
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_end_q   <= 1'b0;
    end else begin
      input_valid_q <= take;
      input_end_q   <= !mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      input_hit_q  <= mask_hit;
      input_word_q <= head_token[TOKEN_W-2 -: FRAME_W];
      input_aux_q  <= head_token[AUX_W-1:0];
    end
  end

  // autopass and downscale
  for (genvar g = 0; g < NUM_MASKS; g++) begin : g_mask
    assign fire[g] = input_valid_q && !input_end_q && (input_hit_q[g] || mask_autopass[g]);

    req_resolver_downscale u_downscale (
      .clk       (clk),
      .rst_n     (rst_n),
      .fire      (fire[g]),
      .clear     (mask_cfg_write[g]),
      .downscale (mask_downscale[g]),
      .trigger   (trigger[g])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid_q <= 1'b0;
      scaled_end_q   <= 1'b0;
    end else begin
      scaled_valid_q <= input_valid_q;
      scaled_end_q   <= input_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      scaled_word_q <= input_word_q;
      scaled_aux_q  <= input_aux_q;
    end
  end

  // Register the pairwise priority order, so that the resolution itself is
  // only an AND-OR of the triggers. Bit pair(g, h) of ahead_q (g < h) is set
  // when mask g wins over mask h. Only these pairs are stored, as one packed
  // vector, because an unpacked array here is read as a memory.
  function automatic int pair(input int g, input int h);
    return g * NUM_MASKS - g * (g + 1) / 2 + (h - g - 1);
  endfunction

  for (genvar g = 0; g < NUM_MASKS; g++) begin : g_order
    for (genvar h = g + 1; h < NUM_MASKS; h++) begin : g_pair
      always_ff @(posedge clk) begin
        ahead_q[pair(g, h)] <= (mask_priority[g] >= mask_priority[h]);
      end
    end
  end

  // highest priority, ties to the lower index
  always_comb begin
    for (int g = 0; g < NUM_MASKS; g++) begin
      winner[g] = trigger[g];
      for (int h = 0; h < NUM_MASKS; h++) begin
        if (h < g) begin
          winner[g] = winner[g] && !(trigger[h] && ahead_q[pair(h, g)]);
        end else if (h > g) begin
          winner[g] = winner[g] && !(trigger[h] && !ahead_q[pair(g, h)]);
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    for (int g = 0; g < NUM_MASKS; g++) begin
      winner_index = winner_index | (winner[g] ? MASK_IDX_W'(g) : '0);
    end
  end

  assign any_trigger = |trigger;
  assign trigger_map = MASK_MAX'(trigger);

  // record formation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid_q     <= 1'b0;
      rec_trailer_q   <= 1'b0;
      request_event_q <= 1'b0;
      trailer_event_q <= 1'b0;
      credit_return_q <= 1'b0;
      request_count_q <= '0;
    end else begin
      rec_valid_q     <= scaled_valid_q && (scaled_end_q || any_trigger);
      rec_trailer_q   <= scaled_valid_q && scaled_end_q;
      request_event_q <= scaled_valid_q && !scaled_end_q && any_trigger;
      trailer_event_q <= scaled_valid_q && scaled_end_q;
      credit_return_q <= scaled_valid_q && !scaled_end_q && !any_trigger;
      if (scaled_valid_q) begin
        if (scaled_end_q) begin
          request_count_q <= '0;
        end else if (any_trigger) begin
          request_count_q <= request_count_q + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid_q) begin
      if (scaled_end_q) begin
        rec_data_q <= {1'b1, 5'b0, scaled_aux_q[AUX_W-1:FCOUNT_W], request_count_q,
                       scaled_aux_q[FCOUNT_W-1:0], scaled_word_q};
      end else begin
        rec_data_q <= {1'b0, scaled_aux_q[FRAME_LOW_W-1:0], winner_index, trigger_map, scaled_word_q};
      end
    end
  end

  assign rec_valid     = rec_valid_q;
  assign rec_data      = rec_data_q;
  assign rec_trailer   = rec_trailer_q;
  assign request_event = request_event_q;
  assign trailer_event = trailer_event_q;
  assign credit_return = credit_return_q;

endmodule
