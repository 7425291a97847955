module simtile_lse_max_select (
  input  logic [31:0] current,
  input  logic [31:0] candidate,
  output logic        take
);

  logic current_nan;
  logic candidate_nan;
  logic both_zero;
  logic magnitude_greater;
  logic magnitude_less;
  logic greater;

  assign current_nan = current[30:23] == 8'hFF && current[22:0] != 23'd0;
  assign candidate_nan = candidate[30:23] == 8'hFF && candidate[22:0] != 23'd0;
  // a subnormal (exponent field 0) counts as a zero of its sign, so two of them tie
  assign both_zero = current[30:23] == 8'd0 && candidate[30:23] == 8'd0;
  assign magnitude_greater = candidate[30:0] > current[30:0];
  assign magnitude_less = candidate[30:0] < current[30:0];

  // ieee order, with -0 equal to +0; below a normal number, the raw magnitude of a subnormal
  // orders as a zero's would
  always_comb begin
    case ({candidate[31], current[31]})
      2'b00: greater = magnitude_greater & ~both_zero;
      2'b01: greater = ~both_zero;
      2'b10: greater = 1'b0;
      default: greater = magnitude_less & ~both_zero;
    endcase
  end

  // a nan register is kept, so the first nan stays
  assign take = ~current_nan & (candidate_nan | greater);

endmodule
