// Configuration ring station

module ring_station
  import l0tp_pkg::*;
#(
  parameter bit SYNC_RESET = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ring in and out
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_last,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_last,

  // register access
  output logic                  reg_access,
  output logic                  reg_write,
  output logic [REG_ADDR_W-1:0] reg_addr,
  output logic [REG_DATA_W-1:0] reg_wdata,
  input  logic [REG_DATA_W-1:0] reg_rdata
);

  localparam int MSG_W = 8 * RING_BYTES;

  typedef enum logic [2:0] {
    COLLECT,
    DECODE,
    ACCESS,
    CAPTURE,
    SEND
  } state_t;

  state_t                   state_q;
  state_t                   state_d;
  logic [MSG_W-1:0]         message_q;
  logic [MSG_W-1:0]         message_d;
  logic [2:0]               byte_count_q;
  logic [2:0]               byte_count_d;
  logic                     out_valid_q;
  logic                     out_valid_d;
  logic                     out_last_q;
  logic                     out_last_d;

  logic                     command_write;
  logic                     command_response;
  logic [STATION_W-1:0]     command_station;
  logic                     serviced;

  // command byte fields
  assign command_write    = message_q[MSG_W-1];
  assign command_response = message_q[MSG_W-2];
  assign command_station  = message_q[MSG_W-3 -: STATION_W];
  assign serviced         = !command_response && (command_station == '0);

  // next state
  always_comb begin
    state_d      = state_q;
    message_d    = message_q;
    byte_count_d = byte_count_q;
    out_valid_d  = 1'b0;
    out_last_d   = 1'b0;

    case (state_q)
      COLLECT: begin
        if (ring_in_valid) begin
          message_d = {message_q[MSG_W-9:0], ring_in_data};
          if (ring_in_last) begin
            state_d = DECODE;
          end
        end
      end

      DECODE: begin
        if (serviced) begin
          state_d = ACCESS;
        end else begin
          state_d      = SEND;
          out_valid_d  = 1'b1;
          byte_count_d = '0;
          if (!command_response) begin
            message_d[MSG_W-3 -: STATION_W] = command_station - 1'b1;
          end
        end
      end

      ACCESS: begin
        state_d = CAPTURE;
      end

      CAPTURE: begin
        state_d                  = SEND;
        out_valid_d              = 1'b1;
        byte_count_d             = '0;
        message_d[MSG_W-2]       = 1'b1;
        message_d[REG_DATA_W-1:0] = reg_rdata;
      end

      SEND: begin
        message_d    = {message_q[MSG_W-9:0], 8'h00};
        byte_count_d = byte_count_q + 1'b1;
        if (byte_count_q == 3'(RING_BYTES - 1)) begin
          state_d = COLLECT;
        end else begin
          out_valid_d = 1'b1;
          out_last_d  = (byte_count_q == 3'(RING_BYTES - 2));
        end
      end

      default: begin
        state_d = COLLECT;
      end
    endcase
  end

  // Select the reset style of the host: the partition takes a registered
  // synchronous reset, the top units an asynchronous one.
  if (SYNC_RESET) begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q      <= COLLECT;
        message_q    <= '0;
        byte_count_q <= '0;
        out_valid_q  <= 1'b0;
        out_last_q   <= 1'b0;
      end else begin
        state_q      <= state_d;
        message_q    <= message_d;
        byte_count_q <= byte_count_d;
        out_valid_q  <= out_valid_d;
        out_last_q   <= out_last_d;
      end
    end
  end else begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q      <= COLLECT;
        message_q    <= '0;
        byte_count_q <= '0;
        out_valid_q  <= 1'b0;
        out_last_q   <= 1'b0;
      end else begin
        state_q      <= state_d;
        message_q    <= message_d;
        byte_count_q <= byte_count_d;
        out_valid_q  <= out_valid_d;
        out_last_q   <= out_last_d;
      end
    end
  end

  // outputs
  assign ring_out_data  = message_q[MSG_W-1 -: 8];
  assign ring_out_valid = out_valid_q;
  assign ring_out_last  = out_last_q;

  assign reg_access = (state_q == ACCESS);
  assign reg_write  = command_write;
  assign reg_addr   = message_q[MSG_W-9 -: REG_ADDR_W];
  assign reg_wdata  = message_q[REG_DATA_W-1:0];

endmodule
