// Core-side ring master

module ring_if_master
  import l0tp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_side_up,

  // request crossing, core half
  input  logic                    request_sync,
  input  logic [8*RING_BYTES-1:0] request_message,
  output logic                    request_ack,

  // response crossing, core half
  output logic                    response_request,
  output logic [8*RING_BYTES-1:0] response_message,
  input  logic                    response_ack_sync,
  output logic                    idle,

  // core byte ring
  output logic [7:0]              tx_data,
  output logic                    tx_valid,
  output logic                    tx_last,
  input  logic [7:0]              rx_data,
  input  logic                    rx_valid,
  input  logic                    rx_last
);

  localparam int MSG_W = 8 * RING_BYTES;
  localparam logic [2:0] LAST_BYTE = 3'(RING_BYTES - 1);

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    WAIT,
    RESPOND,
    RELEASE
  } state_t;

  state_t           state;
  state_t           state_next;
  logic             capture;
  logic             returned;
  logic             orphaned;
  logic [MSG_W-1:0] tx_shift;
  logic [2:0]       tx_count;

  assign capture = (state == IDLE) & request_sync & !request_ack;
  assign returned = (state == WAIT) & rx_valid & rx_last;

  // message sequence, one in flight
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (capture) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (tx_last) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (returned) begin
          state_next = (orphaned || !ring_side_up) ? IDLE : RESPOND;
        end
      end
      RESPOND: begin
        if (!ring_side_up) begin
          state_next = IDLE;
        end else if (response_ack_sync) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ring_side_up || !response_ack_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A ring reset while a message is out orphans it. The message still takes
  // effect in the stations, but its response is dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      orphaned <= 1'b0;
      idle <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next == IDLE) begin
        orphaned <= 1'b0;
      end else if (!ring_side_up) begin
        orphaned <= 1'b1;
      end
      idle <= (state_next == IDLE);
    end
  end

  // handshakes of the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ack <= 1'b0;
      response_request <= 1'b0;
    end else if (!ring_side_up) begin
      request_ack <= 1'b0;
      response_request <= 1'b0;
    end else begin
      if (capture) begin
        request_ack <= 1'b1;
      end else if (!request_sync) begin
        request_ack <= 1'b0;
      end
      if (state_next == RESPOND) begin
        response_request <= 1'b1;
      end else begin
        response_request <= 1'b0;
      end
    end
  end

  // send the message to station 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_count <= '0;
    end else if (capture) begin
      tx_valid <= 1'b1;
      tx_last <= 1'b0;
      tx_count <= '0;
    end else if (tx_valid) begin
      tx_valid <= !tx_last;
      tx_last <= (tx_count == LAST_BYTE - 3'd1);
      tx_count <= tx_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      tx_shift <= request_message;
    end else if (tx_valid) begin
      tx_shift <= {tx_shift[MSG_W-9:0], 8'h00};
    end
  end

  assign tx_data = tx_shift[MSG_W-1:MSG_W-8];

  // collect the returning message
  always_ff @(posedge clk) begin
    if (state == WAIT && rx_valid) begin
      response_message <= {response_message[MSG_W-9:0], rx_data};
    end
  end

endmodule
