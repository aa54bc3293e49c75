// ----------------------------------------------------------------------------
// rtl/ddm_axis.v: AXI4-Stream master with its FIFO
// ----------------------------------------------------------------------------
module ddm_axis (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [63:0] push_data,
  input  wire        push_user,
  input  wire        push_last,
  output reg         afull,
  output wire        fifo_empty,
  output reg  [63:0] m_axis_tdata,
  output reg         m_axis_tvalid,
  input  wire        m_axis_tready,
  output reg         m_axis_tlast,
  output reg         m_axis_tuser
);

  localparam DEPTH = 8;
  // At most 3 beats arrive after afull rises (doc/units.rst, section 8.1).
  localparam AFULL_AT = 5;

  reg  [2:0]  wr_ptr;
  reg  [2:0]  rd_ptr;
  reg  [3:0]  count;
  wire [65:0] entry [0:DEPTH-1];
  wire [65:0] head;
  wire        pop;
  wire [3:0]  count_next;

  // FIFO entries, one gate each
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire       entry_gclk;
      reg [65:0] entry_q;
      ddm_clock_gate u_cg (
        .clk     (clk),
        .en      (push & (wr_ptr == i)),
        .test_en (scan_en),
        .gclk    (entry_gclk)
      );
      always @(posedge entry_gclk) begin
        entry_q <= {push_last, push_user, push_data};
      end
      assign entry[i] = entry_q;
    end
  endgenerate

  assign head = entry[rd_ptr];

  // empty, registers only
  assign fifo_empty = (count == 4'd0) & ~m_axis_tvalid;

  // pop into the output stage
  assign pop = (~m_axis_tvalid | m_axis_tready) & (count != 4'd0);
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  // pointers, count, flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      count <= 4'd0;
      afull <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      count <= count_next;
      afull <= (count_next >= AFULL_AT);
      m_axis_tvalid <= pop | (m_axis_tvalid & ~m_axis_tready);
    end
  end

  // output stage flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_tuser <= head[64];
      m_axis_tlast <= head[65];
    end
  end

  // output stage data
  always @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[63:0];
    end
  end

  // no write when full
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (count == DEPTH)));
    end
  end

endmodule
