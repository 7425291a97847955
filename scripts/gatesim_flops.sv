`timescale 1ns/1ps

// the kit flip-flops with 20 ps clock to output, because the clock tree has no delay here and a
// flip-flop on a short branch could otherwise update before one on a long branch samples
module gatesim_sdfhx1 (output QN, input D, input SE, input SI, input CLK);
  wire state_n;
  SDFHx1_ASAP7_75t_R flop (.QN(state_n), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.020 QN = state_n;
endmodule

module gatesim_dffhqnx1 (output QN, input D, input CLK);
  wire state_n;
  DFFHQNx1_ASAP7_75t_R flop (.QN(state_n), .D(D), .CLK(CLK));
  assign #0.020 QN = state_n;
endmodule
