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

endmodule
