module simtile_tb;

  import simtile_pkg::*;
  import simtile_model_pkg::*;
  import simtile_stimulus_pkg::*;

  localparam int SLICE_CYCLES = ROW_GROUP_COUNT * COL_GROUP_COUNT * 32;
  localparam int STALL_LIMIT = 20000;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // clock
  real period_ns;
  logic clk;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // design
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic ld_valid;
  logic ld_first;
  logic [63:0] ld_data;
  logic ld_ready;
  logic res_valid;
  logic res_first;
  logic [63:0] res_data;
  logic res_ready;
  logic [7:0] scan_out;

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

  simtile_model model;
  string test_name;
  int seed;
  int failures;
  int failure_limit;
  longint cycle;
  longint watchdog_limit;
  longint last_progress;

  // random streams of the links
  longint unsigned link_state;
  longint unsigned ready_state;

  // load driver
  int gap_percent;
  int gap_longest;
  int gap_remaining;
  bit driver_restart;
  longint words_accepted;
  longint descriptor_cycle [int];
  longint load_stalls;
  longint first_word_stalls;
  longint descriptor_stalls [int];

  // result monitor
  int ready_mode;
  int ready_percent;
  logic [63:0] record_word [5];
  int record_fill;
  int record_length;
  bit stall_pending;
  logic stall_first;
  logic [63:0] stall_data;
  int compute_records;
  int error_records;
  int records_cut;
  longint first_logit_cycle [int];
  int logit_records [int];
  int column_records [int];
  int row_records [int];

  // pass slots, from logit records that find the result link idle
  longint slot_cycle [int][int];
  longint ready_low_cycle;
  longint reset_seen_cycle;
  bit link_idle;
  int slot_checks;

  // reset control
  bit reset_busy;
  int reset_hold;
  int reset_low_edges;
  int reset_high_edges;
  bit ever_reset;
  int resets_done;
  longint reset_load_target;
  longint reset_cycle_target;
  bit reset_record_armed;
  int reset_record_index;
  int reset_record_word;
  int reset_record_count;
  int reset_length;
  int resets_held;
  int last_reset_cycles;

  // record payloads that a test states on its own, next to the model's
  logic [63:0] stated_payload [longint];
  int stated_checks;

  simtile_stimulus stimulus;

  task automatic fail(string message);
    failures++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (failures >= failure_limit) begin
      $display("stopping after %0d errors", failures);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string describe(logic [63:0] header);
    return $sformatf("type %0h tag %0d index %0d", header[63:60], header[59:52], header[51:44]);
  endfunction

  function automatic longint record_key(logic [3:0] kind, int tag, int index);
    return (longint'(kind) << 16) | (longint'(tag) << 8) | longint'(index);
  endfunction

  function automatic int record_length_of(logic [3:0] kind);
    case (kind)
      REC_LOGIT: return 5;
      REC_ROW_LSE: return 2;
      REC_COL_LSE: return 2;
      REC_ERROR: return 1;
      default: return 0;
    endcase
  endfunction

  // A logit record that finds the link idle was pushed two cycles earlier, so the spacing of
  // such records is the spacing of their passes. While res_ready stays high, from a row group
  // ahead of the earlier record, no pass waits for words, and the only other hold of a pass is
  // the limit of passes in flight.
  task automatic check_pass_slot(logic [63:0] header);
    int tag;
    int index;
    int group;
    longint previous;
    tag = int'(header[59:52]);
    index = int'(header[51:44]);
    if (!link_idle || index % ROWS != 0) begin
      return;
    end
    group = (index % 32) / ROWS;
    slot_cycle[tag][group] = cycle;
    if (group == 0 || !slot_cycle[tag].exists(group - 1)) begin
      return;
    end
    previous = slot_cycle[tag][group - 1];
    if (ready_low_cycle > previous - 32 * COL_GROUP_COUNT || reset_seen_cycle > previous) begin
      return;
    end
    slot_checks++;
    if (cycle - previous != 32 * COL_GROUP_COUNT) begin
      fail($sformatf("logit record %s came %0d cycles after the previous row group's, not %0d, so a pass was held with res_ready high",
                     describe(header), cycle - previous, 32 * COL_GROUP_COUNT));
    end
  endtask

  // a stated payload holds both the design and the model
  task automatic check_stated(record_t expected);
    longint key;
    key = record_key(record_word[0][63:60], int'(record_word[0][59:52]), int'(record_word[0][51:44]));
    if (!stated_payload.exists(key) || record_length != 2) begin
      return;
    end
    stated_checks++;
    if (record_word[1] !== stated_payload[key]) begin
      fail($sformatf("record %s carries %h, the test states %h", describe(record_word[0]), record_word[1], stated_payload[key]));
    end
    if (expected.word[0] === record_word[0] && expected.word[1] !== stated_payload[key]) begin
      fail($sformatf("the model gives %h for record %s, the test states %h", expected.word[1], describe(record_word[0]), stated_payload[key]));
    end
  endtask

  // record checks
  task automatic complete_record();
    record_t expected;
    logic [63:0] expected_error;
    logic [3:0] kind;
    kind = record_word[0][63:60];
    if (kind == REC_ERROR) begin
      error_records++;
      if (model.error_queue.size() == 0) begin
        fail($sformatf("unexpected error record %h", record_word[0]));
      end else begin
        expected_error = model.error_queue.pop_front();
        if (record_word[0] !== expected_error) begin
          fail($sformatf("error record %h, expected %h", record_word[0], expected_error));
        end
      end
      return;
    end
    compute_records++;
    if (kind == REC_LOGIT) begin
      if (!first_logit_cycle.exists(int'(record_word[0][59:52]))) begin
        first_logit_cycle[int'(record_word[0][59:52])] = cycle;
      end
      logit_records[int'(record_word[0][59:52])]++;
    end
    if (kind == REC_COL_LSE) begin
      column_records[int'(record_word[0][59:52])]++;
    end
    if (kind == REC_ROW_LSE) begin
      row_records[int'(record_word[0][59:52])]++;
    end
    if (model.compute_queue.size() == 0) begin
      fail($sformatf("unexpected record, %s", describe(record_word[0])));
      return;
    end
    expected = model.compute_queue.pop_front();
    check_stated(expected);
    if (int'(expected.length) != record_length) begin
      fail($sformatf("record %s, expected %s", describe(record_word[0]), describe(expected.word[0])));
      return;
    end
    for (int w = 0; w < record_length; w++) begin
      if (record_word[w] !== expected.word[w]) begin
        fail($sformatf("record %s word %0d is %h, expected %h (expected record %s)", describe(record_word[0]), w,
                       record_word[w], expected.word[w], describe(expected.word[0])));
        return;
      end
    end
  endtask

  task automatic receive_word(logic first, logic [63:0] data);
    last_progress = cycle;
    if (record_fill == 0 && !first) begin
      fail($sformatf("result word %h without res_first where a header is due", data));
      return;
    end
    if (record_fill > 0 && first) begin
      fail($sformatf("res_first inside a record after word %0d of %s", record_fill, describe(record_word[0])));
      record_fill = 0;
    end
    if (record_fill == 0) begin
      record_length = record_length_of(data[63:60]);
      if (record_length == 0) begin
        fail($sformatf("record header %h of unknown type", data));
        return;
      end
      if (data[63:60] == REC_LOGIT) begin
        check_pass_slot(data);
      end
    end
    record_word[record_fill] = data;
    record_fill++;

    // reset at a sampled word of a record
    if (reset_record_armed && record_word[0][63:60] != REC_ERROR &&
        reset_record_count == reset_record_index && record_fill - 1 == reset_record_word) begin
      reset_record_armed = 0;
      ready_mode = READY_LOW;
      start_reset(reset_length);
      $display("reset after word %0d of %s", record_fill - 1, describe(record_word[0]));
    end

    if (record_fill == record_length) begin
      if (record_word[0][63:60] != REC_ERROR) begin
        reset_record_count++;
      end
      complete_record();
      record_fill = 0;
    end
  endtask

  // the tile is held from here, so the records still due are lost
  task automatic clear_after_reset();
    if (ever_reset && record_fill > 0) begin
      records_cut++;
      $display("record %s cut by reset after %0d words", describe(record_word[0]), record_fill);
    end
    model.flush();
    record_fill = 0;
    stall_pending = 0;
    ever_reset = 1;
    resets_held++;
  endtask

  task automatic start_reset(int length);
    rst_n <= 1'b0;
    reset_hold = length;
    reset_busy = 1;
  endtask

  // bench engine: every link event is decided at the rising edge, in this one process
  always @(posedge clk) begin
    bit load_moved;
    load_word_t head;
    cycle++;

    // reset, as the pin sees it before this edge
    if (!rst_n) begin
      reset_seen_cycle = cycle;
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges == 1) begin
        model.reset();
      end
      // the two synchronizer flops let three edges pass before the tile is held
      if (reset_low_edges == 4) begin
        clear_after_reset();
      end
      if (reset_low_edges >= 3 && (ld_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("ld_ready %b res_valid %b while in reset", ld_ready, res_valid));
      end
    end else begin
      reset_high_edges++;
      if (reset_low_edges > 0) begin
        resets_done++;
        last_reset_cycles = reset_low_edges;
      end

      // a reset of two or three cycles has cleared the tile by the first edge that samples rst_n high
      if (reset_low_edges > 0 && reset_low_edges < 4) begin
        clear_after_reset();
      end
      reset_low_edges = 0;
      if (ever_reset && reset_high_edges <= 3 && (ld_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("ld_ready %b res_valid %b in cycle %0d after reset", ld_ready, res_valid, reset_high_edges));
      end
    end

    // load link
    load_moved = 0;
    if (ever_reset && rst_n && ld_valid && ld_ready !== 1'b1) begin
      load_stalls++;
    end
    if (ever_reset && ld_valid && ld_ready === 1'b1) begin
      load_moved = 1;
      last_progress = cycle;
      words_accepted++;
      if (words_accepted == 1) begin
        first_word_stalls = load_stalls;
      end
      if (stimulus.send_queue.size() > 0) begin
        void'(stimulus.send_queue.pop_front());
      end
      if (rst_n) begin
        model.load_word(ld_first, ld_data);
        if (ld_first && ld_data[63:60] == PKT_DESCRIPTOR) begin
          descriptor_cycle[int'(ld_data[23:16])] = cycle;
          descriptor_stalls[int'(ld_data[23:16])] = load_stalls;
        end
      end
      if (words_accepted == reset_load_target) begin
        start_reset(reset_length);
        $display("reset after load word %0d (%h)", words_accepted, ld_data);
      end
    end

    // result link
    if (res_ready !== 1'b1) begin
      ready_low_cycle = cycle;
    end
    if (ever_reset && reset_low_edges < 4) begin
      if (stall_pending && rst_n && (res_valid !== 1'b1 || res_first !== stall_first || res_data !== stall_data)) begin
        fail($sformatf("result word %h withdrawn or changed while res_ready was low", stall_data));
      end
      stall_pending = 0;
      if (res_valid === 1'b1 && res_ready) begin
        receive_word(res_first, res_data);
      end else if (res_valid === 1'b1 && rst_n) begin
        stall_pending = 1;
        stall_first = res_first;
        stall_data = res_data;
      end
    end
    link_idle = res_valid !== 1'b1;

    // reset at a sampled cycle
    if (cycle == reset_cycle_target) begin
      start_reset(reset_length);
      $display("reset at cycle %0d", cycle);
    end

    // reset release
    if (reset_busy && !rst_n) begin
      if (reset_hold > 0) begin
        reset_hold--;
      end else begin
        rst_n <= 1'b1;
        reset_busy = 0;
      end
    end

    // next load word
    if (load_moved && gap_percent > 0 && int'(advance(link_state) % 100) < gap_percent) begin
      gap_remaining = 1 + int'(advance(link_state) % 64'(gap_longest));
    end
    // a word on offer stays until taken
    if (load_moved || !ld_valid || driver_restart) begin
      if (gap_remaining > 0) begin
        gap_remaining--;
        ld_valid <= 1'b0;
      end else if (stimulus.send_queue.size() > 0) begin
        head = stimulus.send_queue[0];
        ld_valid <= 1'b1;
        ld_first <= head.first;
        ld_data <= head.data;
      end else begin
        ld_valid <= 1'b0;
        ld_first <= 1'b0;
      end
    end
    driver_restart = 0;

    // next res_ready
    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      default: res_ready <= int'(advance(ready_state) % 100) < ready_percent;
    endcase

    // watchdog
    if (cycle > watchdog_limit) begin
      $display("ERROR: watchdog, run longer than %0d cycles", watchdog_limit);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR: watchdog, no transfer on either link for %0d cycles (%0d words to send, %0d records and %0d errors due)",
               STALL_LIMIT, stimulus.send_queue.size(), model.compute_queue.size(), model.error_queue.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // test steps, all taken at the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (stimulus.send_queue.size() > 0 || ld_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained();
    wait_sent();
    while (model.compute_queue.size() > 0 || model.error_queue.size() > 0 || record_fill > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_held();
    int held_before;
    held_before = resets_held;
    while ((rst_n || reset_low_edges < 4) && resets_held == held_before) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_released();
    while (!rst_n || reset_busy || reset_high_edges < 1) begin
      @(negedge clk);
    end
  endtask

  // reset from the test; the sender either continues or starts afresh with what is queued while held
  task automatic begin_reset(int length, bit keep_queue);
    reset_length = length;
    reset_cycle_target = cycle + 1;
    wait_held();
    if (!keep_queue) begin
      stimulus.send_queue.delete();
      driver_restart = 1;
    end
  endtask

  task automatic held_reset(bit keep_queue);
    wait_held();
    if (!keep_queue) begin
      stimulus.send_queue.delete();
      driver_restart = 1;
    end
  endtask

  // the descriptor is sent to be taken a drawn number of cycles before the computing slice's last cycle
  task automatic send_descriptor_late(input int computing_tag, input int row_block, input int col_block, input int flags, output int tag);
    longint target;
    int early;
    wait_sent();
    early = stimulus.pick(-4, 40);
    target = descriptor_cycle[computing_tag] + SLICE_CYCLES - early;
    while (cycle < target - 1) begin
      @(negedge clk);
    end
    tag = stimulus.send_descriptor(row_block, col_block, flags);
    wait_sent();
    $display("descriptor of slice %0d taken %0d cycles before slice %0d was due to end", tag,
             descriptor_cycle[computing_tag] + SLICE_CYCLES - descriptor_cycle[tag], computing_tag);
  endtask

  task automatic start_up();
    stimulus.send_start(stimulus.pick(0, 3));
  endtask

  // a malformed header queued behind the words under test, whose record must come back within the limit
  task automatic expect_error_soon(int limit, string what);
    int count_before;
    longint start;
    count_before = error_records;
    start = cycle;
    stimulus.push(1, {4'hD, 12'd0, 48'h0});
    while (error_records == count_before && cycle < start + limit) begin
      @(negedge clk);
    end
    if (error_records == count_before) begin
      fail($sformatf("no error record within %0d cycles behind %s", limit, what));
    end
  endtask

  // malformed packets from shortly before the second row group's logit records until after them
  task automatic errors_across_logits(int tag, int count);
    longint due;
    wait_sent();
    due = cycle + 2 * 32 * COL_GROUP_COUNT + 500;
    while (!logit_records.exists(tag) && cycle < due) begin
      @(negedge clk);
    end
    if (!logit_records.exists(tag)) begin
      fail($sformatf("slice %0d sent no logit record to time the malformed packets by", tag));
      return;
    end
    due = cycle + 32 * COL_GROUP_COUNT - 40;
    while (cycle < due) begin
      @(negedge clk);
    end
    for (int n = 0; n < count; n++) begin
      case (n % 3)
        0: stimulus.push(1, {4'(7 + n % 9), 12'd0, 48'(stimulus.random_word())});
        1: stimulus.push(1, {PKT_CONFIG, 12'd0, 48'h0});
        default: begin
          stimulus.push(1, {4'hC, 12'd0, 48'h0});
          stimulus.push(0, stimulus.random_word());
        end
      endcase
    end
    wait_sent();
    while (model.error_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic arm_watchdog(longint cycles);
    watchdog_limit = cycle + cycles;
  endtask

  // sustained workload: slices back to back on both halves of the rows, loads hidden behind compute,
  // a temperature change between slices, three slices where a slice is long
  task automatic run_workload();
    int tags [4];
    int count;
    int flags [4];
    longint span;
    count = (SLICE_CYCLES > 8192) ? 3 : 4;
    flags = '{ROW_FIRST | COL_FIRST, ROW_LAST | COL_FIRST, ROW_FIRST | COL_LAST, ROW_LAST | COL_LAST};
    if (count == 3) begin
      flags[2] = ROW_FIRST | ROW_LAST | COL_LAST;
    end
    arm_watchdog((count + 2) * SLICE_CYCLES + 20000);
    start_up();
    stimulus.send_config(fp32_of(1.4426950408889634 / 0.07));

    // rows r and r + 128 hold different histories, and slices run on both halves
    stimulus.fill_history(0, 64, 136);
    stimulus.fill_history(128, 64, 140);
    stimulus.send_history(0, 64);
    stimulus.send_history(128, 64);
    for (int n = 0; n < count; n++) begin
      // a new temperature while both buffers are busy
      if (n == 2) begin
        wait_sent();
        stimulus.send_config(fp32_of(1.4426950408889634 / 0.1));
        expect_error_soon(200, "a temperature written while both buffers are busy");
      end
      stimulus.fill_operands(PROFILE_NORMAL);

      // the last logit of the slice ahead of the temperature change is a positive row maximum
      if (n == 1) begin
        stimulus.b_data[31] = stimulus.a_data[31];
        stimulus.b_scale[31] = stimulus.a_scale[31];
      end
      stimulus.send_operands();
      tags[n] = stimulus.send_descriptor((n / 2) * 4, n % 2, flags[n]);
    end
    wait_drained();

    // an idle tile takes the first slice's packets at one word a cycle
    if (descriptor_stalls[tags[0]] != first_word_stalls) begin
      fail($sformatf("%0d load stalls ahead of the first descriptor on an idle tile", descriptor_stalls[tags[0]] - first_word_stalls));
    end
    for (int n = 0; n < count; n++) begin
      if (!first_logit_cycle.exists(tags[n])) begin
        fail($sformatf("slice %0d sent no logit record", tags[n]));
        return;
      end
    end
    for (int n = 1; n < count; n++) begin
      $display("slice %0d started %0d cycles after slice %0d", tags[n], first_logit_cycle[tags[n]] - first_logit_cycle[tags[n-1]], tags[n-1]);
    end
    if (slot_checks < count * (ROW_GROUP_COUNT - 1)) begin
      fail($sformatf("%0d of the %0d row-group steps were timed on an idle result link", slot_checks, count * (ROW_GROUP_COUNT - 1)));
    end
    span = first_logit_cycle[tags[count-1]] - first_logit_cycle[tags[0]];
    $display("FIGURE slice_cycles %.1f", real'(span) / real'(count - 1));
    $display("FIGURE dot_units %0d", DOT_ROWS * DOT_COLS);
    if (span > (count - 1) * SLICE_CYCLES) begin
      $display("note: %.1f cycles per slice, above the %0d of an array that never waits", real'(span) / real'(count - 1), SLICE_CYCLES);
    end
  endtask

  // reset alone, in every phase of traffic
  task automatic run_reset();
    int tag;
    longint base;
    arm_watchdog(4 * SLICE_CYCLES + 40000);

    // halfway through a slice load, the sender continuing, so nothing may be computed
    start_up();
    stimulus.send_config(fp32_of(2.5));
    stimulus.fill_history(64, 32, 131);
    stimulus.send_history(64, 32);
    wait_sent();
    stimulus.fill_operands(PROFILE_NORMAL);
    base = words_accepted;
    stimulus.send_operands();
    tag = stimulus.send_descriptor(2, 0, ROW_FIRST | ROW_LAST | COL_FIRST);
    reset_length = stimulus.pick(5, 12);
    reset_load_target = base + stimulus.pick(800, 1400);
    held_reset(1);
    wait_released();
    wait_sent();
    wait_cycles(1500);
    if (compute_records != 0) begin
      fail("records sent for a slice loaded across a reset");
    end

    // a start packet in the first cycle after reset, then a reset inside a record
    begin_reset(stimulus.pick(5, 12), 0);
    start_up();
    stimulus.send_config(fp32_of(0.75));
    tag = stimulus.load_slice(2, 1, ROW_FIRST | ROW_LAST | COL_FIRST | COL_LAST, PROFILE_NORMAL);
    wait_released();
    reset_record_count = 0;
    reset_record_index = stimulus.pick(0, 2 * ROWS);
    reset_record_word = (reset_record_index >= ROWS && reset_record_index < 2 * ROWS) ? 0 : stimulus.pick(0, 3);
    reset_length = stimulus.pick(5, 12);
    reset_record_armed = 1;

    // then a reset at a drawn cycle of the next slice's passes
    held_reset(0);
    start_up();
    stimulus.fill_history(96, 32, 131);
    stimulus.send_history(96, 32);
    stimulus.fill_operands(PROFILE_NORMAL);
    stimulus.send_operands();
    tag = stimulus.send_descriptor(3, 2, ROW_FIRST | COL_FIRST);
    wait_released();
    ready_mode = READY_HIGH;
    wait_sent();
    reset_length = stimulus.pick(5, 12);
    reset_cycle_target = descriptor_cycle[tag] + stimulus.pick(20, 3000);

    // then short resets at drawn words of drawn packets, the sender continuing
    held_reset(0);
    for (int n = 0; n < 5; n++) begin
      base = words_accepted;
      start_up();
      case (stimulus.pick(0, 3))
        0: stimulus.send_vector(stimulus.pick(0, 1), stimulus.pick(0, 31));
        1: stimulus.send_scales(stimulus.pick(0, 1), 0, 32);
        2: begin
          stimulus.fill_history(32, 32, 131);
          stimulus.send_history(32, 32);
        end
        default: begin
          stimulus.send_config(fp32_of(3.0));
          stimulus.send_vector(0, 0);
        end
      endcase
      reset_length = stimulus.pick(5, 12);
      reset_load_target = base + 1 + stimulus.pick(1, stimulus.send_queue.size() - 1);
      wait_released();
      held_reset(n == 4 ? 0 : 1);
      if (n < 4) begin
        wait_released();
        wait_sent();
        begin_reset(stimulus.pick(5, 12), 0);
      end
    end

    // a whole slice after reset
    start_up();
    stimulus.send_config(fp32_of(1.25));
    tag = stimulus.load_slice(4, 3, ROW_FIRST | ROW_LAST | COL_FIRST | COL_LAST, PROFILE_NORMAL);
    wait_released();
    wait_drained();
    if (logit_records[tag] != 32) begin
      fail($sformatf("slice %0d after reset sent %0d logit records", tag, logit_records[tag]));
    end
  endtask

  // backpressure across the last pass of row_last and col_last slices, and error records at the reservation
  task automatic run_backpressure();
    int tags [2];
    int window;
    arm_watchdog(4 * SLICE_CYCLES + 20000);
    window = COLS * (COL_GROUP_COUNT - 4);
    start_up();
    stimulus.send_config(fp32_of(1.0 / 0.3));
    stimulus.fill_history(64, 32, 131);
    stimulus.send_history(64, 32);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int n = 0; n < 2; n++) begin
      stimulus.fill_operands(PROFILE_NORMAL);
      stimulus.send_operands();
      tags[n] = stimulus.send_descriptor(2, n, ROW_FIRST | ROW_LAST | COL_FIRST | COL_LAST);
    end

    // first slice: toggling, then held low across its last pass, malformed packets meanwhile
    while (column_records[tags[0]] < window) begin
      @(negedge clk);
    end
    ready_mode = READY_LOW;
    wait_cycles(200);
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {4'h7, 12'd0, 48'h0});
    stimulus.push(1, {PKT_DESCRIPTOR, 12'd2, 48'h0});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(0, stimulus.random_word());
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_CONFIG, 12'd1, 40'h0, 8'd1});
    stimulus.push(0, stimulus.random_word());

    // more error records than the fifo holds, so the decoder must hold the link at the reservation
    for (int n = 0; n < FIFO_DEPTH; n++) begin
      stimulus.push(1, {4'h7, 12'd0, 48'(n)});
    end

    // one word that raises two errors, with no credit left
    stimulus.push(1, {PKT_CONFIG, 12'd1, 48'h0});
    stimulus.push(1, {4'hE, 12'd1, 48'h0});
    stimulus.push(0, stimulus.random_word());
    wait_cycles(400);
    if (stimulus.send_queue.size() == 0) begin
      fail($sformatf("the load link took %0d malformed packets while res_ready was low, beyond the %0d-word fifo", FIFO_DEPTH + 8, FIFO_DEPTH));
    end
    ready_mode = READY_HIGH;

    // second slice: toggling through its last pass
    while (column_records[tags[1]] < window) begin
      @(negedge clk);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_drained();
  endtask

  // load gaps, a temperature written once, a descriptor in the last cycles of a slice,
  // a temperature write and state initialization while slices compute
  task automatic run_gaps();
    int tags [3];
    arm_watchdog(5 * SLICE_CYCLES + 30000);
    gap_percent = 40;
    gap_longest = 4;
    start_up();
    stimulus.send_config(fp32_of(1.4426950408889634 / 0.5));
    stimulus.fill_history(96, 32, 131);
    stimulus.send_history(96, 32);
    stimulus.fill_operands(PROFILE_NORMAL);
    stimulus.send_operands();
    tags[0] = stimulus.send_descriptor(3, 0, ROW_FIRST | COL_FIRST);

    // error records around the logit records of a slice without row_last
    gap_percent = 0;
    errors_across_logits(tags[0], 24);
    gap_percent = 40;
    stimulus.fill_operands(PROFILE_NORMAL);
    stimulus.send_operands();
    wait_sent();

    // the next descriptor lands a drawn number of cycles before the slice ends, the next temperature right behind it
    gap_percent = 0;
    send_descriptor_late(tags[0], 3, 1, ROW_LAST | COL_FIRST, tags[1]);
    stimulus.send_config(fp32_of(-0.375));

    // the third slice's operands go ahead of state initialization that waits for idle,
    // and its rows and columns continue from the initialized state, infinite sums included
    gap_percent = 40;
    stimulus.fill_operands(PROFILE_NORMAL);
    stimulus.send_operands();
    stimulus.fill_history(96, 32, 140);
    stimulus.send_history(96, 32);
    stimulus.send_random_state(MEM_ROW_STATE, 96, 3, 7);
    stimulus.send_random_state(MEM_COL_PARTIAL, 64, -1, 20);
    tags[2] = stimulus.send_descriptor(3, 2, ROW_LAST | COL_LAST);
    wait_drained();
    if (model.infinite_sums == 0) begin
      fail("no merge started from an infinite sum");
    end
  endtask

  // special values, a NaN slice followed by finite slices on the same rows, state read from initialization,
  // blocks at the flush boundary
  task automatic run_special();
    int tags [3];
    arm_watchdog(5 * SLICE_CYCLES + 20000);
    stimulus.junk_bits = 1;
    start_up();
    stimulus.fill_history(160, 32, 131);

    // scale code 0 on the rows of the flush boundary keeps their logits near 2^-126 visible
    for (int row = 184; row < 190; row++) begin
      for (int e = 0; e < 16; e++) begin
        stimulus.history_value[row][8*e +: 8] = 8'(stimulus.pick(0, 6));
      end
    end
    stimulus.send_history(160, 32);
    stimulus.send_random_state(MEM_ROW_STATE, 160, 5, -1);
    stimulus.send_random_state(MEM_COL_PARTIAL, 96, -1, -1);
    stimulus.fill_operands(PROFILE_SPECIAL);
    stimulus.place_flush_boundary(24, 28);
    stimulus.send_operands();
    tags[0] = stimulus.send_descriptor(5, 3, 0);

    // error records around logit records, res_ready toggling
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    errors_across_logits(tags[0], 24);
    ready_mode = READY_HIGH;
    stimulus.fill_operands(PROFILE_WIDE);
    stimulus.send_operands();
    wait_sent();
    send_descriptor_late(tags[0], 5, 3, ROW_LAST | COL_LAST, tags[1]);

    // a temperature of 2^100 overflows the larger products
    stimulus.send_config(32'h71800000);
    stimulus.fill_operands(PROFILE_WIDE);
    stimulus.send_operands();
    tags[2] = stimulus.send_descriptor(5, 2, ROW_FIRST | ROW_LAST | COL_FIRST | COL_LAST);
    wait_drained();
    if (model.lowest_blocks == 0) begin
      fail("no block of the flush boundary landed on scaled exponent 0");
    end
  endtask

  // malformed packets of every kind, before and after the start packet and during a slice
  task automatic run_errors();
    int tag;
    arm_watchdog(3 * SLICE_CYCLES + 20000);
    stimulus.junk_bits = 1;

    // dropped silently before the start packet
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {4'h9, 12'd2, 48'h0});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_DESCRIPTOR, 12'd0, 48'h0});
    stimulus.push(1, {PKT_CONFIG, 12'd3, 48'h0});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_VECTOR, 12'd32, 48'h0});
    stimulus.push(0, stimulus.random_word());

    start_up();
    stimulus.send_config(fp32_of(0.375));
    stimulus.send_start(3);
    stimulus.fill_history(192, 32, 128);
    stimulus.send_history(192, 32);
    stimulus.fill_operands(PROFILE_WIDE);
    for (int v = 0; v < 32; v += 2) begin
      stimulus.a_scale[v] = stimulus.a_scale[v] - {8{8'd40}};
    end
    stimulus.send_operands();

    // missing header: one record for a run of payload words
    stimulus.push(0, stimulus.random_word());
    stimulus.push(0, stimulus.random_word());
    stimulus.push(0, stimulus.random_word());

    // a start packet cuts a payload and ends a run of payload words
    stimulus.push(1, {PKT_SCALE, 12'd4, 39'd0, 1'b1, 3'd0, 5'd0});
    stimulus.push(0, stimulus.b_scale[0]);
    stimulus.push(1, {PKT_START, 12'd0, 48'h0});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_START, 12'd1, 48'h0});
    stimulus.push(0, stimulus.random_word());

    // truncated: the words before the cut stand
    stimulus.push(1, {PKT_VECTOR, 12'd32, 39'd0, 1'b1, 3'd0, 5'd7});
    for (int k = 0; k < 5; k++) begin
      stimulus.b_data[7][k] = stimulus.random_word();
      stimulus.push(0, stimulus.b_data[7][k]);
    end
    stimulus.push(1, {PKT_SCALE, 12'd6, 39'd0, 1'b0, 3'd0, 5'd20});
    stimulus.a_scale[20] = {8'd126, 8'd127, 8'd128, 8'd125, 8'd129, 8'd127, 8'd126, 8'd130};
    stimulus.push(0, stimulus.a_scale[20]);
    stimulus.push(1, {4'hB, 12'd4, 48'h0});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_CONFIG, 12'd1, 48'h0});

    // a temperature of 1.5 * 2^-126 flushes the smaller products
    stimulus.push(1, {PKT_CONFIG, 12'd1, 48'h0});
    stimulus.push(0, {32'h0, 32'h00C00000});

    // unknown types, their payload skipped
    for (int kind = 7; kind <= 16; kind++) begin
      stimulus.push(1, {4'(kind % 16), 12'(kind % 3), 48'h0});
      for (int w = 0; w < kind % 3; w++) begin
        stimulus.push(0, stimulus.random_word());
      end
    end

    // bad fields, payload skipped without effect
    stimulus.push(1, {PKT_VECTOR, 12'd31, 39'd0, 1'b0, 3'd0, 5'd4});
    for (int w = 0; w < 31; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_VECTOR, 12'd33, 39'd0, 1'b1, 3'd0, 5'd9});
    for (int w = 0; w < 33; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_SCALE, 12'd0, 39'd0, 1'b0, 3'd0, 5'd2});
    stimulus.push(1, {PKT_SCALE, 12'd3, 39'd0, 1'b1, 3'd0, 5'd30});
    for (int w = 0; w < 3; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_CONFIG, 12'd2, 48'h0});
    for (int w = 0; w < 2; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_CONFIG, 12'd1, 40'h0, 8'd1});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_CONFIG, 12'd0, 48'h0});
    stimulus.push(1, {PKT_MEMINIT, 12'd1, 30'd0, 2'd3, 8'd0, 8'd0});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_MEMINIT, 12'd7, 30'd0, MEM_ROW_STATE, 8'd0, 8'd250});
    for (int w = 0; w < 7; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_MEMINIT, 12'd9, 30'd0, MEM_COL_PARTIAL, 8'd0, 8'd120});
    for (int w = 0; w < 9; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_MEMINIT, 12'd3, 30'd0, MEM_HISTORY, 8'd0, 8'd192});
    for (int w = 0; w < 3; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_MEMINIT, 12'd14, 30'd0, MEM_HISTORY, 8'd0, 8'd250});
    for (int w = 0; w < 14; w++) stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {PKT_DESCRIPTOR, 12'd1, 48'h0});
    stimulus.push(0, stimulus.random_word());

    tag = stimulus.send_descriptor(6, 0, ROW_FIRST | ROW_LAST | COL_FIRST | COL_LAST);

    // more while the slice computes
    wait_sent();
    wait_cycles(stimulus.pick(100, 3000));
    stimulus.push(0, stimulus.random_word());
    stimulus.push(1, {4'h0, 12'd0, 48'h0});
    stimulus.push(1, {PKT_SCALE, 12'd2, 39'd0, 1'b0, 3'd0, 5'd31});
    stimulus.push(0, stimulus.random_word());
    stimulus.push(0, stimulus.random_word());
    stimulus.send_start(2);
    wait_drained();
    if (model.errors_reported < 25 || error_records != model.errors_reported) begin
      fail($sformatf("%0d error records received, %0d reported by the model", error_records, model.errors_reported));
    end
  endtask

  task automatic expect_stated(int count);
    if (stated_checks != count) begin
      fail($sformatf("%0d records checked against stated payloads, %0d expected", stated_checks, count));
    end
    $display("%0d LSE records matched their stated payloads", stated_checks);
  endtask

  // host-written nan maxima of both signs and several payloads, in the row state and the column
  // partials, then a second slice whose maxima sit at exponent field 0xDF next to infinite and nan sums
  task automatic run_state_nan();
    logic [31:0] maxima [6];
    logic [31:0] sums [3];
    logic [31:0] far_maxima [4];
    logic [31:0] far_sums [5];
    logic [63:0] rows [$];
    logic [63:0] columns [$];
    int row_block [2];
    int col_block [2];
    int tags [2];
    arm_watchdog(2 * SLICE_CYCLES + 20000);
    maxima = '{32'hFFC00001, 32'h7F800001, 32'hFFFFFFFF, 32'h7FC00001, 32'hFFC00000, 32'h7FFFFFFF};
    sums = '{32'h3F800000, 32'h40000000, 32'h42C80000};
    far_maxima = '{32'hEFC00000, 32'h6FC00000, 32'hEF800001, 32'hC0400000};
    far_sums = '{32'h3F800000, 32'h7F800000, 32'hFF800000, 32'h7F800004, 32'hFF800004};
    row_block[0] = stimulus.pick(0, 7);
    col_block[0] = stimulus.pick(0, 3);
    row_block[1] = (row_block[0] + stimulus.pick(1, 7)) % 8;
    col_block[1] = (col_block[0] + stimulus.pick(1, 3)) % 4;
    start_up();
    stimulus.send_config(fp32_of(1.4426950408889634 / 0.2));

    // the state of both slices goes first, because initialization waits for compute to be idle
    for (int k = 0; k < 2; k++) begin
      stimulus.fill_history(row_block[k] * 32, 32, 131);
      stimulus.send_history(row_block[k] * 32, 32);
      rows.delete();
      columns.delete();
      for (int n = 0; n < 32; n++) begin
        if (k == 0) begin
          rows.push_back({maxima[n % 6], sums[n % 3]});
          columns.push_back({maxima[(n + 3) % 6], sums[(n + 1) % 3]});
        end else begin
          rows.push_back({far_maxima[n % 4], far_sums[n % 5]});
          columns.push_back({far_maxima[(n + 2) % 4], far_sums[(n + 3) % 5]});
        end
      end
      stimulus.send_state(MEM_ROW_STATE, row_block[k] * 32, rows);
      stimulus.send_state(MEM_COL_PARTIAL, col_block[k] * 32, columns);
    end
    for (int k = 0; k < 2; k++) begin
      stimulus.fill_operands(PROFILE_NORMAL);
      stimulus.send_operands();
      tags[k] = stimulus.send_descriptor(row_block[k], col_block[k], ROW_LAST | COL_LAST);
    end

    // a nan state gives the canonical nan as maximum, and the merge then gives it as sum
    for (int n = 0; n < 32; n++) begin
      stated_payload[record_key(REC_ROW_LSE, tags[0], row_block[0] * 32 + n)] = {CANONICAL_NAN, CANONICAL_NAN};
      stated_payload[record_key(REC_COL_LSE, tags[0], col_block[0] * 32 + n)] = {CANONICAL_NAN, CANONICAL_NAN};
    end

    // a negative maximum at exponent field 0xDF is finite, so the first logit replaces it
    // 1.5 x 2^96 stays above every logit, which makes each term exp2(y - m') zero and leaves
    // fp32_mul(s, 1): an infinite sum stays infinite and a nan sum becomes the canonical nan
    for (int n = 0; n < 32; n++) begin
      if (n % 4 == 1) begin
        stated_payload[record_key(REC_ROW_LSE, tags[1], row_block[1] * 32 + n)] = {far_maxima[1], far_sum_after(far_sums[n % 5])};
      end
      if ((n + 2) % 4 == 1) begin
        stated_payload[record_key(REC_COL_LSE, tags[1], col_block[1] * 32 + n)] = {far_maxima[1], far_sum_after(far_sums[(n + 3) % 5])};
      end
    end
    wait_drained();
    expect_stated(80);
    if (row_records[tags[1]] != 32 || column_records[tags[1]] != 32) begin
      fail($sformatf("slice %0d sent %0d row and %0d column records", tags[1], row_records[tags[1]], column_records[tags[1]]));
    end
  endtask

  function automatic logic [31:0] far_sum_after(logic [31:0] sum);
    if (sum[30:23] == 8'hFF && sum[22:0] != 23'd0) begin
      return CANONICAL_NAN;
    end
    return sum;
  endfunction

  // subnormal and zero maxima against logits that are all zeros, at a temperature of +0 and then of -0
  task automatic run_state_subnormal();
    localparam logic [31:0] STATE_SUM = 32'h40000000;
    logic [31:0] maxima [6];
    logic [31:0] temperatures [2];
    logic [63:0] rows [$];
    logic [63:0] columns [$];
    int row_block [2];
    int col_block [2];
    int tags [2];
    logic [31:0] sum_after;
    arm_watchdog(2 * SLICE_CYCLES + 20000);
    maxima = '{32'h807FFFFF, 32'h80000001, 32'h007FFFFF, 32'h00000001, 32'h80000000, 32'h00000000};
    temperatures = '{32'h00000000, 32'h80000000};
    row_block[0] = stimulus.pick(0, 7);
    row_block[1] = (row_block[0] + stimulus.pick(1, 7)) % 8;
    col_block[0] = stimulus.pick(0, 3);
    col_block[1] = (col_block[0] + stimulus.pick(1, 3)) % 4;
    start_up();

    // the state of both slices goes first, because initialization waits for compute to be idle
    for (int n = 0; n < 2; n++) begin
      stimulus.fill_history(row_block[n] * 32, 32, 131);
      stimulus.send_history(row_block[n] * 32, 32);
      rows.delete();
      columns.delete();
      for (int k = 0; k < 32; k++) begin
        rows.push_back({maxima[(k + n) % 6], STATE_SUM});
        columns.push_back({maxima[(k + n + 3) % 6], STATE_SUM});
      end
      stimulus.send_state(MEM_ROW_STATE, row_block[n] * 32, rows);
      stimulus.send_state(MEM_COL_PARTIAL, col_block[n] * 32, columns);
    end

    // the second temperature follows the first descriptor, which keeps its own
    for (int n = 0; n < 2; n++) begin
      stimulus.send_config(temperatures[n]);
      stimulus.fill_operands(PROFILE_NORMAL);
      stimulus.send_operands();
      tags[n] = stimulus.send_descriptor(row_block[n], col_block[n], ROW_LAST | COL_LAST);
    end

    // every logit ties with the written maximum, which therefore stays as written; each of the
    // 32 terms of a row or column is then exp2(0) = 1, on top of the written sum of 2
    sum_after = fp32_of(2.0 + 32.0);
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < 32; k++) begin
        stated_payload[record_key(REC_ROW_LSE, tags[n], row_block[n] * 32 + k)] = {maxima[(k + n) % 6], sum_after};
        stated_payload[record_key(REC_COL_LSE, tags[n], col_block[n] * 32 + k)] = {maxima[(k + n + 3) % 6], sum_after};
      end
    end
    wait_drained();
    expect_stated(128);
  endtask

  // resets of two, three and four cycles, each while a slice's passes read the banks and each
  // followed by a start packet in the first cycle after it, then a slice checked whole
  task automatic run_reset_in_slice();
    int tag;
    int row_block;
    int col_block;
    int logits_before;
    int blocks [2];
    longint due;
    arm_watchdog(2 * SLICE_CYCLES + 40000);
    start_up();
    for (int n = 0; n < 3; n++) begin
      stimulus.send_config(fp32_of(1.4426950408889634 / 0.15));

      // the three-cycle reset falls in a slice of buffer 1, behind a whole slice of buffer 0
      if (n == 1) begin
        blocks[0] = stimulus.pick(0, 7);
        blocks[1] = (blocks[0] + stimulus.pick(1, 7)) % 8;
        for (int k = 0; k < 2; k++) begin
          stimulus.fill_history(blocks[k] * 32, 32, 131);
          stimulus.send_history(blocks[k] * 32, 32);
        end
        for (int k = 0; k < 2; k++) begin
          stimulus.fill_operands(PROFILE_NORMAL);
          stimulus.send_operands();
          tag = stimulus.send_descriptor(blocks[k], stimulus.pick(0, 3), ROW_FIRST | ROW_LAST | COL_FIRST | COL_LAST);
        end
      end else begin
        tag = stimulus.load_slice(stimulus.pick(0, 7), stimulus.pick(0, 3), ROW_FIRST | ROW_LAST | COL_FIRST | COL_LAST, PROFILE_NORMAL);
      end
      wait_sent();

      // the first logit record shows the passes running, and the reset lands within the next row group
      due = cycle + SLICE_CYCLES + 2 * 32 * COL_GROUP_COUNT + 500;
      while (!logit_records.exists(tag) && cycle < due) begin
        @(negedge clk);
      end
      if (!logit_records.exists(tag)) begin
        fail($sformatf("slice %0d sent no logit record before its reset", tag));
        return;
      end
      wait_cycles(stimulus.pick(0, 32 * COL_GROUP_COUNT - 1));
      logits_before = logit_records[tag];
      $display("reset of %0d cycles in slice %0d, %0d cycles after its descriptor", n + 2, tag, cycle + 2 - descriptor_cycle[tag]);

      // a hold count of n + 1 keeps rst_n low at n + 2 edges
      begin_reset(n + 1, 0);
      start_up();
      wait_released();
      if (last_reset_cycles != n + 2) begin
        fail($sformatf("rst_n was low for %0d cycles, not %0d", last_reset_cycles, n + 2));
      end
      wait_cycles(4 * 32 * COL_GROUP_COUNT);
      if (logit_records[tag] != logits_before) begin
        fail($sformatf("slice %0d sent logit records after its reset", tag));
      end
    end

    // a whole slice after the resets, from written state
    stimulus.send_config(fp32_of(1.4426950408889634 / 0.4));
    row_block = stimulus.pick(0, 7);
    col_block = stimulus.pick(0, 3);
    stimulus.fill_history(row_block * 32, 32, 131);
    stimulus.send_history(row_block * 32, 32);
    stimulus.send_random_state(MEM_ROW_STATE, row_block * 32, -1, -1);
    stimulus.send_random_state(MEM_COL_PARTIAL, col_block * 32, -1, -1);
    stimulus.fill_operands(PROFILE_NORMAL);
    stimulus.send_operands();
    tag = stimulus.send_descriptor(row_block, col_block, ROW_LAST | COL_LAST);
    wait_drained();
    if (logit_records[tag] != 32 || row_records[tag] != 32 || column_records[tag] != 32) begin
      fail($sformatf("slice %0d after the resets sent %0d logit, %0d row and %0d column records", tag,
                     logit_records[tag], row_records[tag], column_records[tag]));
    end
  endtask

  task automatic finish_run();
    wait_drained();
    wait_cycles(300);
    if (record_fill > 0) begin
      fail($sformatf("record %s left incomplete", describe(record_word[0])));
    end
    foreach (model.problems[n]) begin
      fail($sformatf("bench stimulus: %s", model.problems[n]));
    end
    $display("%0d cycles, %0d load words, %0d slices, %0d compute records, %0d error records, %0d resets, %0d records cut by reset",
             cycle, words_accepted, model.slices_committed, compute_records, error_records, resets_done, records_cut);
    $display("model cases: %0d nan, %0d infinite and %0d zero logits, %0d overflowed and %0d flushed by the temperature, %0d saturated and %0d subnormal saved logits, %0d history rows left",
             model.nan_logits, model.infinite_logits, model.zero_logits, model.overflowed_products, model.flushed_products,
             model.saturated_logits, model.subnormal_logits, model.rows_left_in_history);
    $display("model cases: %0d blocks flushed at scaled exponent 0, %0d merges from an infinite sum", model.lowest_blocks, model.infinite_sums);
    $display("%0d row-group steps of passes checked at %0d cycles", slot_checks, 32 * COL_GROUP_COUNT);
    if (slot_checks == 0) begin
      fail("no row-group step was timed on an idle result link");
    end
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    last_progress = 0;
    watchdog_limit = 200000;
    gap_percent = 0;
    gap_longest = 1;
    gap_remaining = 0;
    driver_restart = 0;
    words_accepted = 0;
    load_stalls = 0;
    first_word_stalls = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    record_fill = 0;
    record_length = 0;
    stall_pending = 0;
    stall_first = 0;
    stall_data = 0;
    compute_records = 0;
    error_records = 0;
    records_cut = 0;
    ready_low_cycle = 0;
    reset_seen_cycle = 0;
    link_idle = 1;
    slot_checks = 0;
    reset_busy = 1;
    reset_hold = 8;
    reset_low_edges = 0;
    reset_high_edges = 0;
    ever_reset = 0;
    resets_done = 0;
    reset_load_target = -1;
    reset_cycle_target = -1;
    reset_record_armed = 0;
    reset_record_index = 0;
    reset_record_word = 0;
    reset_record_count = 0;
    reset_length = 8;
    resets_held = 0;
    last_reset_cycles = 0;
    stated_checks = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    ld_valid = 0;
    ld_first = 0;
    ld_data = 0;
    res_ready = 1;
    model = new();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("failure_limit=%d", failure_limit)) begin
      failure_limit = 10;
    end
    stimulus = new(seed);
    link_state = stimulus.state ^ 64'h94D049BB133111EB;
    ready_state = stimulus.state ^ 64'h2545F4914F6CDD1D;
    void'(advance(link_state));
    void'(advance(ready_state));
    $display("test %s seed %0d, %0d x %0d dot-product units, clock %.3f ns", test_name, seed, DOT_ROWS, DOT_COLS, period_ns);

    wait_released();
    case (test_name)
      "workload": run_workload();
      "reset": run_reset();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "special": run_special();
      "errors": run_errors();
      "state_nan": run_state_nan();
      "state_subnormal": run_state_subnormal();
      "reset_in_slice": run_reset_in_slice();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
