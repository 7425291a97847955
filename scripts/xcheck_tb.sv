`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic ld_valid = 1'b0;
  logic ld_first = 1'b0;
  logic [63:0] ld_data = 64'h0;
  logic res_ready = 1'b1;
  wire ld_ready;
  wire res_valid;
  wire res_first;
  wire [63:0] res_data;
  wire [7:0] scan_out;

  simtile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .ld_valid(ld_valid),
    .ld_first(ld_first),
    .ld_data(ld_data),
    .ld_ready(ld_ready),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_out(scan_out)
  );

  always #0.588 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int words = 0;
  bit armed = 1'b0;
  bit reset_window = 1'b0;
  int low_run = 0;
  int high_run = 0;
  int last_low_run = 0;
  bit random_ready = 1'b0;
  logic [15:0] ready_state = 16'hACE1;
  logic [63:0] expected [$];

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    if (errors == 1000) begin
      $display("XCHECK FAIL: stopped at %0d errors in %0d cycles checked", errors, checked);
      $finish;
    end
  endtask

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [11:0] length, input logic [47:0] fields);
    return {kind, length, fields};
  endfunction

  function automatic logic [63:0] error_record(input logic [3:0] code, input logic [63:0] word);
    return {4'hF, code, word[63:48], 8'h00, word[31:0]};
  endfunction

  // the macro models ignore an unknown enable or write address, so those pins are checked here
  task automatic check_macro(input string name, input logic enable, input logic write, input logic [7:0] address);
    if (^enable === 1'bx) begin
      report($sformatf("%s ce_in is %b", name, enable));
    end else if (enable && ^write === 1'bx) begin
      report($sformatf("%s we_in is %b while enabled", name, write));
    end else if (enable && write && ^address === 1'bx) begin
      report($sformatf("%s addr_in is %b in a write", name, address));
    end
  endtask

  task automatic check_macros();
`include "xcheck_macros.svh"
  endtask

  // port checks, on the values held before each edge
  always @(posedge clk) begin
    cycle++;
    if (reset_window && (ld_ready !== 1'b0 || res_valid !== 1'b0)) begin
      report($sformatf("ld_ready %b and res_valid %b while the reset holds them low", ld_ready, res_valid));
    end
    if (armed) begin
      checked++;
      if (^ld_ready === 1'bx) begin
        report($sformatf("ld_ready is %b", ld_ready));
      end
      if (^res_valid === 1'bx) begin
        report($sformatf("res_valid is %b", res_valid));
      end
      if (^res_first === 1'bx) begin
        report($sformatf("res_first is %b", res_first));
      end
      if (res_valid === 1'b1 && ^res_data === 1'bx) begin
        report($sformatf("res_data is %h while res_valid is 1", res_data));
      end
      check_macros();
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        words++;
        if (expected.size() == 0) begin
          report($sformatf("result word %h with res_first %b was not expected", res_data, res_first));
        end else if (res_first !== 1'b1 || res_data !== expected[0]) begin
          report($sformatf("result word %h with res_first %b, expected %h with res_first 1", res_data, res_first,
                           expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end
    end

    // edges counted from A0 and D0 as in the reset table
    if (rst_n === 1'b0) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run > 0) begin
        last_low_run = low_run;
      end
      low_run = 0;
      high_run++;
    end
    reset_window = low_run >= 2 || (low_run == 0 && high_run <= 2 && last_low_run >= 2);
    if (low_run >= 3) begin
      armed = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (random_ready) begin
      ready_state = {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
      res_ready = ready_state[0];
    end
  end

  task automatic send(input logic first, input logic [63:0] data);
    int waited;
    @(negedge clk);
    ld_valid = 1'b1;
    ld_first = first;
    ld_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ld_ready !== 1'b1 && waited < 64);
    if (ld_ready !== 1'b1) begin
      report($sformatf("load word %h not taken in 64 cycles", data));
    end
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    ld_valid = 1'b0;
    ld_first = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ld_ready !== 1'b1 && waited < 32) begin
      @(negedge clk);
      waited++;
    end
    if (ld_ready !== 1'b1) begin
      report("ld_ready did not rise within 32 cycles of the reset release");
    end
  endtask

  task automatic expect_error(input logic [3:0] code, input logic [63:0] word);
    expected.push_back(error_record(code, word));
  endtask

  logic [63:0] word;

  initial begin
    // reset from power-up, every register and memory unknown
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    repeat (300) @(negedge clk);

    // packets with res_ready toggling
    random_ready = 1'b1;
    repeat (40) @(negedge clk);

    // dropped before START
    send(1'b1, header(4'h2, 12'd32, 48'h0000_0000_0105));
    send(1'b0, 64'h0123_4567_89AB_CDEF);

    // START, CONFIG and one packet for each error code
    send(1'b1, header(4'h1, 12'd2, 48'h0));
    send(1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
    send(1'b0, 64'h0);
    send(1'b1, header(4'h4, 12'd1, 48'h0));
    send(1'b0, 64'h0000_0000_3F80_0000);
    word = header(4'h7, 12'd1, 48'hA5A5_5A5A_C3C3);
    expect_error(4'h3, word);
    send(1'b1, word);
    send(1'b0, 64'hDEAD_BEEF_0BAD_F00D);
    word = 64'h0FED_CBA9_8765_4321;
    expect_error(4'h1, word);
    send(1'b0, word);
    send(1'b0, 64'hF0F0_F0F0_0F0F_0F0F);
    word = header(4'h5, 12'd0, 48'h0000_0003_0011);
    expect_error(4'h4, word);
    send(1'b1, word);
    word = header(4'h3, 12'd0, 48'h0000_FFFF_0103);
    expect_error(4'h4, word);
    send(1'b1, word);
    word = header(4'h2, 12'd2, 48'h0000_0000_0007);
    expect_error(4'h4, word);
    send(1'b1, word);
    send(1'b0, 64'h5555_5555_AAAA_AAAA);
    send(1'b0, 64'hAAAA_AAAA_5555_5555);
    word = header(4'h1, 12'd3, 48'h0000_8000_0001);
    expect_error(4'h2, word);
    send(1'b1, word);
    send(1'b0, 64'h1111_2222_3333_4444);
    word = header(4'h9, 12'd0, 48'hFFFF_7FFF_FFFE);
    expect_error(4'h3, word);
    send(1'b1, word);
    idle(120);
    if (expected.size() != 0) begin
      report($sformatf("%0d error records missing", expected.size()));
    end

    // reset while a record waits on the result link
    random_ready = 1'b0;
    @(negedge clk);
    res_ready = 1'b0;
    word = header(4'hB, 12'd0, 48'h1234_5678_9ABC);
    expect_error(4'h3, word);
    send(1'b1, word);
    idle(1);
    repeat (64) begin
      if (res_valid !== 1'b1) begin
        @(negedge clk);
      end
    end
    if (res_valid !== 1'b1) begin
      report("no error record offered before the second reset");
    end
    rst_n = 1'b0;
    expected.delete();
    repeat (3) @(negedge clk);
    res_ready = 1'b1;
    ld_valid = 1'b1;
    ld_first = 1'b1;
    ld_data = header(4'h6, 12'd0, 48'h0000_00AA_0F00);
    @(negedge clk);
    rst_n = 1'b1;

    // a dropped descriptor in the first cycle after the reset, then START and one error
    wait_ready();
    @(posedge clk);
    word = header(4'hE, 12'd0, 48'h0000_0F0F_F0F0);
    expect_error(4'h3, word);
    send(1'b1, header(4'h1, 12'd0, 48'h0));
    send(1'b1, word);
    random_ready = 1'b1;
    idle(120);
    if (expected.size() != 0) begin
      report($sformatf("%0d error records missing after the second reset", expected.size()));
    end

    if (checked < 500) begin
      report($sformatf("only %0d cycles checked", checked));
    end
    if (errors == 0) begin
      $display("XCHECK PASS: %0d cycles checked after reset, %0d result words", checked, words);
    end else begin
      $display("XCHECK FAIL: %0d errors in %0d cycles checked", errors, checked);
    end
    $finish;
  end

endmodule
