// Request FIFO and output stage

module req_output
  import l0tp_pkg::*;
(
  input  logic             clk,
  // the assertions disable on it as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // records from the resolver
  input  logic             rec_valid,
  input  logic [REQ_W-1:0] rec_data,
  input  logic             rec_trailer,

  // request stream
  output logic [REQ_W-1:0] req_tdata,
  output logic             req_tvalid,
  output logic             req_tlast,
  output logic             req_tuser,
  input  logic             req_tready,

  // credit to the builder
  output logic             credit_return
);

  localparam int PTR_W   = $clog2(REQ_FIFO_DEPTH);
  localparam int CHUNK_W = $clog2(CHUNK_BEATS);

  // restart record: a trailer of frame 0xFFFFFFFF with only RESTART set
  localparam logic [REQ_W-1:0] RESTART_RECORD = {1'b1, 5'b0, 6'b010000, 20'b0, 32'hFFFF_FFFF};

  logic [REQ_W-1:0]   entries_q [REQ_FIFO_DEPTH];
  logic [PTR_W:0]     write_ptr_q;
  logic [PTR_W:0]     read_ptr_q;
  logic               fifo_valid;

  logic               restart_q;
  logic [CHUNK_W-1:0] chunk_count_q;
  logic               credit_return_q;

  logic               stage_valid;
  logic [REQ_W-1:0]   stage_data;
  logic               stage_end;
  logic               stage_last;
  logic               stage_ready;
  logic               stage_take;

  logic               main_valid_q;
  logic [REQ_W-1:0]   main_data_q;
  logic               main_last_q;
  logic               main_end_q;
  logic               spare_valid_q;
  logic [REQ_W-1:0]   spare_data_q;
  logic               spare_last_q;
  logic               spare_end_q;
  logic               main_load;

  // request FIFO
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      entries_q[write_ptr_q[PTR_W-1:0]] <= rec_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else if (rec_valid) begin
      write_ptr_q <= write_ptr_q + 1'b1;
    end
  end

  assign fifo_valid = (write_ptr_q != read_ptr_q);

  // Skip the first edge in these checks, because a two-state simulator
  // applies a reset that is low from power-up only at that edge.
  // every record has a reserved place, so the FIFO never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !rec_valid
    || !((write_ptr_q[PTR_W] != read_ptr_q[PTR_W]) && (write_ptr_q[PTR_W-1:0] == read_ptr_q[PTR_W-1:0])));
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !rec_valid || (rec_trailer == rec_data[REQ_W-1]));

  // next beat: the restart record first, then the FIFO head
  assign stage_valid = restart_q || fifo_valid;
  assign stage_data  = restart_q ? RESTART_RECORD : entries_q[read_ptr_q[PTR_W-1:0]];
  assign stage_end   = stage_data[REQ_W-1];
  assign stage_ready = !spare_valid_q;
  assign stage_take  = stage_valid && stage_ready;

  // Cut each packet into chunks as the Open Logic olo_base_chunker
  // description (section Description) gives it: the last flag closes every
  // CHUNK_BEATS-th beat and the packet's last beat, and the count restarts
  // after every chunk.
  assign stage_last = (chunk_count_q == CHUNK_W'(CHUNK_BEATS - 1)) || stage_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q       <= 1'b1;
      read_ptr_q      <= '0;
      chunk_count_q   <= '0;
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= stage_take && !restart_q;
      if (stage_take) begin
        restart_q <= 1'b0;
        if (!restart_q) begin
          read_ptr_q <= read_ptr_q + 1'b1;
        end
        if (stage_last) begin
          chunk_count_q <= '0;
        end else begin
          chunk_count_q <= chunk_count_q + 1'b1;
        end
      end
    end
  end

  // Two-entry output stage. req_tready loads the output register directly,
  // and the spare entry catches the beat that was already on its way when
  // ready fell, so no beat is repeated or dropped.
  assign main_load = req_tready || !main_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q  <= spare_valid_q || stage_take;
        spare_valid_q <= 1'b0;
      end else if (stage_take) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (spare_valid_q) begin
        main_data_q <= spare_data_q;
      end else begin
        main_data_q <= stage_data;
      end
    end
  end

  // reset the control flags, so that no control output is unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_last_q <= 1'b0;
      main_end_q  <= 1'b0;
    end else if (main_load) begin
      if (spare_valid_q) begin
        main_last_q <= spare_last_q;
        main_end_q  <= spare_end_q;
      end else if (stage_take) begin
        main_last_q <= stage_last;
        main_end_q  <= stage_end;
      end else begin
        main_last_q <= 1'b0;
        main_end_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      spare_data_q <= stage_data;
      spare_last_q <= stage_last;
      spare_end_q  <= stage_end;
    end
  end

  assign req_tdata     = main_data_q;
  assign req_tvalid    = main_valid_q;
  assign req_tlast     = main_last_q;
  assign req_tuser     = main_end_q;
  assign credit_return = credit_return_q;

endmodule
