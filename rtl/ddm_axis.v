// AXI4-Stream master of the map correlator.
//
// Beats from ddm_nci enter an 8-entry FIFO of 66-bit words ({tlast, tuser, tdata}); the
// entry registers are clocked through one clock gate each, opened only for the entry that
// is written. The output registers m_axis_* sit next to the pins: m_axis_tvalid is the
// register "output stage holds a beat" and never depends on m_axis_tready in the same
// cycle; m_axis_tready only pops the FIFO (output stage reload, read pointer, count).
//
// Almost-full flag. afull is a register: 1 when the FIFO holds AFULL_AT or more entries.
// It stops the drain pipeline through pipe_en (ddm_ctm). Beats that can still arrive after
// afull rises (count at that edge at most AFULL_AT):
//   - pipe_en falls at most 2 cycles after afull rises (pipe_en is a register and may only
//     fall on a word boundary of the corner-turn feed), so the last enabled cycle is at
//     most 1 cycle after the rise;
//   - a beat enters the FIFO 3 or 4 cycles after the end of the enabled cycle that started
//     its bin operation (start, macro read, capture, push; one more cycle when the start
//     waits for its read slot);
//   - bin operations start on every second cycle at most (fixed read and write slots).
// So at most 3 beats enter after the rise: DEPTH - AFULL_AT = 3. The assertion below
// checks that the FIFO is never written when full.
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
  localparam AFULL_AT = 5;

  reg  [2:0]  wr_ptr;
  reg  [2:0]  rd_ptr;
  reg  [3:0]  count;
  wire [65:0] entry [0:DEPTH-1];
  wire [65:0] head;
  wire        pop;
  wire [3:0]  count_next;

  // FIFO entries: one clock gate per entry, open in the cycle the entry is written.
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

  // No beat left in the FIFO or the output stage (registers only; used for idle).
  assign fifo_empty = (count == 4'd0) & ~m_axis_tvalid;

  // Pop: the output stage is empty or its beat is accepted, and the FIFO holds a beat.
  assign pop = (~m_axis_tvalid | m_axis_tready) & (count != 4'd0);
  assign count_next = count + {3'd0, push} - {3'd0, pop};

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

  // Output stage data: loaded on a pop only.
  always @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[63:0];
      m_axis_tuser <= head[64];
      m_axis_tlast <= head[65];
    end
  end

  // The FIFO is never written when full (room for every beat in flight, see above).
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (count == DEPTH)));
    end
  end

endmodule
