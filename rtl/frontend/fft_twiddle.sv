// ----------------------------------------------------------------------------
// fft_twiddle.sv : twiddle factors in Q1.14, one byte a cycle
// ----------------------------------------------------------------------------

module fft_twiddle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [6:0]         exponent,
  input  logic               high,
  output logic signed [8:0]  slice_re,
  output logic signed [8:0]  slice_im
);

  logic               second_quarter;
  logic [6:0]         cosine_index;
  logic [6:0]         sine_index;
  logic signed [15:0] cosine_value;
  logic signed [15:0] sine_value;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  // round(16384 cos(2 pi i / 256)) for i = 0 to 64
  function automatic logic signed [15:0] cosine(input logic [6:0] index);
    case (index)
      7'd0  : return 16'sd16384;
      7'd1  : return 16'sd16379;
      7'd2  : return 16'sd16364;
      7'd3  : return 16'sd16340;
      7'd4  : return 16'sd16305;
      7'd5  : return 16'sd16261;
      7'd6  : return 16'sd16207;
      7'd7  : return 16'sd16143;
      7'd8  : return 16'sd16069;
      7'd9  : return 16'sd15986;
      7'd10 : return 16'sd15893;
      7'd11 : return 16'sd15791;
      7'd12 : return 16'sd15679;
      7'd13 : return 16'sd15557;
      7'd14 : return 16'sd15426;
      7'd15 : return 16'sd15286;
      7'd16 : return 16'sd15137;
      7'd17 : return 16'sd14978;
      7'd18 : return 16'sd14811;
      7'd19 : return 16'sd14635;
      7'd20 : return 16'sd14449;
      7'd21 : return 16'sd14256;
      7'd22 : return 16'sd14053;
      7'd23 : return 16'sd13842;
      7'd24 : return 16'sd13623;
      7'd25 : return 16'sd13395;
      7'd26 : return 16'sd13160;
      7'd27 : return 16'sd12916;
      7'd28 : return 16'sd12665;
      7'd29 : return 16'sd12406;
      7'd30 : return 16'sd12140;
      7'd31 : return 16'sd11866;
      7'd32 : return 16'sd11585;
      7'd33 : return 16'sd11297;
      7'd34 : return 16'sd11003;
      7'd35 : return 16'sd10702;
      7'd36 : return 16'sd10394;
      7'd37 : return 16'sd10080;
      7'd38 : return 16'sd9760;
      7'd39 : return 16'sd9434;
      7'd40 : return 16'sd9102;
      7'd41 : return 16'sd8765;
      7'd42 : return 16'sd8423;
      7'd43 : return 16'sd8076;
      7'd44 : return 16'sd7723;
      7'd45 : return 16'sd7366;
      7'd46 : return 16'sd7005;
      7'd47 : return 16'sd6639;
      7'd48 : return 16'sd6270;
      7'd49 : return 16'sd5897;
      7'd50 : return 16'sd5520;
      7'd51 : return 16'sd5139;
      7'd52 : return 16'sd4756;
      7'd53 : return 16'sd4370;
      7'd54 : return 16'sd3981;
      7'd55 : return 16'sd3590;
      7'd56 : return 16'sd3196;
      7'd57 : return 16'sd2801;
      7'd58 : return 16'sd2404;
      7'd59 : return 16'sd2006;
      7'd60 : return 16'sd1606;
      7'd61 : return 16'sd1205;
      7'd62 : return 16'sd804;
      7'd63 : return 16'sd402;
      7'd64 : return 16'sd0;
      default: return 16'sd0;
    endcase
  endfunction

  // quarter-wave symmetry of exp(-2 pi j m / 256), m = 0 to 127
  assign second_quarter = exponent > 7'd64;
  assign cosine_index   = second_quarter ? 7'(8'd128 - 8'(exponent)) : exponent;
  assign sine_index     = second_quarter ? exponent - 7'd64  : 7'd64 - exponent;
  assign cosine_value   = cosine(cosine_index);
  assign sine_value     = cosine(sine_index);
  assign twiddle_re     = second_quarter ? -cosine_value : cosine_value;
  assign twiddle_im     = -sine_value;

  // A part is its signed high byte times 256 plus its unsigned low byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_re <= '0;
      slice_im <= '0;
    end else if (high) begin
      slice_re <= 9'(signed'(twiddle_re[15:8]));
      slice_im <= 9'(signed'(twiddle_im[15:8]));
    end else begin
      slice_re <= {1'b0, twiddle_re[7:0]};
      slice_im <= {1'b0, twiddle_im[7:0]};
    end
  end

endmodule
