// ----------------------------------------------------------------------------
// rtl/ddm_cdc_tx.v: source half of a request and acknowledge crossing
// ----------------------------------------------------------------------------
module ddm_cdc_tx (
  input  wire clk,
  input  wire rst_n,
  input  wire peer_up,
  input  wire send,
  input  wire ack,
  output wire req,
  output wire start,
  output wire done,
  output wire busy
);

  wire ack_s;
  reg  req_q;

  ddm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_s)
  );

  // start on a free channel
  assign start = send & peer_up & ~req_q & ~ack_s;
  assign done = req_q & ack_s;
  assign busy = req_q | ack_s;
  assign req = req_q;

  // request, cleared by peer reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (!peer_up) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (done) begin
      req_q <= 1'b0;
    end
  end

endmodule
