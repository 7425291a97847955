package sram_duty_pkg;
  bit running;
endpackage

module sram_duty_monitor #(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic ce,
  input logic we
);

  longint cycles = 0;
  longint enabled = 0;
  longint written = 0;
  longint running_cycles = 0;
  longint running_enabled = 0;
  longint running_written = 0;

  // ce and we as the macro samples them at this edge
  always @(posedge clk) begin
    cycles <= cycles + 1;
    enabled <= enabled + longint'(ce);
    written <= written + longint'(ce & we);
    if (sram_duty_pkg::running) begin
      running_cycles <= running_cycles + 1;
      running_enabled <= running_enabled + longint'(ce);
      running_written <= running_written + longint'(ce & we);
    end
  end

  final begin
    $display("DUTY macro %m %s %0d %0d %0d %0d %0d %0d", MACRO, cycles, enabled, written,
             running_cycles, running_enabled, running_written);
  end

endmodule

module sram_duty_sequencer (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] computing
);

  longint cycles = 0;
  longint running_cycles = 0;
  longint computing_cycles [2] = '{0, 0};

  // rst_n is a register output, so its value at the falling edge is the one that the next rising
  // edge sees. Verilator does not carry an always_comb write of a package variable to other modules.
  always @(negedge clk) begin
    sram_duty_pkg::running <= rst_n;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n) begin
      running_cycles <= running_cycles + 1;
    end
    for (int b = 0; b < 2; b++) begin
      if (computing[b]) begin
        computing_cycles[b] <= computing_cycles[b] + 1;
      end
    end
  end

  final begin
    $display("DUTY run %m %0d %0d %0d %0d", cycles, running_cycles, computing_cycles[0], computing_cycles[1]);
  end

endmodule

bind simtile_sram_256x64 sram_duty_monitor #(.MACRO("fakeram_256x64")) u_duty (.clk(clk), .ce(ce), .we(we));
bind simtile_sram_256x128 sram_duty_monitor #(.MACRO("fakeram_256x128")) u_duty (.clk(clk), .ce(ce), .we(we));
bind simtile_sram_128x64 sram_duty_monitor #(.MACRO("fakeram7_128x64")) u_duty (.clk(clk), .ce(ce), .we(we));
bind simtile_sequencer sram_duty_sequencer u_duty (.clk(clk), .rst_n(rst_n), .computing(computing_q));
