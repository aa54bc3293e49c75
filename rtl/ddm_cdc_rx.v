// Destination half of a four-phase request and acknowledge crossing, W data bits.
// States:
//   IDLE   waits for the synchronized request; at the edge that sees it (with the
//          other domain out of reset) the data are captured into 'hold'.
//   CHECK  the capture is acted on only if 'peer_up' (a synchronized copy of the
//          other domain's reset) stays 1 for the 3 cycles after the capture; else
//          the capture is dropped. A capture torn by a reset of the other domain is
//          therefore never used: that reset reaches 'peer_up' within 3 edges.
//   VALID  'valid' is 1 and 'q' holds the data until 'take'.
//   ACK    'ack' is 1 until the request is seen back at 0.
// Returning to 0 is not an event. The half is cleared synchronously while 'peer_up'
// is 0.
module ddm_cdc_rx #(
  parameter W = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         peer_up,
  input  wire         req,
  input  wire [W-1:0] data,
  input  wire         take,
  output wire         valid,
  output wire [W-1:0] q,
  output wire         ack
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] CHECK = 2'd1;
  localparam [1:0] VALID = 2'd2;
  localparam [1:0] ACK = 2'd3;

  wire         req_s;
  wire         capture;
  reg  [1:0]   state;
  reg  [1:0]   count;
  reg          ack_q;
  reg  [W-1:0] hold;

  ddm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_s)
  );

  assign capture = (state == IDLE) & req_s & peer_up;
  assign valid = (state == VALID);
  assign q = hold;
  assign ack = ack_q;

  // Held data: used only while 'valid', so no reset is needed.
  always @(posedge clk) begin
    if (capture) begin
      hold <= data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 2'd0;
      ack_q <= 1'b0;
    end else if (!peer_up) begin
      state <= IDLE;
      count <= 2'd0;
      ack_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          count <= 2'd0;
          if (req_s) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (count == 2'd2) begin
            state <= VALID;
          end
          count <= count + 2'd1;
        end
        VALID: begin
          if (take) begin
            state <= ACK;
            ack_q <= 1'b1;
          end
        end
        default: begin
          if (!req_s) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
