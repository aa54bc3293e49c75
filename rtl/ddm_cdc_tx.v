// Source half of a four-phase request and acknowledge crossing.
// The data that the request qualifies are held by the instantiating unit: they are
// loaded at the edge at which 'start' is 1 (or earlier) and kept stable while 'req'
// is 1. A transfer starts only while the channel is free (req and the synchronized
// acknowledge both 0) and the other domain is out of reset; 'req' falls when the
// acknowledge is seen. The half is cleared synchronously while 'peer_up' (a
// synchronized copy of the other domain's reset) is 0, so that no request survives
// a reset of the other domain.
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

  assign start = send & peer_up & ~req_q & ~ack_s;
  assign done = req_q & ack_s;
  assign busy = req_q | ack_s;
  assign req = req_q;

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
