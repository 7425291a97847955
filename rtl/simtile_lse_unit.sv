module simtile_lse_unit
  import simtile_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       logit_valid,
  input  logic [DOT_UNITS-1:0][31:0] logit,
  input  logic                       tag_valid,
  input  pass_tag_t                  tag,
  input  logic                       mi_valid,
  input  logic [1:0]                 mi_mem,
  input  logic [7:0]                 mi_addr,
  input  logic [127:0]               mi_data,
  output logic                       rec_valid,
  output logic                       rec_first,
  output logic [63:0]                rec_data,
  output logic                       retire_valid,
  output logic                       retire_last,
  output logic                       retire_buffer
);

  localparam int ROWS = DOT_ROWS;
  localparam int COLS = DOT_COLS;
  localparam int LOGITS = DOT_UNITS;
  localparam int CHAINS = ROWS + COLS;
  localparam int ROW_INDEX = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COL_INDEX = $clog2(COLS);
  localparam int LOGIT_INDEX = $clog2(LOGITS);
  localparam int CHAIN_INDEX = $clog2(CHAINS);
  localparam int STEP_INDEX = $clog2((ROWS > COLS ? ROWS : COLS) + 1);
  localparam int PASS_INDEX = $clog2(PASSES_IN_FLIGHT);
  localparam int LATENCY = FP32_ADD_LATENCY;
  localparam int WAIT_INDEX = $clog2(LATENCY);

  localparam logic [31:0] MINUS_INFINITY = FP32_NEG_INF;
  localparam logic [63:0] FRESH_STATE = {FP32_NEG_INF, 32'd0};

  function automatic logic [31:0] canonical_maximum(logic [31:0] value);
    return (value[30:23] == 8'hFF && value[22:0] != 23'd0) ? FP32_NAN : value;
  endfunction
  localparam logic [4:0]  LAST_ROW_GROUP = 5'(ROW_GROUPS - 1);
  localparam logic [4:0]  LAST_COL_GROUP = 5'(COL_GROUPS - 1);
  localparam logic [ROW_INDEX-1:0] LAST_ROW = ROW_INDEX'(ROWS - 1);
  localparam logic [COL_INDEX-1:0] LAST_COL = COL_INDEX'(COLS - 1);
  localparam logic [LOGIT_INDEX-1:0] LAST_LOGIT = LOGIT_INDEX'(LOGITS - 1);

  // merge results of the multiplier and the adder share one write port, and forwarding looks
  // one stage ahead of the result
  if (FP32_MUL_LATENCY != FP32_ADD_LATENCY || FP32_ADD_LATENCY < 2) begin : g_latency_check
    $error("simtile_lse_unit needs equal adder and multiplier latencies of at least two");
  end

  // one step of a row or column merge in flight
  typedef struct packed {
    logic [CHAIN_INDEX-1:0] chain;
    logic                   set;
    logic                   first;
    logic                   last;
    logic                   empty;
    logic                   close;
  } step_t;

  typedef struct packed {
    logic       buffer;
    logic [4:0] rg;
    logic [4:0] cg;
    logic       last;
  } pass_t;

  // pass counts by stage
  logic [PASS_INDEX:0] issued_count;
  logic [PASS_INDEX:0] arrived_count;
  logic [PASS_INDEX:0] quantized_count;
  logic [PASS_INDEX:0] rows_merged_count;
  logic [PASS_INDEX:0] columns_merged_count;
  logic [PASS_INDEX:0] emitted_count;
  logic [PASS_INDEX:0] retired_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count <= '0;
    end else if (tag_valid) begin
      issued_count <= issued_count + 1'b1;
    end
  end

  // passes in flight, and the context of the slice on each buffer
  pass_t          [PASSES_IN_FLIGHT-1:0] pass_store;
  slice_context_t [1:0]                  slice_store;

  for (genvar entry = 0; entry < PASSES_IN_FLIGHT; entry++) begin : g_pass_entry
    logic  entry_clock;
    pass_t entry_pass;

    simtile_clock_gate u_pass_gate (
      .clk(clk),
      .enable(tag_valid && issued_count[PASS_INDEX-1:0] == PASS_INDEX'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_pass <= {tag.buffer, tag.rg, tag.cg, tag.last_pass};
    end

    assign pass_store[entry] = entry_pass;
  end

  // every pass of a slice carries the same context, and a buffer takes a new slice only after
  // the last pass of its previous one has retired
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_slice_entry
    logic           slice_clock;
    slice_context_t entry_slice;

    simtile_clock_gate u_slice_gate (
      .clk(clk),
      .enable(tag_valid && tag.buffer == 1'(buffer)),
      .scan_en(scan_en),
      .gated_clk(slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      entry_slice <= {tag.row_block, tag.col_block, tag.row_first, tag.row_last, tag.col_first, tag.col_last, tag.slice_tag, tag.temperature};
    end

    assign slice_store[buffer] = entry_slice;
  end

  // state registers of the two row groups and the two passes in merge
  logic [31:0]     row_max [2][ROWS];
  logic [31:0]     row_sum [2][ROWS];
  logic [1:0][7:0] row_base;
  logic [31:0]     column_max [2][COLS];
  logic [31:0]     column_sum [2][COLS];
  logic [1:0][6:0] column_base;

  // group start at issue: row state and scales are fetched ahead of the logits
  logic       group_start;
  logic       start_set;
  logic [7:0] start_base;

  assign group_start = tag_valid && tag.cg == 5'd0;
  assign start_set = tag.rg[0];
  assign start_base = {tag.row_block, 5'(tag.rg * 5'(ROWS))};

  always_ff @(posedge clk) begin
    if (group_start) begin
      row_base[start_set] <= start_base;
    end
  end

  logic                 row_initialize;
  logic                 row_load_active;
  logic                 row_load_fresh;
  logic                 row_load_set;
  logic [ROW_INDEX-1:0] row_load_row;
  logic                 row_load_step;
  logic                 row_read;

  assign row_initialize = mi_valid && mi_mem == MEM_ROW_STATE;
  assign row_load_step = row_load_active && (row_load_fresh || !row_initialize);
  assign row_read = row_load_step && !row_load_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_load_active <= 1'b0;
      row_load_row <= '0;
    end else if (group_start) begin
      row_load_active <= 1'b1;
      row_load_row <= '0;
    end else if (row_load_step) begin
      row_load_active <= row_load_row != LAST_ROW;
      row_load_row <= row_load_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      row_load_set <= start_set;
      row_load_fresh <= tag.row_first;
    end
  end

  // pass arrival
  /* verilator lint_off UNUSEDSIGNAL */
  pass_t                   arriving;
  slice_context_t          arriving_slice;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    pass_row_set;
  logic                    pass_column_set;
  logic                    pass_group_first;
  logic                    pass_group_end;
  logic                    pass_column_fresh;
  logic [LOGITS-1:1][31:0] held_logit;
  logic                    logit_clock;

  assign arriving = pass_store[arrived_count[PASS_INDEX-1:0]];
  assign arriving_slice = slice_store[arriving.buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_count <= '0;
    end else if (logit_valid) begin
      arrived_count <= arrived_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logit_valid) begin
      pass_row_set <= arriving.rg[0];
      pass_column_set <= arriving.cg[0];
      pass_group_first <= arriving.cg == 5'd0;
      pass_group_end <= arriving.cg == LAST_COL_GROUP;
      pass_column_fresh <= arriving_slice.col_first && arriving.rg == 5'd0;
      column_base[arriving.cg[0]] <= {arriving_slice.col_block, 5'(arriving.cg * 5'(COLS))};
    end
  end

  simtile_clock_gate u_logit_gate (
    .clk(clk),
    .enable(logit_valid),
    .scan_en(scan_en),
    .gated_clk(logit_clock)
  );

  always_ff @(posedge logit_clock) begin
    held_logit <= logit[LOGITS-1:1];
  end

  // column partials of the pass, one column a cycle after arrival
  logic                 column_initialize;
  logic                 column_load_active;
  logic [COL_INDEX-1:0] column_load_column;
  logic                 column_read;

  assign column_initialize = mi_valid && mi_mem == MEM_COL_PARTIAL;
  assign column_read = column_load_active & ~pass_column_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_load_active <= 1'b0;
      column_load_column <= '0;
    end else if (logit_valid) begin
      column_load_active <= 1'b1;
      column_load_column <= '0;
    end else if (column_load_active) begin
      column_load_active <= column_load_column != LAST_COL;
      column_load_column <= column_load_column + 1'b1;
    end
  end

  // the serializer feeds the multiplier by row, the first logit straight from the array
  logic                   serial_active;
  logic [LOGIT_INDEX-1:0] serial_index;
  logic [31:0]            serial_a;
  logic [31:0]            serial_b;
  logic                   temperature_op;
  logic [LOGIT_INDEX-1:0] temperature_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_active <= 1'b0;
      serial_index <= '0;
      temperature_op <= 1'b0;
    end else begin
      if (logit_valid) begin
        serial_active <= 1'b1;
        serial_index <= LOGIT_INDEX'(1);
      end else if (serial_active) begin
        serial_active <= serial_index != LAST_LOGIT;
        serial_index <= serial_index + 1'b1;
      end
      temperature_op <= logit_valid | serial_active;
    end
  end

  // logit 0 goes straight to the multiplier and is never held
  logic [LOGITS-1:0][31:0] serial_source;

  assign serial_source = {held_logit, 32'd0};

  // loaded every cycle, because the multiplier reads them only in the cycle after a load
  always_ff @(posedge clk) begin
    if (logit_valid) begin
      serial_a <= logit[0];
      temperature_index <= '0;
    end else begin
      serial_a <= serial_source[serial_index];
      temperature_index <= serial_index;
    end
  end

  always_ff @(posedge clk) begin
    if (logit_valid) begin
      serial_b <= arriving_slice.temperature;
    end
  end

  // shared multiplier: temperature products and the first step of every merge
  logic        power_valid;
  step_t       power_step;
  logic [31:0] power;
  logic        merge_multiply;
  logic        merge_add;
  logic [31:0] merge_sum;
  logic [31:0] product;

  assign merge_multiply = power_valid & power_step.first;
  assign merge_add = power_valid & ~power_step.first;

  simtile_fp32_mul u_multiply (
    .clk(clk),
    .a(temperature_op ? serial_a : merge_sum),
    .b(temperature_op ? serial_b : power),
    .product(product)
  );

  logic                   product_temperature [LATENCY];
  logic [LOGIT_INDEX-1:0] product_index [LATENCY];
  logic                   product_merge [LATENCY];
  step_t                  product_step [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        product_temperature[stage] <= 1'b0;
        product_merge[stage] <= 1'b0;
      end
    end else begin
      product_temperature[0] <= temperature_op;
      product_merge[0] <= merge_multiply;
      for (int stage = 1; stage < LATENCY; stage++) begin
        product_temperature[stage] <= product_temperature[stage - 1];
        product_merge[stage] <= product_merge[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    product_index[0] <= temperature_index;
    product_step[0] <= power_step;
    for (int stage = 1; stage < LATENCY; stage++) begin
      product_index[stage] <= product_index[stage - 1];
      product_step[stage] <= product_step[stage - 1];
    end
  end

  // scaled logit y
  logic                   y_valid;
  logic [LOGIT_INDEX-1:0] y_index;
  logic [ROW_INDEX-1:0]   y_row;
  logic [COL_INDEX-1:0]   y_column;
  logic [31:0]            y;

  assign y_valid = product_temperature[LATENCY - 1];
  assign y_index = product_index[LATENCY - 1];
  assign y_row = ROW_INDEX'(y_index >> COL_INDEX);
  assign y_column = COL_INDEX'(y_index);
  assign y = product;

  logic [LOGITS-1:0][31:0] held_y;

  for (genvar position = 0; position < LOGITS; position++) begin : g_held_y
    logic        y_clock;
    logic [31:0] position_y;

    simtile_clock_gate u_y_gate (
      .clk(clk),
      .enable(y_valid && y_index == LOGIT_INDEX'(position)),
      .scan_en(scan_en),
      .gated_clk(y_clock)
    );

    always_ff @(posedge y_clock) begin
      position_y <= y;
    end

    assign held_y[position] = position_y;
  end

  // running maximum of the row, the only one-cycle recurrence
  logic [31:0]           row_running;
  logic [31:0]           row_current;
  logic                  row_take;
  logic [31:0]           row_next;
  logic [ROWS-1:0][31:0] row_new_max;

  assign row_current = y_column == '0 ? row_max[pass_row_set][y_row] : row_running;

  simtile_lse_max_select u_row_select (
    .current(row_current),
    .candidate(y),
    .take(row_take)
  );

  assign row_next = row_take ? y : row_current;

  // the running value needs no hold, because the logits of a row arrive back to back
  always_ff @(posedge clk) begin
    row_running <= row_next;
    if (y_valid && y_column == LAST_COL) begin
      row_new_max[y_row] <= row_next;
    end
  end

  // running maximum of each column, one row a pass
  logic [COLS-1:0][31:0] column_running;
  logic [31:0]           column_current;
  logic                  column_take;
  logic [31:0]           column_next;

  assign column_current = y_row == '0 ? column_max[pass_column_set][y_column] : column_running[y_column];

  simtile_lse_max_select u_column_select (
    .current(column_current),
    .candidate(y),
    .take(column_take)
  );

  assign column_next = column_take ? y : column_current;

  always_ff @(posedge clk) begin
    if (y_valid) begin
      column_running[y_column] <= column_next;
    end
  end

  // e4m3 logits, shifted into the row buffers in column order
  logic [2*ROWS-1:0][7:0]    scale;
  logic [1:0]                history_pending;
  logic                      quantized_valid;
  logic [ROW_INDEX:0]        quantized_tag;
  logic [7:0]                quantized_code;
  logic [ROWS-1:0][255:0]    logit_row;

  simtile_logit_quantizer #(
    .TAG_WIDTH(ROW_INDEX + 1)
  ) u_quantizer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(y_valid),
    .in_tag({y_index == LAST_LOGIT, y_row}),
    .y(y),
    .scale(scale[ROWS * int'(pass_row_set) + int'(y_row)]),
    .out_valid(quantized_valid),
    .out_tag(quantized_tag),
    .code(quantized_code)
  );

  for (genvar row = 0; row < ROWS; row++) begin : g_logit_row
    logic         row_clock;
    logic [255:0] row_codes;

    simtile_clock_gate u_row_gate (
      .clk(clk),
      .enable(quantized_valid && quantized_tag[ROW_INDEX-1:0] == ROW_INDEX'(row)),
      .scan_en(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_codes <= {quantized_code, row_codes[255:8]};
    end

    assign logit_row[row] = row_codes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quantized_count <= '0;
    end else if (quantized_valid && quantized_tag[ROW_INDEX]) begin
      quantized_count <= quantized_count + 1'b1;
    end
  end

  // amax history and scales
  simtile_amax_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(group_start),
    .load_set(start_set),
    .load_base(start_base),
    .y_valid(y_valid),
    .y_exponent(y[30:23]),
    .y_row(y_row),
    .y_set(pass_row_set),
    .y_restart(pass_group_first && y_column == '0),
    .y_close(pass_group_end && y_index == LAST_LOGIT),
    .mi_valid(mi_valid && mi_mem == MEM_HISTORY),
    .mi_addr(mi_addr),
    .mi_data(mi_data),
    .scale(scale),
    .update_pending(history_pending)
  );

  // merge chains: rows 0..ROWS-1, then columns
  logic [CHAINS-1:0]                 chain_active;
  logic [CHAINS-1:0][STEP_INDEX-1:0] chain_step;
  logic [CHAINS-1:0][WAIT_INDEX-1:0] chain_wait;
  logic [CHAINS-1:0]                 chain_set;
  logic [CHAINS-1:0]                 chain_close;
  logic                              row_ready;
  logic                              column_ready;
  logic [CHAIN_INDEX-1:0]            row_chain;
  logic [CHAIN_INDEX-1:0]            column_chain;

  assign row_ready = y_valid && y_column == LAST_COL;
  assign column_ready = y_valid && y_row == LAST_ROW;
  assign row_chain = CHAIN_INDEX'(y_row);
  assign column_chain = CHAIN_INDEX'(ROWS) + CHAIN_INDEX'(y_column);

  // rows are picked first, since their records leave first, then columns in turn
  logic [CHAINS-1:0]      chain_ready;
  logic [COL_INDEX-1:0]   column_pointer;
  logic                   pick_valid;
  logic [CHAIN_INDEX-1:0] pick;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain_ready
    assign chain_ready[chain] = chain_active[chain] && chain_wait[chain] == '0;
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int offset = COLS - 1; offset >= 0; offset--) begin
      if (chain_ready[ROWS + (int'(column_pointer) + offset) % COLS]) begin
        pick_valid = 1'b1;
        pick = CHAIN_INDEX'(ROWS + (int'(column_pointer) + offset) % COLS);
      end
    end
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (chain_ready[row]) begin
        pick_valid = 1'b1;
        pick = CHAIN_INDEX'(row);
      end
    end
  end

  // operands of the picked step: m - m' first, then y - m' for each logit in arrival order
  logic                   pick_row;
  logic [ROW_INDEX-1:0]   pick_row_index;
  logic [COL_INDEX-1:0]   pick_column_index;
  logic [STEP_INDEX-1:0]  pick_step;
  logic                   pick_set;
  logic                   pick_first;
  logic                   pick_last;
  logic [LOGIT_INDEX-1:0] pick_position;
  logic [31:0]            pick_state_max;
  logic [31:0]            pick_new_max;
  logic [31:0]            operand_a;
  logic [31:0]            operand_b;

  always_comb begin
    pick_row = int'(pick) < ROWS;
    pick_row_index = ROW_INDEX'(pick);
    pick_column_index = COL_INDEX'(pick - CHAIN_INDEX'(ROWS));
    pick_step = chain_step[pick];
    pick_set = chain_set[pick];
    pick_first = pick_step == '0;
    if (pick_row) begin
      pick_last = pick_step == STEP_INDEX'(COLS);
      pick_position = LOGIT_INDEX'(int'(pick_row_index) * COLS + int'(pick_step) - 1);
      pick_state_max = row_max[pick_set][pick_row_index];
      pick_new_max = row_new_max[pick_row_index];
    end else begin
      pick_last = pick_step == STEP_INDEX'(ROWS);
      pick_position = LOGIT_INDEX'((int'(pick_step) - 1) * COLS + int'(pick_column_index));
      pick_state_max = column_max[pick_set][pick_column_index];
      pick_new_max = column_running[pick_column_index];
    end
    operand_a = pick_first ? pick_state_max : held_y[pick_position];
    operand_b = pick_first ? pick_new_max : pick_state_max;
  end

  // the wait is kept across passes, so a chain never issues sooner than its result returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_active <= '0;
      chain_wait <= '0;
      column_pointer <= '0;
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_wait[chain] != '0) begin
          chain_wait[chain] <= chain_wait[chain] - 1'b1;
        end
      end
      if (pick_valid) begin
        chain_step[pick] <= pick_step + 1'b1;
        chain_wait[pick] <= WAIT_INDEX'(LATENCY - 1);
        if (pick_last) begin
          chain_active[pick] <= 1'b0;
        end
        if (!pick_row) begin
          column_pointer <= pick_column_index + 1'b1;
        end
      end
      if (row_ready) begin
        chain_active[row_chain] <= 1'b1;
        chain_step[row_chain] <= '0;
        chain_set[row_chain] <= pass_row_set;
        chain_close[row_chain] <= pass_group_end;
      end
      if (column_ready) begin
        chain_active[column_chain] <= 1'b1;
        chain_step[column_chain] <= '0;
        chain_set[column_chain] <= pass_column_set;
        chain_close[column_chain] <= 1'b1;
      end
    end
  end

  // subtraction of the new maximum
  logic [31:0] subtract_a;
  logic [31:0] subtract_b;
  logic        subtract_valid;
  step_t       subtract_step;
  logic [31:0] difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subtract_valid <= 1'b0;
    end else begin
      subtract_valid <= pick_valid;
    end
  end

  // loaded every cycle, with the valid bits qualifying operands and steps downstream
  always_ff @(posedge clk) begin
    subtract_a <= operand_a;
    subtract_b <= {~operand_b[31], operand_b[30:0]};
    subtract_step.chain <= pick;
    subtract_step.set <= pick_set;
    subtract_step.first <= pick_first;
    subtract_step.last <= pick_last;
    subtract_step.empty <= operand_b == MINUS_INFINITY;
    subtract_step.close <= chain_close[pick];
  end

  simtile_fp32_add u_subtract (
    .clk(clk),
    .a(subtract_a),
    .b(subtract_b),
    .sum(difference)
  );

  logic  difference_valid [LATENCY];
  step_t difference_step [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        difference_valid[stage] <= 1'b0;
      end
    end else begin
      difference_valid[0] <= subtract_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        difference_valid[stage] <= difference_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    difference_step[0] <= subtract_step;
    for (int stage = 1; stage < LATENCY; stage++) begin
      difference_step[stage] <= difference_step[stage - 1];
    end
  end

  logic  early_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t early_step;
  /* verilator lint_on UNUSEDSIGNAL */

  simtile_exp2 #(
    .TAG_WIDTH($bits(step_t))
  ) u_exp2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(difference_valid[LATENCY - 1]),
    .in_tag(difference_step[LATENCY - 1]),
    .d(difference),
    .early_valid(early_valid),
    .early_tag(early_step),
    .out_valid(power_valid),
    .out_tag(power_step),
    .result(power)
  );

  // accumulation of the powers
  logic        result_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       result_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] result;
  logic        result_write;
  logic [31:0] sum;
  logic        sum_valid [LATENCY];
  step_t       sum_step [LATENCY];

  assign result_write = result_valid && !result_step.empty;

  // the sum of the next step's chain is read a cycle ahead, and a result leaving a unit in
  // either cycle is forwarded
  logic        early_row;
  logic [31:0] early_sum;
  logic [31:0] staged_sum;

  assign early_row = int'(early_step.chain) < ROWS;

  always_comb begin
    if (early_row) begin
      early_sum = row_sum[early_step.set][ROW_INDEX'(early_step.chain)];
    end else begin
      early_sum = column_sum[early_step.set][COL_INDEX'(early_step.chain - CHAIN_INDEX'(ROWS))];
    end
    if (result_write && result_step.chain == early_step.chain && result_step.set == early_step.set) begin
      early_sum = result;
    end
  end

  logic  coming_product;
  logic  coming_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t coming_product_step;
  step_t coming_sum_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  forward_ready;

  assign coming_product = product_merge[LATENCY - 2];
  assign coming_sum = sum_valid[LATENCY - 2];
  assign coming_product_step = product_step[LATENCY - 2];
  assign coming_sum_step = sum_step[LATENCY - 2];

  always_ff @(posedge clk) begin
    staged_sum <= early_sum;
    forward_ready <= early_valid && ((coming_product && !coming_product_step.empty && coming_product_step.chain == early_step.chain && coming_product_step.set == early_step.set)
                                     || (coming_sum && !coming_sum_step.empty && coming_sum_step.chain == early_step.chain && coming_sum_step.set == early_step.set));
  end

  assign merge_sum = forward_ready ? result : staged_sum;

  simtile_fp32_add u_accumulate (
    .clk(clk),
    .a(merge_sum),
    .b(power),
    .sum(sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        sum_valid[stage] <= 1'b0;
      end
    end else begin
      sum_valid[0] <= merge_add;
      for (int stage = 1; stage < LATENCY; stage++) begin
        sum_valid[stage] <= sum_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_step[0] <= power_step;
    for (int stage = 1; stage < LATENCY; stage++) begin
      sum_step[stage] <= sum_step[stage - 1];
    end
  end

  assign result_valid = product_merge[LATENCY - 1] | sum_valid[LATENCY - 1];
  assign result_step = product_merge[LATENCY - 1] ? product_step[LATENCY - 1] : sum_step[LATENCY - 1];
  assign result = product_merge[LATENCY - 1] ? product : sum;

  // merges completed, and state owed to the memories
  logic                 result_closing;
  logic                 result_row;
  logic [ROW_INDEX-1:0] result_row_index;
  logic [COL_INDEX-1:0] result_column_index;
  logic [ROW_INDEX:0]   rows_closed;
  logic [COL_INDEX:0]   columns_closed;

  assign result_closing = result_valid & result_step.last;
  assign result_row = int'(result_step.chain) < ROWS;
  assign result_row_index = ROW_INDEX'(result_step.chain);
  assign result_column_index = COL_INDEX'(result_step.chain - CHAIN_INDEX'(ROWS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_closed <= '0;
      columns_closed <= '0;
      rows_merged_count <= '0;
      columns_merged_count <= '0;
    end else if (result_closing) begin
      if (result_row && int'(rows_closed) == ROWS - 1) begin
        rows_closed <= '0;
        rows_merged_count <= rows_merged_count + 1'b1;
      end else if (result_row) begin
        rows_closed <= rows_closed + 1'b1;
      end else if (int'(columns_closed) == COLS - 1) begin
        columns_closed <= '0;
        columns_merged_count <= columns_merged_count + 1'b1;
      end else begin
        columns_closed <= columns_closed + 1'b1;
      end
    end
  end

  logic [2*ROWS-1:0]    row_write_pending;
  logic [2*COLS-1:0]    column_write_pending;
  logic                 row_writeback_grant;
  logic                 row_writeback_set;
  logic [ROW_INDEX-1:0] row_writeback_row;
  logic                 column_writeback_grant;
  logic                 column_writeback_set;
  logic [COL_INDEX-1:0] column_writeback_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pending <= '0;
      column_write_pending <= '0;
    end else begin
      if (row_writeback_grant) begin
        row_write_pending[ROWS * int'(row_writeback_set) + int'(row_writeback_row)] <= 1'b0;
      end
      if (column_writeback_grant) begin
        column_write_pending[COLS * int'(column_writeback_set) + int'(column_writeback_column)] <= 1'b0;
      end
      if (result_closing && result_row && result_step.close) begin
        row_write_pending[ROWS * int'(result_step.set) + int'(result_row_index)] <= 1'b1;
      end
      if (result_closing && !result_row) begin
        column_write_pending[COLS * int'(result_step.set) + int'(result_column_index)] <= 1'b1;
      end
    end
  end

  // row state port: initialization, group loads, group write-back
  logic        row_memory_enable;
  logic        row_memory_write;
  logic [7:0]  row_memory_address;
  logic [63:0] row_memory_wdata;
  logic [63:0] row_memory_rdata;

  always_comb begin
    row_writeback_set = 1'b0;
    row_writeback_row = '0;
    for (int set = 1; set >= 0; set--) begin
      for (int row = ROWS - 1; row >= 0; row--) begin
        if (row_write_pending[ROWS * set + row]) begin
          row_writeback_set = 1'(set);
          row_writeback_row = ROW_INDEX'(row);
        end
      end
    end
    row_writeback_grant = row_write_pending != '0 && !row_initialize && !row_read;
  end

  always_comb begin
    row_memory_enable = 1'b1;
    row_memory_write = 1'b0;
    row_memory_address = row_base[row_writeback_set] | 8'(row_writeback_row);
    row_memory_wdata = {row_max[row_writeback_set][row_writeback_row], row_sum[row_writeback_set][row_writeback_row]};
    if (row_initialize) begin
      row_memory_write = 1'b1;
      row_memory_address = mi_addr;
      row_memory_wdata = mi_data[63:0];
    end else if (row_read) begin
      row_memory_address = row_base[row_load_set] | 8'(row_load_row);
    end else if (row_writeback_grant) begin
      row_memory_write = 1'b1;
    end else begin
      row_memory_enable = 1'b0;
    end
  end

  simtile_sram_256x64 u_row_state (
    .clk(clk),
    .ce(row_memory_enable),
    .we(row_memory_write),
    .addr(row_memory_address),
    .wdata(row_memory_wdata),
    .rdata(row_memory_rdata)
  );

  logic                 row_response;
  logic                 row_response_fresh;
  logic                 row_response_set;
  logic [ROW_INDEX-1:0] row_response_row;
  logic [63:0]          row_load_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_response <= 1'b0;
    end else begin
      row_response <= row_load_step;
    end
  end

  always_ff @(posedge clk) begin
    row_response_fresh <= row_load_fresh;
    row_response_set <= row_load_set;
    row_response_row <= row_load_row;
  end

  // a host-written nan maximum loads as the canonical nan, which it stays; the sum loads as written
  assign row_load_word = row_response_fresh ? FRESH_STATE
                       : {canonical_maximum(row_memory_rdata[63:32]), row_memory_rdata[31:0]};

  // column partial port: initialization, pass loads, write-back
  logic        column_memory_enable;
  logic        column_memory_write;
  logic [6:0]  column_memory_address;
  logic [63:0] column_memory_wdata;
  logic [63:0] column_memory_rdata;

  always_comb begin
    column_writeback_set = 1'b0;
    column_writeback_column = '0;
    for (int set = 1; set >= 0; set--) begin
      for (int column = COLS - 1; column >= 0; column--) begin
        if (column_write_pending[COLS * set + column]) begin
          column_writeback_set = 1'(set);
          column_writeback_column = COL_INDEX'(column);
        end
      end
    end
    column_writeback_grant = column_write_pending != '0 && !column_initialize && !column_read;
  end

  always_comb begin
    column_memory_enable = 1'b1;
    column_memory_write = 1'b0;
    column_memory_address = column_base[column_writeback_set] | 7'(column_writeback_column);
    column_memory_wdata = {column_max[column_writeback_set][column_writeback_column], column_sum[column_writeback_set][column_writeback_column]};
    if (column_initialize) begin
      column_memory_write = 1'b1;
      column_memory_address = mi_addr[6:0];
      column_memory_wdata = mi_data[63:0];
    end else if (column_read) begin
      column_memory_address = column_base[pass_column_set] | 7'(column_load_column);
    end else if (column_writeback_grant) begin
      column_memory_write = 1'b1;
    end else begin
      column_memory_enable = 1'b0;
    end
  end

  simtile_sram_128x64 u_column_partial (
    .clk(clk),
    .ce(column_memory_enable),
    .we(column_memory_write),
    .addr(column_memory_address),
    .wdata(column_memory_wdata),
    .rdata(column_memory_rdata)
  );

  logic                 column_response;
  logic                 column_response_fresh;
  logic [COL_INDEX-1:0] column_response_column;
  logic [63:0]          column_load_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_response <= 1'b0;
    end else begin
      column_response <= column_load_active;
    end
  end

  always_ff @(posedge clk) begin
    column_response_fresh <= pass_column_fresh;
    column_response_column <= column_load_column;
  end

  assign column_load_word = column_response_fresh ? FRESH_STATE
                          : {canonical_maximum(column_memory_rdata[63:32]), column_memory_rdata[31:0]};

  // state register writes: loads, the new maximum at the first step, and merge results
  logic pick_row_first;
  logic pick_column_first;

  assign pick_row_first = pick_valid && pick_first && pick_row;
  assign pick_column_first = pick_valid && pick_first && !pick_row;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (row_response && row_response_set == 1'(set) && row_response_row == ROW_INDEX'(row)) begin
          row_max[set][row] <= row_load_word[63:32];
          row_sum[set][row] <= row_load_word[31:0];
        end else begin
          if (pick_row_first && pick_set == 1'(set) && pick_row_index == ROW_INDEX'(row)) begin
            row_max[set][row] <= row_new_max[row];
          end
          if (result_write && result_row && result_step.set == 1'(set) && result_row_index == ROW_INDEX'(row)) begin
            row_sum[set][row] <= result;
          end
        end
      end
      for (int column = 0; column < COLS; column++) begin
        if (column_response && pass_column_set == 1'(set) && column_response_column == COL_INDEX'(column)) begin
          column_max[set][column] <= column_load_word[63:32];
          column_sum[set][column] <= column_load_word[31:0];
        end else begin
          if (pick_column_first && pick_set == 1'(set) && pick_column_index == COL_INDEX'(column)) begin
            column_max[set][column] <= column_running[column];
          end
          if (result_write && !result_row && result_step.set == 1'(set) && result_column_index == COL_INDEX'(column)) begin
            column_sum[set][column] <= result;
          end
        end
      end
    end
  end

  // records and retire
  /* verilator lint_off UNUSEDSIGNAL */
  pass_t                      emitting;
  slice_context_t             emitting_slice;
  pass_t                      retiring;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       retiring_settled;
  logic                       logit_sent;
  logic                       logit_owed;
  logic [2*ROWS-1:0][63:0]    row_state;
  logic [2*COLS-1:0][63:0]    column_state;

  assign emitting = pass_store[emitted_count[PASS_INDEX-1:0]];
  assign emitting_slice = slice_store[emitting.buffer];
  assign retiring = pass_store[retired_count[PASS_INDEX-1:0]];

  // a pass retires once its records have left and its state is back in the memories
  always_comb begin
    retiring_settled = emitted_count != retired_count && rows_merged_count != retired_count && columns_merged_count != retired_count;
    if (row_write_pending[ROWS * int'(retiring.rg[0]) +: ROWS] != '0 || column_write_pending[COLS * int'(retiring.cg[0]) +: COLS] != '0 || history_pending[retiring.rg[0]]) begin
      retiring_settled = 1'b0;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_state_words
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign row_state[ROWS * set + row] = {row_max[set][row], row_sum[set][row]};
    end
    for (genvar column = 0; column < COLS; column++) begin : g_column
      assign column_state[COLS * set + column] = {column_max[set][column], column_sum[set][column]};
    end
  end

  // a pass without records is emitted on arrival, ahead of its merges, and the emitting pass
  // is done with a stage only when the stage's count leads the emitted count
  logic [PASS_INDEX:0] quantized_lead;
  logic [PASS_INDEX:0] rows_merged_lead;
  logic [PASS_INDEX:0] columns_merged_lead;

  assign quantized_lead = quantized_count - emitted_count;
  assign rows_merged_lead = rows_merged_count - emitted_count;
  assign columns_merged_lead = columns_merged_count - emitted_count;

  simtile_lse_records u_records (
    .clk(clk),
    .rst_n(rst_n),
    .pass_arrived(arrived_count != emitted_count),
    .pass_quantized(quantized_lead != '0 && !quantized_lead[PASS_INDEX]),
    .pass_rows_merged(rows_merged_lead != '0 && !rows_merged_lead[PASS_INDEX]),
    .pass_columns_merged(columns_merged_lead != '0 && !columns_merged_lead[PASS_INDEX]),
    .pass_sends_logit(emitting.cg == LAST_COL_GROUP),
    .pass_sends_row(emitting.cg == LAST_COL_GROUP && emitting_slice.row_last),
    .pass_sends_column(emitting.rg == LAST_ROW_GROUP && emitting_slice.col_last),
    .pass_row_set(emitting.rg[0]),
    .pass_column_set(emitting.cg[0]),
    .pass_slice_tag(emitting_slice.slice_tag),
    .retiring_settled(retiring_settled),
    .retiring_last(retiring.last),
    .retiring_buffer(retiring.buffer),
    .logit_row(logit_row),
    .scale(scale),
    .row_base(row_base),
    .row_state(row_state),
    .column_base(column_base),
    .column_state(column_state),
    .logit_sent(logit_sent),
    .emitted_count(emitted_count),
    .retired_count(retired_count),
    .rec_valid(rec_valid),
    .rec_first(rec_first),
    .rec_data(rec_data),
    .retire_valid(retire_valid),
    .retire_last(retire_last),
    .retire_buffer(retire_buffer)
  );

  // a group-end pass owes its logit records until they have left the row buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logit_owed <= 1'b0;
    end else if (quantized_valid && quantized_tag[ROW_INDEX] && pass_group_end) begin
      logit_owed <= 1'b1;
    end else if (logit_sent) begin
      logit_owed <= 1'b0;
    end
  end

  // properties
  assert property (@(posedge clk) disable iff (!rst_n) !$past(rst_n) || !$past(y_valid && y_column != LAST_COL) || (y_valid && y_row == $past(y_row) && y_column == $past(y_column) + 1'b1))
    else $error("running maximum missed a back-to-back logit of its row");
  assert property (@(posedge clk) disable iff (!rst_n) 32'($countones({row_initialize, row_read, row_writeback_grant})) <= 1)
    else $error("two accesses meet on the row state port");
  assert property (@(posedge clk) disable iff (!rst_n) 32'($countones({column_initialize, column_read, column_writeback_grant})) <= 1)
    else $error("two accesses meet on the column partial port");
  assert property (@(posedge clk) disable iff (!rst_n) !mi_valid || (issued_count == retired_count && !row_load_active && row_write_pending == '0 && column_write_pending == '0))
    else $error("state initialization during compute");
  assert property (@(posedge clk) disable iff (!rst_n) !(temperature_op && merge_multiply))
    else $error("temperature product and merge product meet on the multiplier");
  assert property (@(posedge clk) disable iff (!rst_n) !(row_ready && chain_active[row_chain]) && !(column_ready && chain_active[column_chain]))
    else $error("a merge starts before the previous pass has issued its steps");
  assert property (@(posedge clk) disable iff (!rst_n) !(y_valid && y_column == '0) || (!(row_load_active && row_load_set == pass_row_set) && !(row_response && row_response_set == pass_row_set)))
    else $error("logits of a group arrive before its row state");
  assert property (@(posedge clk) disable iff (!rst_n) !(row_response && pick_row_first && pick_set == row_response_set) && !(row_response && result_write && result_row && result_step.set == row_response_set))
    else $error("row state load meets a merge write of the same group");
  assert property (@(posedge clk) disable iff (!rst_n) !quantized_valid || !logit_owed)
    else $error("row buffer overwritten before its logit records left");
  assert property (@(posedge clk) disable iff (!rst_n) !tag_valid || (PASS_INDEX + 1)'(issued_count - retired_count) < (PASS_INDEX + 1)'(PASSES_IN_FLIGHT))
    else $error("more passes in flight than the pass store holds");
  assert property (@(posedge clk) disable iff (!rst_n) !logit_valid || (issued_count != arrived_count && (PASS_INDEX + 1)'(arrived_count - retired_count) <= 1))
    else $error("pass arrives while its column set is still owed");

endmodule
