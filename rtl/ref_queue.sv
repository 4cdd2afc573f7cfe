// Reference primitive queue

module ref_queue
  import l0tp_pkg::*;
(
  input  logic                             clk,
  // the assertions disable on it as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // writes from the reference stream
  input  logic [NUM_DET-1:0]               queue_write,
  input  logic [NUM_DET-1:0][PRIM_W-1:0]   queue_data,
  input  logic [NUM_DET-1:0]               queue_close,
  output logic                             queue_full,
  output logic                             queue_own_full,

  // queue memory
  output logic                             mem_write_enable,
  output logic [ADDR_W-1:0]                mem_write_addr,
  output logic [WORD_W-1:0]                mem_write_data,
  output logic                             mem_read_enable,
  output logic [ADDR_W-1:0]                mem_read_addr,

  // builder
  input  logic                             queue_read,
  output logic                             count_valid,
  output logic [FCOUNT_W-1:0]              count,
  output logic                             count_zero,
  output logic                             count_one,
  output logic                             count_overflow,
  input  logic                             count_pop,

  // counter pulse
  output logic                             queue_drop_event
);

  localparam int OCC_W = ADDR_W + 1;
  localparam int ENTRY_W = FCOUNT_W + 3;

  // write selection
  logic                  write_any;
  logic [PRIM_W-1:0]     write_word;
  logic                  write_accept;
  logic                  write_drop;
  logic                  close_any;

  always_comb begin
    write_word = '0;
    for (int d = 0; d < NUM_DET; d++) begin
      write_word = write_word | (queue_data[d] & {PRIM_W{queue_write[d]}});
    end
  end

  assign write_any = |queue_write;
  assign close_any = |queue_close;

  // pointers and occupancy
  logic [ADDR_W-1:0]     write_ptr_q;
  logic [ADDR_W-1:0]     read_ptr_q;
  logic [OCC_W-1:0]      occupancy_q;
  logic                  full_q;
  logic [OCC_W-1:0]      own_count_q;
  logic                  own_full_q;
  logic                  own_overflow_q;

  assign write_accept = write_any & !full_q;
  assign write_drop = write_any & full_q;

  logic                  occupancy_up;
  logic                  occupancy_down;

  assign occupancy_up = write_accept & !queue_read;
  assign occupancy_down = queue_read & !write_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      occupancy_q <= '0;
      full_q <= 1'b0;
    end else begin
      if (write_accept) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (queue_read) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (occupancy_up) begin
        occupancy_q <= occupancy_q + 1'b1;
        full_q <= occupancy_q == OCC_W'(QUEUE_DEPTH - 1);
      end else if (occupancy_down) begin
        occupancy_q <= occupancy_q - 1'b1;
        full_q <= 1'b0;
      end
    end
  end

  // entries of the writer's own frame
  logic [OCC_W-1:0]      own_count_next;
  logic                  own_zero_next;
  logic                  own_one_next;

  assign own_count_next = write_accept ? own_count_q + 1'b1 : own_count_q;
  assign own_zero_next = (own_count_q == '0) & !write_accept;
  assign own_one_next = write_accept ? (own_count_q == '0) : (own_count_q == OCC_W'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_count_q <= '0;
      own_full_q <= 1'b0;
      own_overflow_q <= 1'b0;
    end else if (close_any) begin
      own_count_q <= '0;
      own_full_q <= 1'b0;
      own_overflow_q <= 1'b0;
    end else begin
      own_count_q <= own_count_next;
      own_full_q <= own_full_q | (write_accept & (own_count_q == OCC_W'(QUEUE_DEPTH - 1)));
      own_overflow_q <= own_overflow_q | write_drop;
    end
  end

  // per-frame counts, two entries
  logic [ENTRY_W-1:0]    push_entry;
  logic [ENTRY_W-1:0]    head_q;
  logic [ENTRY_W-1:0]    tail_q;
  logic                  head_valid_q;
  logic                  tail_valid_q;

  assign push_entry = {own_overflow_q | write_drop, own_one_next, own_zero_next, own_count_next[FCOUNT_W-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      if (count_pop) begin
        head_valid_q <= tail_valid_q | close_any;
        tail_valid_q <= tail_valid_q & close_any;
      end else if (close_any) begin
        head_valid_q <= 1'b1;
        tail_valid_q <= head_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_pop) begin
      head_q <= tail_valid_q ? tail_q : push_entry;
      if (tail_valid_q) begin
        tail_q <= push_entry;
      end
    end else if (close_any) begin
      if (head_valid_q) begin
        tail_q <= push_entry;
      end else begin
        head_q <= push_entry;
      end
    end
  end

  // memory ports
  logic                  mem_write_enable_q;
  logic [ADDR_W-1:0]     mem_write_addr_q;
  logic [WORD_W-1:0]     mem_write_data_q;
  logic                  mem_read_enable_q;
  logic [ADDR_W-1:0]     mem_read_addr_q;
  logic                  drop_event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write_enable_q <= 1'b0;
      mem_read_enable_q <= 1'b0;
      drop_event_q <= 1'b0;
    end else begin
      mem_write_enable_q <= write_accept;
      mem_read_enable_q <= queue_read;
      drop_event_q <= write_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      mem_write_addr_q <= write_ptr_q;
      mem_write_data_q <= write_word;
    end
    if (queue_read) begin
      mem_read_addr_q <= read_ptr_q;
    end
  end

  // outputs
  assign queue_full = full_q;
  assign queue_own_full = own_full_q;
  assign mem_write_enable = mem_write_enable_q;
  assign mem_write_addr = mem_write_addr_q;
  assign mem_write_data = mem_write_data_q;
  assign mem_read_enable = mem_read_enable_q;
  assign mem_read_addr = mem_read_addr_q;

  assign count_valid = head_valid_q;
  assign count = head_q[FCOUNT_W-1:0];
  assign count_zero = head_q[FCOUNT_W];
  assign count_one = head_q[FCOUNT_W+1];
  assign count_overflow = head_q[FCOUNT_W+2];

  assign queue_drop_event = drop_event_q;

  // Skip the first edge in these checks, because a two-state simulator
  // applies a reset that is low from power-up only at that edge.
  // one address is never read and written at one edge
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(1'b1) || !(mem_write_enable_q & mem_read_enable_q & (mem_write_addr_q == mem_read_addr_q)));

  // the builder reads only queued entries
  assert property (@(posedge clk) disable iff (!rst_n) !$past(1'b1) || !(queue_read & (occupancy_q == '0)));

endmodule
