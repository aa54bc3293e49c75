// ----------------------------------------------------------------------------
// rtl/ddm_cdc_ev_tx.v: source half of the status event crossing
// ----------------------------------------------------------------------------
module ddm_cdc_ev_tx #(
  parameter W = 1
) (
  input  wire         clk,
  input  wire         rst_n,
`ifdef DDM_LP
  input  wire         scan_en,
`endif
  input  wire         peer_up,
  input  wire [W-1:0] ev,
  input  wire         ack,
  output wire         req,
  output wire [W-1:0] data
);

  reg  [W-1:0] pend;
  reg  [W-1:0] hold;
  wire [W-1:0] pend_all;
  wire         send;
  wire         start;

  assign pend_all = pend | ev;
  assign send = |pend_all;
  assign data = hold;

  ddm_cdc_tx u_tx (
    .clk     (clk),
    .rst_n   (rst_n),
    .peer_up (peer_up),
    .send    (send),
    .ack     (ack),
    .req     (req),
    .start   (start),
    .done    (),
    .busy    ()
  );

`ifdef DDM_LP
  // held vector, no reset
  wire hold_gclk;

  ddm_clock_gate u_cg_hold (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always @(posedge hold_gclk) begin
    hold <= pend_all;
  end
`else
  // held vector, no reset
  always @(posedge clk) begin
    if (start) begin
      hold <= pend_all;
    end
  end
`endif

  // pending events, cleared at start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= {W{1'b0}};
    end else if (!peer_up) begin
      pend <= {W{1'b0}};
    end else if (start) begin
      pend <= {W{1'b0}};
    end else begin
      pend <= pend_all;
    end
  end

endmodule
