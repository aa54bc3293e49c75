// ----------------------------------------------------------------------------
// rtl/ddm_cdc_rx.v: destination half of a request and acknowledge crossing
// ----------------------------------------------------------------------------
module ddm_cdc_rx #(
  parameter W = 1
) (
  input  wire         clk,
  input  wire         rst_n,
`ifdef DDM_LP
  input  wire         scan_en,
`endif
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

`ifdef DDM_LP
  // held data, no reset
  wire hold_gclk;

  ddm_clock_gate u_cg_hold (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always @(posedge hold_gclk) begin
    hold <= data;
  end
`else
  // held data, no reset
  always @(posedge clk) begin
    if (capture) begin
      hold <= data;
    end
  end
`endif

  // Handshake states. CHECK drops a capture that a reset of the other domain
  // may have torn: that reset reaches peer_up within 3 edges.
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
