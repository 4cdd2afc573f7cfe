// Builder read port of one detector memory

module cand_builder_capture
  import l0tp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // read request
  input  logic               load_bin,
  input  logic               load_neighbor,
  input  logic               slot,
  input  logic [BIN_W-1:0]   bin,
  input  logic [BIN_W-1:0]   neighbor,
  input  logic [TAG_W-1:0]   check_tag,

  // memory read port
  output logic               read_enable,
  output logic [ADDR_W-1:0]  read_addr,
  input  logic [WORD_W-1:0]  read_data,

  // checked word
  output logic [CWORD_W-1:0] word
);

  logic               read_enable_q;
  logic [ADDR_W-1:0]  read_addr_q;
  logic               check_valid_q;
  logic [CWORD_W-1:0] word_q;
  logic               hit;

  // address register at the memory pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      check_valid_q <= 1'b0;
    end else begin
      read_enable_q <= load_bin | load_neighbor;
      check_valid_q <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_bin) begin
      read_addr_q <= {slot, bin};
    end else if (load_neighbor) begin
      read_addr_q <= {slot, neighbor};
    end
  end

  // Keep only the tag compare between the read data and the capture
  // register, because the data arrives after the falling edge.
  assign hit = check_valid_q & (read_data[31:28] == check_tag) & (read_data[27:24] != '0);

  always_ff @(posedge clk) begin
    word_q <= hit ? read_data[CWORD_W-1:0] : '0;
  end

  assign read_enable = read_enable_q;
  assign read_addr = read_addr_q;
  assign word = word_q;

endmodule
