module simtile
  import simtile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  input  logic        ld_valid,
  input  logic        ld_first,
  input  logic [63:0] ld_data,
  output logic        ld_ready,
  output logic        res_valid,
  output logic        res_first,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  logic rst_sync_n;

  simtile_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // load link
  logic        load_valid;
  logic        load_first;
  logic [63:0] load_data;
  logic        load_ready;

  simtile_load_skid u_load_skid (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_first(ld_first),
    .ld_data(ld_data),
    .ld_ready(ld_ready),
    .out_valid(load_valid),
    .out_first(load_first),
    .out_data(load_data),
    .out_ready(load_ready)
  );

  logic [1:0]     buffer_free;
  logic           compute_idle;
  logic           wr_valid;
  logic [3:0]     wr_bank;
  logic [7:0]     wr_addr;
  logic [63:0]    wr_data;
  logic           sc_wr_valid;
  logic [6:0]     sc_wr_addr;
  logic [63:0]    sc_wr_data;
  logic           mi_valid;
  logic [1:0]     mi_mem;
  logic [7:0]     mi_addr;
  logic [127:0]   mi_data;
  logic           commit_valid;
  logic           commit_buffer;
  slice_context_t commit_context;
  logic           err_valid;
  logic [63:0]    err_word;
  logic           err_request;
  logic           err_grant;
  logic           sc_rd_valid;
  logic [6:0]     sc_rd_addr;
  logic [2:0]     sc_rd_port;

  simtile_load_decoder u_load_decoder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(load_valid),
    .in_first(load_first),
    .in_data(load_data),
    .in_ready(load_ready),
    .buffer_free(buffer_free),
    .compute_idle(compute_idle),
    .scale_read(sc_rd_valid),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .sc_wr_valid(sc_wr_valid),
    .sc_wr_addr(sc_wr_addr),
    .sc_wr_data(sc_wr_data),
    .mi_valid(mi_valid),
    .mi_mem(mi_mem),
    .mi_addr(mi_addr),
    .mi_data(mi_data),
    .commit_valid(commit_valid),
    .commit_buffer(commit_buffer),
    .commit_context(commit_context),
    .err_valid(err_valid),
    .err_word(err_word),
    .err_grant(err_grant)
  );

  // sequencer
  logic       rd_valid;
  logic       rd_buffer;
  logic [4:0] rd_k;
  logic [7:0] rd_a_addr;
  logic [1:0] rd_a_bank;
  logic [7:0] rd_b_addr;
  logic [1:0] rd_b_bank;
  logic       tag_valid;
  pass_tag_t  tag;
  logic       alloc_request;
  logic [5:0] alloc_words;
  logic       alloc_grant;
  logic       retire_valid;
  logic       retire_last;
  logic       retire_buffer;

  simtile_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .commit_valid(commit_valid),
    .commit_buffer(commit_buffer),
    .commit_context(commit_context),
    .buffer_free(buffer_free),
    .compute_idle(compute_idle),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_k(rd_k),
    .rd_a_addr(rd_a_addr),
    .rd_a_bank(rd_a_bank),
    .rd_b_addr(rd_b_addr),
    .rd_b_bank(rd_b_bank),
    .sc_rd_valid(sc_rd_valid),
    .sc_rd_addr(sc_rd_addr),
    .sc_rd_port(sc_rd_port),
    .tag_valid(tag_valid),
    .tag(tag),
    .alloc_request(alloc_request),
    .alloc_words(alloc_words),
    .alloc_grant(alloc_grant),
    .retire_valid(retire_valid),
    .retire_last(retire_last),
    .retire_buffer(retire_buffer)
  );

  // block scales
  logic        sc_valid;
  logic [2:0]  sc_port;
  logic [63:0] sc_word;

  simtile_scale_store u_scale_store (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .rd_valid(sc_rd_valid),
    .rd_addr(sc_rd_addr),
    .rd_port(sc_rd_port),
    .wr_valid(sc_wr_valid),
    .wr_addr(sc_wr_addr),
    .wr_data(sc_wr_data),
    .sc_valid(sc_valid),
    .sc_port(sc_port),
    .sc_word(sc_word)
  );

  // operand banks
  logic [15:0] bank_write;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  simtile_write_path u_write_path (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .bank_write(bank_write),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  logic [DOT_ROWS-1:0][63:0] nw_data;
  logic [DOT_COLS-1:0][63:0] ne_data;
  logic [DOT_ROWS-1:0][63:0] sw_data;
  logic [DOT_COLS-1:0][63:0] se_data;

  simtile_bank_quadrant #(
    .BUFFER(1'b0),
    .PORTS(DOT_ROWS)
  ) u_quadrant_nw (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_a_addr),
    .rd_bank(rd_a_bank),
    .bank_write(bank_write[3:0]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_data(nw_data)
  );

  simtile_bank_quadrant #(
    .BUFFER(1'b0),
    .PORTS(DOT_COLS)
  ) u_quadrant_ne (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_b_addr),
    .rd_bank(rd_b_bank),
    .bank_write(bank_write[7:4]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_data(ne_data)
  );

  simtile_bank_quadrant #(
    .BUFFER(1'b1),
    .PORTS(DOT_ROWS)
  ) u_quadrant_sw (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_a_addr),
    .rd_bank(rd_a_bank),
    .bank_write(bank_write[11:8]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_data(sw_data)
  );

  simtile_bank_quadrant #(
    .BUFFER(1'b1),
    .PORTS(DOT_COLS)
  ) u_quadrant_se (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_b_addr),
    .rd_bank(rd_b_bank),
    .bank_write(bank_write[15:12]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_data(se_data)
  );

  // crossbar centre
  logic                      op_valid;
  logic [4:0]                op_k;
  logic [DOT_ROWS-1:0][63:0] a_operand;
  logic [DOT_COLS-1:0][63:0] b_operand;

  simtile_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_k(rd_k),
    .nw_data(nw_data),
    .ne_data(ne_data),
    .sw_data(sw_data),
    .se_data(se_data),
    .op_valid(op_valid),
    .op_k(op_k),
    .a_operand(a_operand),
    .b_operand(b_operand)
  );

  // dot-product array
  logic                       logit_valid;
  logic [DOT_UNITS-1:0][31:0] logit;

  simtile_dot_array u_dot_array (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_k(op_k),
    .a_operand(a_operand),
    .b_operand(b_operand),
    .sc_valid(sc_valid),
    .sc_port(sc_port),
    .sc_word(sc_word),
    .logit_valid(logit_valid),
    .logit(logit)
  );

  // lse unit and scale feedback
  logic        rec_valid;
  logic        rec_first;
  logic [63:0] rec_data;

  simtile_lse_unit u_lse_unit (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .logit_valid(logit_valid),
    .logit(logit),
    .tag_valid(tag_valid),
    .tag(tag),
    .mi_valid(mi_valid),
    .mi_mem(mi_mem),
    .mi_addr(mi_addr),
    .mi_data(mi_data),
    .rec_valid(rec_valid),
    .rec_first(rec_first),
    .rec_data(rec_data),
    .retire_valid(retire_valid),
    .retire_last(retire_last),
    .retire_buffer(retire_buffer)
  );

  // result link
  logic        push_valid;
  logic        push_first;
  logic [63:0] push_data;
  logic        word_popped;

  simtile_word_allocator u_word_allocator (
    .clk(clk),
    .rst_n(rst_sync_n),
    .seq_request(alloc_request),
    .seq_words(alloc_words),
    .seq_grant(alloc_grant),
    .err_request(err_request),
    .err_grant(err_grant),
    .word_popped(word_popped)
  );

  simtile_result_packer u_result_packer (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_first(rec_first),
    .rec_data(rec_data),
    .err_valid(err_valid),
    .err_word(err_word),
    .err_request(err_request),
    .err_grant(err_grant),
    .push_valid(push_valid),
    .push_first(push_first),
    .push_data(push_data)
  );

  simtile_result_fifo u_result_fifo (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_first(push_first),
    .push_data(push_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_ready(res_ready),
    .word_popped(word_popped)
  );

  // the operand register holds, four cycles after the sequencer's address
  // register, the word that the addressed bank returned; a read whose window a
  // reset cut is not checked, since the reset clears the word on its way
  if (BANK_READ_LATENCY != 4) begin : g_read_window_check
    $error("the read-latency assertions look back over four cycles of reset");
  end

  for (genvar j = 0; j < 4; j++) begin : g_read_latency
    for (genvar p = 0; p < DOT_ROWS; p++) begin : g_row_port
      a_nw: assert property (@(posedge clk) disable iff (!rst_sync_n)
        !($past(rst_sync_n, 1) && $past(rst_sync_n, 2) && $past(rst_sync_n, 3) && $past(rst_sync_n, 4))
        || !$past(rd_valid && !rd_buffer && 2'(rd_a_bank + 2'(p)) == 2'(j), BANK_READ_LATENCY)
        || (op_valid
            && op_k == $past(rd_k, BANK_READ_LATENCY)
            && $past(u_quadrant_nw.bank_ce[j], BANK_READ_LATENCY - 1)
            && !$past(u_quadrant_nw.bank_we[j], BANK_READ_LATENCY - 1)
            && $past(u_quadrant_nw.bank_addr, BANK_READ_LATENCY - 1) == $past(rd_a_addr, BANK_READ_LATENCY)
            && a_operand[p] == $past(u_quadrant_nw.bank_rdata[j], BANK_READ_LATENCY - 2)));
      a_sw: assert property (@(posedge clk) disable iff (!rst_sync_n)
        !($past(rst_sync_n, 1) && $past(rst_sync_n, 2) && $past(rst_sync_n, 3) && $past(rst_sync_n, 4))
        || !$past(rd_valid && rd_buffer && 2'(rd_a_bank + 2'(p)) == 2'(j), BANK_READ_LATENCY)
        || (op_valid
            && op_k == $past(rd_k, BANK_READ_LATENCY)
            && $past(u_quadrant_sw.bank_ce[j], BANK_READ_LATENCY - 1)
            && !$past(u_quadrant_sw.bank_we[j], BANK_READ_LATENCY - 1)
            && $past(u_quadrant_sw.bank_addr, BANK_READ_LATENCY - 1) == $past(rd_a_addr, BANK_READ_LATENCY)
            && a_operand[p] == $past(u_quadrant_sw.bank_rdata[j], BANK_READ_LATENCY - 2)));
    end

    for (genvar p = 0; p < DOT_COLS; p++) begin : g_col_port
      a_ne: assert property (@(posedge clk) disable iff (!rst_sync_n)
        !($past(rst_sync_n, 1) && $past(rst_sync_n, 2) && $past(rst_sync_n, 3) && $past(rst_sync_n, 4))
        || !$past(rd_valid && !rd_buffer && 2'(rd_b_bank + 2'(p)) == 2'(j), BANK_READ_LATENCY)
        || (op_valid
            && op_k == $past(rd_k, BANK_READ_LATENCY)
            && $past(u_quadrant_ne.bank_ce[j], BANK_READ_LATENCY - 1)
            && !$past(u_quadrant_ne.bank_we[j], BANK_READ_LATENCY - 1)
            && $past(u_quadrant_ne.bank_addr, BANK_READ_LATENCY - 1) == $past(rd_b_addr, BANK_READ_LATENCY)
            && b_operand[p] == $past(u_quadrant_ne.bank_rdata[j], BANK_READ_LATENCY - 2)));
      a_se: assert property (@(posedge clk) disable iff (!rst_sync_n)
        !($past(rst_sync_n, 1) && $past(rst_sync_n, 2) && $past(rst_sync_n, 3) && $past(rst_sync_n, 4))
        || !$past(rd_valid && rd_buffer && 2'(rd_b_bank + 2'(p)) == 2'(j), BANK_READ_LATENCY)
        || (op_valid
            && op_k == $past(rd_k, BANK_READ_LATENCY)
            && $past(u_quadrant_se.bank_ce[j], BANK_READ_LATENCY - 1)
            && !$past(u_quadrant_se.bank_we[j], BANK_READ_LATENCY - 1)
            && $past(u_quadrant_se.bank_addr, BANK_READ_LATENCY - 1) == $past(rd_b_addr, BANK_READ_LATENCY)
            && b_operand[p] == $past(u_quadrant_se.bank_rdata[j], BANK_READ_LATENCY - 2)));
    end
  end

endmodule
