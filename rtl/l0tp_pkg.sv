// Kajaani-L0TP package

package l0tp_pkg;

  // sizing
  localparam int MASKS_PER_PART = 4;
  localparam int NUM_PARTS = 4;
  localparam int NUM_MASKS = NUM_PARTS * MASKS_PER_PART;
  localparam int NUM_DET = 8;
  localparam int DET_W = 3;

  // masks, up to 5 per partition
  localparam int MASK_MAX = 20;
  localparam int MASK_IDX_W = 5;
  localparam int PRIO_W = 5;

  // primitive beat
  localparam int PRIM_W = 32;
  localparam int ID_W = 16;
  localparam int BIN_W = 8;
  localparam int FINE_W = 8;
  localparam int COUNT_W = 4;
  localparam int TAG_W = 4;
  localparam int FRAME_W = 32;

  // memory word and checked word
  localparam int WORD_W = 32;
  localparam int CWORD_W = 28;
  localparam int ADDR_W = 9;

  // candidate bus
  localparam int CAND_W = 256;
  localparam int REL_W = 11;

  // frame and queue sizes
  localparam int QUEUE_DEPTH = 512;
  localparam int FCOUNT_W = 10;

  // request stream
  localparam int REQ_W = 64;
  localparam int CHUNK_BEATS = 32;
  localparam int REQ_FIFO_DEPTH = 16;

  // configuration ring
  localparam int RING_BYTES = 7;
  localparam int STATION_W = 6;
  localparam int REG_ADDR_W = 16;
  localparam int REG_DATA_W = 32;

  // scan chains at the top
  localparam int SCAN_CHAINS = 5;

endpackage
