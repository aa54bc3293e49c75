// ----------------------------------------------------------------------------
// rtl/ddm_nco.v: carrier NCO: phase accumulator and table
// ----------------------------------------------------------------------------
module ddm_nco (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               load,
  input  wire        [31:0] phase_init,
  input  wire        [31:0] freq,
  output reg  signed [2:0]  nco_cos,
  output reg  signed [2:0]  nco_sin
);

  reg  [31:0] phase;
  wire [3:0]  index;

  // phase accumulator
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else if (load) begin
      phase <= phase_init;
    end else begin
      phase <= phase + freq;
    end
  end

  assign index = phase[31:28];

  // cosine and sine table
  always @(*) begin
    case (index)
      4'd0: begin
        nco_cos = 3'sd3;
        nco_sin = 3'sd1;
      end
      4'd1: begin
        nco_cos = 3'sd2;
        nco_sin = 3'sd2;
      end
      4'd2: begin
        nco_cos = 3'sd2;
        nco_sin = 3'sd2;
      end
      4'd3: begin
        nco_cos = 3'sd1;
        nco_sin = 3'sd3;
      end
      4'd4: begin
        nco_cos = -3'sd1;
        nco_sin = 3'sd3;
      end
      4'd5: begin
        nco_cos = -3'sd2;
        nco_sin = 3'sd2;
      end
      4'd6: begin
        nco_cos = -3'sd2;
        nco_sin = 3'sd2;
      end
      4'd7: begin
        nco_cos = -3'sd3;
        nco_sin = 3'sd1;
      end
      4'd8: begin
        nco_cos = -3'sd3;
        nco_sin = -3'sd1;
      end
      4'd9: begin
        nco_cos = -3'sd2;
        nco_sin = -3'sd2;
      end
      4'd10: begin
        nco_cos = -3'sd2;
        nco_sin = -3'sd2;
      end
      4'd11: begin
        nco_cos = -3'sd1;
        nco_sin = -3'sd3;
      end
      4'd12: begin
        nco_cos = 3'sd1;
        nco_sin = -3'sd3;
      end
      4'd13: begin
        nco_cos = 3'sd2;
        nco_sin = -3'sd2;
      end
      4'd14: begin
        nco_cos = 3'sd2;
        nco_sin = -3'sd2;
      end
      default: begin
        nco_cos = 3'sd3;
        nco_sin = -3'sd1;
      end
    endcase
  end

endmodule
