// Kajaani-L0TP top level

module l0tp_top
  import l0tp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // primitive streams
  input  logic [31:0]            prim0_tdata,
  input  logic                   prim0_tvalid,
  input  logic                   prim0_tlast,
  output logic                   prim0_tready,
  input  logic [31:0]            prim1_tdata,
  input  logic                   prim1_tvalid,
  input  logic                   prim1_tlast,
  output logic                   prim1_tready,
  input  logic [31:0]            prim2_tdata,
  input  logic                   prim2_tvalid,
  input  logic                   prim2_tlast,
  output logic                   prim2_tready,
  input  logic [31:0]            prim3_tdata,
  input  logic                   prim3_tvalid,
  input  logic                   prim3_tlast,
  output logic                   prim3_tready,
  input  logic [31:0]            prim4_tdata,
  input  logic                   prim4_tvalid,
  input  logic                   prim4_tlast,
  output logic                   prim4_tready,
  input  logic [31:0]            prim5_tdata,
  input  logic                   prim5_tvalid,
  input  logic                   prim5_tlast,
  output logic                   prim5_tready,
  input  logic [31:0]            prim6_tdata,
  input  logic                   prim6_tvalid,
  input  logic                   prim6_tlast,
  output logic                   prim6_tready,
  input  logic [31:0]            prim7_tdata,
  input  logic                   prim7_tvalid,
  input  logic                   prim7_tlast,
  output logic                   prim7_tready,

  // request stream
  output logic [63:0]            req_tdata,
  output logic                   req_tvalid,
  output logic                   req_tlast,
  output logic                   req_tuser,
  input  logic                   req_tready,

  // configuration ring
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_last,
  output logic                   ring_in_ready,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_last,
  input  logic                   ring_out_ready,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                 core_rst_n;
  logic                                 ring_sync_rst_n;
  logic [NUM_PARTS-1:0]                 partition_rst_n;

  // frame memories
  logic [NUM_DET-1:0]                   det_write_enable;
  logic [NUM_DET-1:0][ADDR_W-1:0]       det_write_addr;
  logic [NUM_DET-1:0][WORD_W-1:0]       det_write_data;
  logic [NUM_DET-1:0]                   det_read_enable;
  logic [NUM_DET-1:0][ADDR_W-1:0]       det_read_addr;
  logic [NUM_DET-1:0][WORD_W-1:0]       det_read_data;
  logic                                 queue_mem_write_enable;
  logic [ADDR_W-1:0]                    queue_mem_write_addr;
  logic [WORD_W-1:0]                    queue_mem_write_data;
  logic                                 queue_mem_read_enable;
  logic [ADDR_W-1:0]                    queue_mem_read_addr;
  logic [WORD_W-1:0]                    queue_mem_read_data;

  // ingress and frame control
  logic [NUM_DET-1:0]                   mem_cleared;
  logic [NUM_DET-1:0]                   found;
  logic [NUM_DET-1:0][FRAME_W-1:0]      found_frame;
  logic [NUM_DET-1:0]                   admit;
  logic [NUM_DET-1:0]                   admit_slot;
  logic [NUM_DET-1:0]                   close;
  logic [NUM_DET-1:0]                   close_slot;
  logic [NUM_DET-1:0]                   close_order;
  logic [NUM_DET-1:0]                   close_empty;
  logic [NUM_DET-1:0]                   close_dropped;
  logic                                 started;
  logic [FRAME_W-1:0]                   start_frame;
  logic [1:0]                           slot_free;
  logic [1:0]                           slot_frame_bit;
  logic [1:0]                           slot_enable;
  logic [1:0][DET_W-1:0]                slot_ref_det;
  logic [1:0]                           slot_ref_closed;
  logic                                 claim_enable;
  logic [DET_W-1:0]                     claim_ref_det;
  logic [1:0][FRAME_W-1:0]              slot_frame;
  logic [1:0]                           slot_order;
  logic [1:0]                           slot_empty;
  logic [1:0]                           slot_dropped;
  logic                                 head_valid;
  logic                                 head_slot;
  logic                                 frame_start;
  logic                                 frame_release;
  logic                                 release_slot;

  // reference queue
  logic                                 queue_full;
  logic                                 queue_own_full;
  logic [NUM_DET-1:0]                   queue_write;
  logic [NUM_DET-1:0][PRIM_W-1:0]       queue_data;
  logic [NUM_DET-1:0]                   queue_close;
  logic                                 queue_read;
  logic                                 count_valid;
  logic [FCOUNT_W-1:0]                  count;
  logic                                 count_zero;
  logic                                 count_one;
  logic                                 count_overflow;

  // candidate and tokens
  logic                                 cand_start;
  logic [CAND_W-1:0]                    cand_data;
  logic                                 tok_valid;
  logic                                 tok_end;
  logic [PRIM_W-1:0]                    tok_ref;
  logic [FRAME_W-1:0]                   tok_frame;
  logic [FCOUNT_W-1:0]                  tok_cand_count;
  logic [5:0]                           tok_flags;

  // partitions and resolver
  // The partitions run in step, so the resolver takes the valid of the first.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PARTS-1:0]                 mask_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PARTS-1:0][MASKS_PER_PART-1:0] mask_hit;
  logic                                 rec_valid;
  logic [REQ_W-1:0]                     rec_data;
  logic                                 rec_trailer;
  logic                                 credit_return_resolver;
  logic                                 credit_return_output;

  // registers
  logic                                 cfg_enable;
  logic [DET_W-1:0]                     cfg_ref_det;
  logic                                 stat_enable;
  logic [DET_W-1:0]                     stat_ref_det;
  logic                                 stat_mem_cleared;
  logic                                 stat_started;
  logic [FRAME_W-1:0]                   stat_frame;
  logic [NUM_MASKS-1:0][15:0]           mask_downscale;
  logic [NUM_MASKS-1:0]                 mask_autopass;
  logic [NUM_MASKS-1:0][PRIO_W-1:0]     mask_priority;
  logic [NUM_MASKS-1:0]                 mask_cfg_write;

  // counter events
  logic                                 cand_event;
  logic                                 request_event;
  logic                                 trailer_event;
  logic                                 queue_drop_event;
  logic [NUM_DET-1:0]                   order_drop_event;
  logic [NUM_DET-1:0]                   packet_error_event;

  // core byte ring, master, station 0, partitions 0 to 3, back to the master
  logic [NUM_PARTS+1:0][7:0]            ring_data;
  logic [NUM_PARTS+1:0]                 ring_valid;
  logic [NUM_PARTS+1:0]                 ring_last;

  // The partition scan ports are threaded into the chains after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PARTS-1:0]                 partition_scan_out;
  logic                                 unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  l0tp_reset_sync u_core_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  l0tp_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // Register the core reset once for each partition, which takes it as a
  // synchronous input.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    partition_rst_n <= {NUM_PARTS{core_rst_n}};
  end
  /* verilator lint_on SYNCASYNCNET */

  // ingress, one per stream
  prim_ingress #(
    .DETECTOR (3'd0)
  ) u_ingress_0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim0_tdata),
    .prim_tvalid        (prim0_tvalid),
    .prim_tlast         (prim0_tlast),
    .prim_tready        (prim0_tready),
    .mem_write_enable   (det_write_enable[0]),
    .mem_write_addr     (det_write_addr[0]),
    .mem_write_data     (det_write_data[0]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[0]),
    .found              (found[0]),
    .found_frame        (found_frame[0]),
    .admit              (admit[0]),
    .admit_slot         (admit_slot[0]),
    .close              (close[0]),
    .close_slot         (close_slot[0]),
    .close_order        (close_order[0]),
    .close_empty        (close_empty[0]),
    .close_dropped      (close_dropped[0]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[0]),
    .queue_data         (queue_data[0]),
    .queue_close        (queue_close[0]),
    .order_drop_event   (order_drop_event[0]),
    .packet_error_event (packet_error_event[0])
  );

  prim_ingress #(
    .DETECTOR (3'd1)
  ) u_ingress_1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim1_tdata),
    .prim_tvalid        (prim1_tvalid),
    .prim_tlast         (prim1_tlast),
    .prim_tready        (prim1_tready),
    .mem_write_enable   (det_write_enable[1]),
    .mem_write_addr     (det_write_addr[1]),
    .mem_write_data     (det_write_data[1]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[1]),
    .found              (found[1]),
    .found_frame        (found_frame[1]),
    .admit              (admit[1]),
    .admit_slot         (admit_slot[1]),
    .close              (close[1]),
    .close_slot         (close_slot[1]),
    .close_order        (close_order[1]),
    .close_empty        (close_empty[1]),
    .close_dropped      (close_dropped[1]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[1]),
    .queue_data         (queue_data[1]),
    .queue_close        (queue_close[1]),
    .order_drop_event   (order_drop_event[1]),
    .packet_error_event (packet_error_event[1])
  );

  prim_ingress #(
    .DETECTOR (3'd2)
  ) u_ingress_2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim2_tdata),
    .prim_tvalid        (prim2_tvalid),
    .prim_tlast         (prim2_tlast),
    .prim_tready        (prim2_tready),
    .mem_write_enable   (det_write_enable[2]),
    .mem_write_addr     (det_write_addr[2]),
    .mem_write_data     (det_write_data[2]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[2]),
    .found              (found[2]),
    .found_frame        (found_frame[2]),
    .admit              (admit[2]),
    .admit_slot         (admit_slot[2]),
    .close              (close[2]),
    .close_slot         (close_slot[2]),
    .close_order        (close_order[2]),
    .close_empty        (close_empty[2]),
    .close_dropped      (close_dropped[2]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[2]),
    .queue_data         (queue_data[2]),
    .queue_close        (queue_close[2]),
    .order_drop_event   (order_drop_event[2]),
    .packet_error_event (packet_error_event[2])
  );

  prim_ingress #(
    .DETECTOR (3'd3)
  ) u_ingress_3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim3_tdata),
    .prim_tvalid        (prim3_tvalid),
    .prim_tlast         (prim3_tlast),
    .prim_tready        (prim3_tready),
    .mem_write_enable   (det_write_enable[3]),
    .mem_write_addr     (det_write_addr[3]),
    .mem_write_data     (det_write_data[3]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[3]),
    .found              (found[3]),
    .found_frame        (found_frame[3]),
    .admit              (admit[3]),
    .admit_slot         (admit_slot[3]),
    .close              (close[3]),
    .close_slot         (close_slot[3]),
    .close_order        (close_order[3]),
    .close_empty        (close_empty[3]),
    .close_dropped      (close_dropped[3]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[3]),
    .queue_data         (queue_data[3]),
    .queue_close        (queue_close[3]),
    .order_drop_event   (order_drop_event[3]),
    .packet_error_event (packet_error_event[3])
  );

  prim_ingress #(
    .DETECTOR (3'd4)
  ) u_ingress_4 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim4_tdata),
    .prim_tvalid        (prim4_tvalid),
    .prim_tlast         (prim4_tlast),
    .prim_tready        (prim4_tready),
    .mem_write_enable   (det_write_enable[4]),
    .mem_write_addr     (det_write_addr[4]),
    .mem_write_data     (det_write_data[4]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[4]),
    .found              (found[4]),
    .found_frame        (found_frame[4]),
    .admit              (admit[4]),
    .admit_slot         (admit_slot[4]),
    .close              (close[4]),
    .close_slot         (close_slot[4]),
    .close_order        (close_order[4]),
    .close_empty        (close_empty[4]),
    .close_dropped      (close_dropped[4]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[4]),
    .queue_data         (queue_data[4]),
    .queue_close        (queue_close[4]),
    .order_drop_event   (order_drop_event[4]),
    .packet_error_event (packet_error_event[4])
  );

  prim_ingress #(
    .DETECTOR (3'd5)
  ) u_ingress_5 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim5_tdata),
    .prim_tvalid        (prim5_tvalid),
    .prim_tlast         (prim5_tlast),
    .prim_tready        (prim5_tready),
    .mem_write_enable   (det_write_enable[5]),
    .mem_write_addr     (det_write_addr[5]),
    .mem_write_data     (det_write_data[5]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[5]),
    .found              (found[5]),
    .found_frame        (found_frame[5]),
    .admit              (admit[5]),
    .admit_slot         (admit_slot[5]),
    .close              (close[5]),
    .close_slot         (close_slot[5]),
    .close_order        (close_order[5]),
    .close_empty        (close_empty[5]),
    .close_dropped      (close_dropped[5]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[5]),
    .queue_data         (queue_data[5]),
    .queue_close        (queue_close[5]),
    .order_drop_event   (order_drop_event[5]),
    .packet_error_event (packet_error_event[5])
  );

  prim_ingress #(
    .DETECTOR (3'd6)
  ) u_ingress_6 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim6_tdata),
    .prim_tvalid        (prim6_tvalid),
    .prim_tlast         (prim6_tlast),
    .prim_tready        (prim6_tready),
    .mem_write_enable   (det_write_enable[6]),
    .mem_write_addr     (det_write_addr[6]),
    .mem_write_data     (det_write_data[6]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[6]),
    .found              (found[6]),
    .found_frame        (found_frame[6]),
    .admit              (admit[6]),
    .admit_slot         (admit_slot[6]),
    .close              (close[6]),
    .close_slot         (close_slot[6]),
    .close_order        (close_order[6]),
    .close_empty        (close_empty[6]),
    .close_dropped      (close_dropped[6]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[6]),
    .queue_data         (queue_data[6]),
    .queue_close        (queue_close[6]),
    .order_drop_event   (order_drop_event[6]),
    .packet_error_event (packet_error_event[6])
  );

  prim_ingress #(
    .DETECTOR (3'd7)
  ) u_ingress_7 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prim_tdata         (prim7_tdata),
    .prim_tvalid        (prim7_tvalid),
    .prim_tlast         (prim7_tlast),
    .prim_tready        (prim7_tready),
    .mem_write_enable   (det_write_enable[7]),
    .mem_write_addr     (det_write_addr[7]),
    .mem_write_data     (det_write_data[7]),
    .started            (started),
    .start_frame        (start_frame),
    .slot_free          (slot_free),
    .slot_frame_bit     (slot_frame_bit),
    .slot_enable        (slot_enable),
    .slot_ref_det       (slot_ref_det),
    .slot_ref_closed    (slot_ref_closed),
    .claim_enable       (claim_enable),
    .claim_ref_det      (claim_ref_det),
    .mem_cleared        (mem_cleared[7]),
    .found              (found[7]),
    .found_frame        (found_frame[7]),
    .admit              (admit[7]),
    .admit_slot         (admit_slot[7]),
    .close              (close[7]),
    .close_slot         (close_slot[7]),
    .close_order        (close_order[7]),
    .close_empty        (close_empty[7]),
    .close_dropped      (close_dropped[7]),
    .queue_full         (queue_full),
    .queue_own_full     (queue_own_full),
    .queue_write        (queue_write[7]),
    .queue_data         (queue_data[7]),
    .queue_close        (queue_close[7]),
    .order_drop_event   (order_drop_event[7]),
    .packet_error_event (packet_error_event[7])
  );
  // frame control
  frame_ctrl u_frame_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_ref_det      (cfg_ref_det),
    .mem_cleared      (mem_cleared),
    .found            (found),
    .found_frame      (found_frame),
    .admit            (admit),
    .admit_slot       (admit_slot),
    .close            (close),
    .close_slot       (close_slot),
    .close_order      (close_order),
    .close_empty      (close_empty),
    .close_dropped    (close_dropped),
    .started          (started),
    .start_frame      (start_frame),
    .slot_free        (slot_free),
    .slot_frame_bit   (slot_frame_bit),
    .slot_enable      (slot_enable),
    .slot_ref_det     (slot_ref_det),
    .slot_ref_closed  (slot_ref_closed),
    .claim_enable     (claim_enable),
    .claim_ref_det    (claim_ref_det),
    .slot_frame       (slot_frame),
    .slot_order       (slot_order),
    .slot_empty       (slot_empty),
    .slot_dropped     (slot_dropped),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .frame_start      (frame_start),
    .frame_release    (frame_release),
    .release_slot     (release_slot),
    .stat_enable      (stat_enable),
    .stat_ref_det     (stat_ref_det),
    .stat_mem_cleared (stat_mem_cleared),
    .stat_started     (stat_started),
    .stat_frame       (stat_frame)
  );

  // reference queue
  ref_queue u_ref_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .queue_write      (queue_write),
    .queue_data       (queue_data),
    .queue_close      (queue_close),
    .queue_full       (queue_full),
    .queue_own_full   (queue_own_full),
    .mem_write_enable (queue_mem_write_enable),
    .mem_write_addr   (queue_mem_write_addr),
    .mem_write_data   (queue_mem_write_data),
    .mem_read_enable  (queue_mem_read_enable),
    .mem_read_addr    (queue_mem_read_addr),
    .queue_read       (queue_read),
    .count_valid      (count_valid),
    .count            (count),
    .count_zero       (count_zero),
    .count_one        (count_one),
    .count_overflow   (count_overflow),
    .count_pop        (frame_start),
    .queue_drop_event (queue_drop_event)
  );

  // candidate builder
  cand_builder u_cand_builder (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .head_valid             (head_valid),
    .head_slot              (head_slot),
    .slot_frame             (slot_frame),
    .slot_enable            (slot_enable),
    .slot_order             (slot_order),
    .slot_empty             (slot_empty),
    .slot_dropped           (slot_dropped),
    .frame_start            (frame_start),
    .frame_release          (frame_release),
    .release_slot           (release_slot),
    .count_valid            (count_valid),
    .count                  (count),
    .count_zero             (count_zero),
    .count_one              (count_one),
    .count_overflow         (count_overflow),
    .queue_read             (queue_read),
    .queue_read_data        (queue_mem_read_data),
    .mem_read_enable        (det_read_enable),
    .mem_read_addr          (det_read_addr),
    .mem_read_data          (det_read_data),
    .cand_start             (cand_start),
    .cand_data              (cand_data),
    .tok_valid              (tok_valid),
    .tok_end                (tok_end),
    .tok_ref                (tok_ref),
    .tok_frame              (tok_frame),
    .tok_cand_count         (tok_cand_count),
    .tok_flags              (tok_flags),
    .credit_return_resolver (credit_return_resolver),
    .credit_return_output   (credit_return_output),
    .cand_event             (cand_event)
  );

  // detector memories
  l0tp_sram u_mem_0 (
    .clk          (clk),
    .write_enable (det_write_enable[0]),
    .write_addr   (det_write_addr[0]),
    .write_data   (det_write_data[0]),
    .read_enable  (det_read_enable[0]),
    .read_addr    (det_read_addr[0]),
    .read_data    (det_read_data[0])
  );

  l0tp_sram u_mem_1 (
    .clk          (clk),
    .write_enable (det_write_enable[1]),
    .write_addr   (det_write_addr[1]),
    .write_data   (det_write_data[1]),
    .read_enable  (det_read_enable[1]),
    .read_addr    (det_read_addr[1]),
    .read_data    (det_read_data[1])
  );

  l0tp_sram u_mem_2 (
    .clk          (clk),
    .write_enable (det_write_enable[2]),
    .write_addr   (det_write_addr[2]),
    .write_data   (det_write_data[2]),
    .read_enable  (det_read_enable[2]),
    .read_addr    (det_read_addr[2]),
    .read_data    (det_read_data[2])
  );

  l0tp_sram u_mem_3 (
    .clk          (clk),
    .write_enable (det_write_enable[3]),
    .write_addr   (det_write_addr[3]),
    .write_data   (det_write_data[3]),
    .read_enable  (det_read_enable[3]),
    .read_addr    (det_read_addr[3]),
    .read_data    (det_read_data[3])
  );

  l0tp_sram u_mem_4 (
    .clk          (clk),
    .write_enable (det_write_enable[4]),
    .write_addr   (det_write_addr[4]),
    .write_data   (det_write_data[4]),
    .read_enable  (det_read_enable[4]),
    .read_addr    (det_read_addr[4]),
    .read_data    (det_read_data[4])
  );

  l0tp_sram u_mem_5 (
    .clk          (clk),
    .write_enable (det_write_enable[5]),
    .write_addr   (det_write_addr[5]),
    .write_data   (det_write_data[5]),
    .read_enable  (det_read_enable[5]),
    .read_addr    (det_read_addr[5]),
    .read_data    (det_read_data[5])
  );

  l0tp_sram u_mem_6 (
    .clk          (clk),
    .write_enable (det_write_enable[6]),
    .write_addr   (det_write_addr[6]),
    .write_data   (det_write_data[6]),
    .read_enable  (det_read_enable[6]),
    .read_addr    (det_read_addr[6]),
    .read_data    (det_read_data[6])
  );

  l0tp_sram u_mem_7 (
    .clk          (clk),
    .write_enable (det_write_enable[7]),
    .write_addr   (det_write_addr[7]),
    .write_data   (det_write_data[7]),
    .read_enable  (det_read_enable[7]),
    .read_addr    (det_read_addr[7]),
    .read_data    (det_read_data[7])
  );
  // reference queue memory
  l0tp_sram u_mem_8 (
    .clk          (clk),
    .write_enable (queue_mem_write_enable),
    .write_addr   (queue_mem_write_addr),
    .write_data   (queue_mem_write_data),
    .read_enable  (queue_mem_read_enable),
    .read_addr    (queue_mem_read_addr),
    .read_data    (queue_mem_read_data)
  );

  // mask partitions, ring stations 1 to 4
  mask_eval u_mask_eval_0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .cand_start     (cand_start),
    .cand_data      (cand_data),
    .mask_valid     (mask_valid[0]),
    .mask_hit       (mask_hit[0]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_last   (ring_last[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_last  (ring_last[2]),
    .scan_en        (scan_en),
    .scan_in        (1'b0),
    .scan_out       (partition_scan_out[0])
  );

  mask_eval u_mask_eval_1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .cand_start     (cand_start),
    .cand_data      (cand_data),
    .mask_valid     (mask_valid[1]),
    .mask_hit       (mask_hit[1]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_last   (ring_last[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_last  (ring_last[3]),
    .scan_en        (scan_en),
    .scan_in        (1'b0),
    .scan_out       (partition_scan_out[1])
  );

  mask_eval u_mask_eval_2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .cand_start     (cand_start),
    .cand_data      (cand_data),
    .mask_valid     (mask_valid[2]),
    .mask_hit       (mask_hit[2]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_last   (ring_last[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_last  (ring_last[4]),
    .scan_en        (scan_en),
    .scan_in        (1'b0),
    .scan_out       (partition_scan_out[2])
  );

  mask_eval u_mask_eval_3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .cand_start     (cand_start),
    .cand_data      (cand_data),
    .mask_valid     (mask_valid[3]),
    .mask_hit       (mask_hit[3]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_last   (ring_last[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_last  (ring_last[5]),
    .scan_en        (scan_en),
    .scan_in        (1'b0),
    .scan_out       (partition_scan_out[3])
  );
  // resolver and request output
  req_resolver u_req_resolver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mask_valid     (mask_valid[0]),
    .mask_hit       (mask_hit),
    .tok_valid      (tok_valid),
    .tok_end        (tok_end),
    .tok_ref        (tok_ref),
    .tok_frame      (tok_frame),
    .tok_cand_count (tok_cand_count),
    .tok_flags      (tok_flags),
    .mask_downscale (mask_downscale),
    .mask_autopass  (mask_autopass),
    .mask_priority  (mask_priority),
    .mask_cfg_write (mask_cfg_write),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_trailer    (rec_trailer),
    .request_event  (request_event),
    .trailer_event  (trailer_event),
    .credit_return  (credit_return_resolver)
  );

  req_output u_req_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_trailer   (rec_trailer),
    .req_tdata     (req_tdata),
    .req_tvalid    (req_tvalid),
    .req_tlast     (req_tlast),
    .req_tuser     (req_tuser),
    .req_tready    (req_tready),
    .credit_return (credit_return_output)
  );

  // ring interface, master of the core byte ring
  ring_if u_ring_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_rst_pin_n (ring_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_last   (ring_in_last),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .ring_out_ready (ring_out_ready),
    .tx_data        (ring_data[0]),
    .tx_valid       (ring_valid[0]),
    .tx_last        (ring_last[0]),
    .rx_data        (ring_data[NUM_PARTS+1]),
    .rx_valid       (ring_valid[NUM_PARTS+1]),
    .rx_last        (ring_last[NUM_PARTS+1])
  );

  // top registers, ring station 0
  top_regs u_top_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_in_data       (ring_data[0]),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_last       (ring_last[0]),
    .ring_out_data      (ring_data[1]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_last      (ring_last[1]),
    .cfg_enable         (cfg_enable),
    .cfg_ref_det        (cfg_ref_det),
    .stat_enable        (stat_enable),
    .stat_ref_det       (stat_ref_det),
    .stat_mem_cleared   (stat_mem_cleared),
    .stat_started       (stat_started),
    .stat_frame         (stat_frame),
    .mask_downscale     (mask_downscale),
    .mask_autopass      (mask_autopass),
    .mask_priority      (mask_priority),
    .mask_cfg_write     (mask_cfg_write),
    .cand_event         (cand_event),
    .request_event      (request_event),
    .trailer_event      (trailer_event),
    .queue_drop_event   (queue_drop_event),
    .order_drop_event   (order_drop_event),
    .packet_error_event (packet_error_event)
  );

  // Scan chains are inserted and stitched after synthesis, so the scan
  // outputs are tied low here.
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

endmodule
