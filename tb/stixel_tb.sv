// Top-level testbench of the stixel engine
`timescale 1ns/1ps

module stixel_tb;
  import stx_pkg::*;

  // Case tables
  localparam int MAX_CASES = 64;
  localparam int CASE_WORDS = 512;
  localparam int HEADER_WORDS = 32;
  localparam int PIXEL_SAMPLES = 512;
  localparam logic [63:0] CASE_MARK = 64'h5354_4341;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_ERRORS = 8;

  // Case numbers, in the order the generator writes them
  localparam int CASE_CITY = 0;
  localparam int CASE_HIGHWAY = 1;
  localparam int CASE_JUMPS = 2;
  localparam int CASE_EXTREMES = 3;
  localparam int CASE_SPARSE = 4;
  localparam int CASE_TIES = 5;
  localparam int CASE_BLANK = 6;
  localparam int CASE_RESET_FIRST = 7;
  localparam int CASE_RESET_REGS = 8;
  localparam int CASE_RESET_AFTER = 9;
  localparam int CASE_RESET_TRACE = 10;
  localparam int CASE_RESET_LAST = 11;
  localparam int CASE_FRAMING_DROP = 12;
  localparam int CASE_FRAMING_REPEAT = 13;
  localparam int CASE_FRAMING_LAST = 14;
  localparam int CASE_FRAMING_USER = 15;
  localparam int CASE_CUT = 16;
  localparam int CASE_NUMBER = 17;
  localparam int CASE_CONFIG_FIRST = 18;
  localparam int CASE_CONFIG_TRACE = 19;
  localparam int CASE_CONFIG_BEFORE = 20;
  localparam int CASE_PROBE = 21;
  localparam int CASE_COUNT = 22;

  logic [63:0] scene_table [MAX_CASES * CASE_WORDS];
  logic [31:0] expected_table [MAX_CASES * COLUMNS];
  logic [63:0] pixel_samples [PIXEL_SAMPLES];

  // Run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 64'd2_000_000;

  // Clocks
  real period_ns = 1.122;
  logic clk = 1'b0;
  logic reg_phase = 1'b0;
  logic reg_enable = 1'b0;
  logic master_clk;
  int cycle = 0;
  int reg_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.122;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reg_phase <= ~reg_phase;
  end

  // The register clock rises at the core edge that ends a cycle with reg_phase high, as the
  // clock unit's gate makes it.
  always_latch if (!clk) reg_enable = reg_phase;
  assign master_clk = clk & reg_enable;

  always @(posedge master_clk) reg_cycle <= reg_cycle + 1;

  // Resets, low in cycles [start, end)
  int core_reset_start = 0;
  int core_reset_end = 16;
  int reg_reset_start = 0;
  int reg_reset_end = 8;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_n_last = 1'b1;
  logic rst_n_before = 1'b1;
  logic reg_rst_n_last = 1'b1;

  always @(posedge clk) begin
    rst_n <= !(cycle + 1 >= core_reset_start && cycle + 1 < core_reset_end);
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
  end

  always @(posedge master_clk) begin
    reg_rst_n <= !(reg_cycle + 1 >= reg_reset_start && reg_cycle + 1 < reg_reset_end);
    reg_rst_n_last <= reg_rst_n;
  end

  // Design
  logic [255:0] disp_tdata = '0;
  logic disp_tvalid = 1'b0;
  logic disp_tready;
  logic disp_tlast = 1'b0;
  logic [7:0] disp_tuser = '0;
  logic [31:0] foot_data = '0;
  logic foot_valid = 1'b0;
  logic foot_ready;
  logic [31:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic res_tlast;
  logic [7:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [7:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  stixel dut (
    .clk, .reg_phase, .rst_n, .reg_rst_n,
    .disp_tdata, .disp_tvalid, .disp_tready, .disp_tlast, .disp_tuser,
    .foot_data, .foot_valid, .foot_ready,
    .res_tdata, .res_tvalid, .res_tready, .res_tlast,
    .axil_awaddr, .axil_awvalid, .axil_awready, .axil_wdata, .axil_wstrb, .axil_wvalid, .axil_wready,
    .axil_bresp, .axil_bvalid, .axil_bready, .axil_araddr, .axil_arvalid, .axil_arready,
    .axil_rdata, .axil_rresp, .axil_rvalid, .axil_rready,
    .scan_en, .scan_in, .scan_out
  );

  // Verdict
  task automatic finish_bench();
    $display("%0d frames checked, %0d result words taken, %0d register reads and %0d writes, RESYNC_COUNT %0d",
             frames_completed, result_accepts, r_count, b_count, shadow_resync_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      errors++;
      $display("ERROR cycle %0d: watchdog time-out in test %s (%0d frames checked, %0d words of the next, %0d beats and %0d foot words taken)",
               cycle, test_name, frames_completed, result_index, beat_accepts, foot_accepts);
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end

  // Random numbers of the bench's own, so that runs repeat whatever the simulator seeds
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] test_random = 32'h1234_5678;

  function automatic int random_below(input int limit);
    test_random = xorshift(test_random);
    return int'(test_random % limit);
  endfunction

  // Pixel function, written identically in the case generator
  function automatic logic [31:0] lowbias32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [63:0] case_word(input int scene, input int index);
    return scene_table[scene * CASE_WORDS + index];
  endfunction

  function automatic logic [7:0] pixel_value(input int scene, input logic [63:0] entry, input int x, input int y);
    logic [31:0] hash;
    int invalid, noise, v, foot, disparity, top, base, value;
    invalid = int'(case_word(scene, 1));
    noise = int'(case_word(scene, 2));
    foot = int'(entry[39:32]);
    disparity = int'(entry[31:24]);
    top = int'(entry[23:16]);
    hash = lowbias32(case_word(scene, 0) ^ ((y << 11) | x));
    v = y >> 2;
    if (v < foot) base = disparity + ((foot - v) >> 2);
    else if (v <= top) base = int'(entry[15:8]);
    else base = int'(entry[7:0]);
    if (base > 255) base = 255;
    if (base == 0 || int'(hash[7:0]) < invalid) return 8'd0;
    value = base + int'(hash[15:8] & noise[7:0]) - (noise >> 1);
    if (value < 1) value = 1;
    if (value > 255) value = 255;
    return 8'(value);
  endfunction

  function automatic logic [255:0] make_beat(input int scene, input int column, input int beat);
    logic [255:0] data;
    logic [63:0] entry;
    entry = case_word(scene, HEADER_WORDS + column);
    for (int row = 0; row < 8; row++)
      for (int c = 0; c < 4; c++)
        data[8 * (4 * row + c) +: 8] = pixel_value(scene, entry, 4 * column + c, 8 * beat + row);
    return data;
  endfunction

  function automatic logic [31:0] make_foot(input int scene, input int column, input int number);
    logic [63:0] entry;
    entry = case_word(scene, HEADER_WORDS + column);
    return {7'(number), 9'(column), entry[31:24], entry[39:32]};
  endfunction

  // Frame records, one for every frame whose result words are checked
  int record_scene [MAX_RECORDS];
  int record_start [MAX_RECORDS];
  int record_column_cycle [MAX_RECORDS];
  int record_foot_cycle [MAX_RECORDS];
  int record_second_cycle [MAX_RECORDS];
  bit record_synced [MAX_RECORDS];
  bit sync_broken = 1'b1;
  int record_count = 0;
  int expected_records [$];
  int result_index = 0;
  int frames_completed = 0;
  int last_result_cycle = 0;
  bit result_ready_dropped = 1'b0;
  bit result_hold = 1'b0;
  bit hold_last_word = 1'b0;
  int result_release_cycle = 0;
  int column_cycles_max = 0;
  int frame_cycles_max = 0;
  int traceback_step_max = 0;

  function automatic int new_record(input int scene);
    int id;
    if (case_word(scene, 6) != CASE_MARK) fail($sformatf("case %0d is missing from tests/cases", scene));
    id = record_count % MAX_RECORDS;
    record_count++;
    record_scene[id] = scene;
    record_start[id] = -1;
    record_column_cycle[id] = -1;
    record_foot_cycle[id] = -1;
    record_second_cycle[id] = -1;
    record_synced[id] = !sync_broken;
    sync_broken = 1'b0;
    expected_records.push_back(id);
    return id;
  endfunction

  function automatic int latest_record();
    return (record_count - 1) % MAX_RECORDS;
  endfunction

  // Plans for the two input sources
  typedef struct packed {
    logic signed [31:0] record;
    logic signed [31:0] scene;
    logic signed [31:0] number;
    logic signed [31:0] columns;
    logic signed [31:0] last_beats;
    logic signed [31:0] repeats;
    logic signed [31:0] user_column;
    logic signed [31:0] user_beat;
    logic signed [31:0] user_value;
    logic signed [31:0] last_column;
    logic signed [31:0] last_beat;
    logic signed [31:0] last_value;
    logic gated;
  } beat_plan_t;

  typedef struct packed {
    logic signed [31:0] record;
    logic signed [31:0] scene;
    logic signed [31:0] number;
    logic signed [31:0] columns;
    logic signed [31:0] repeats;
    logic signed [31:0] drop_column;
    logic signed [31:0] repeat_column;
    logic gated;
  } foot_plan_t;

  function automatic beat_plan_t beat_frame(input int record, input int scene, input int number,
                                            input int columns = COLUMNS, input int last_beats = BEATS);
    beat_plan_t plan;
    plan.record = record;
    plan.scene = scene;
    plan.number = number;
    plan.columns = columns;
    plan.last_beats = last_beats;
    plan.repeats = 0;
    plan.user_column = -1;
    plan.user_beat = -1;
    plan.user_value = 0;
    plan.last_column = -1;
    plan.last_beat = -1;
    plan.last_value = 0;
    plan.gated = 1'b0;
    return plan;
  endfunction

  function automatic foot_plan_t foot_frame(input int record, input int scene, input int number,
                                            input int columns = COLUMNS);
    foot_plan_t plan;
    plan.record = record;
    plan.scene = scene;
    plan.number = number;
    plan.columns = columns;
    plan.repeats = 0;
    plan.drop_column = -1;
    plan.repeat_column = -1;
    plan.gated = 1'b0;
    return plan;
  endfunction

  beat_plan_t beat_plans [$];
  foot_plan_t foot_plans [$];

  // Source and sink controls
  int beat_gap = 0;
  int foot_gap = 0;
  int result_stall = 0;
  int beat_release_cycle = 0;
  int foot_release_cycle = 0;
  localparam int NEVER = 32'h7fff_ffff;
  bit beat_flush = 1'b0;
  bit foot_flush = 1'b0;
  logic [31:0] beat_random = 32'h0bad_5eed;
  logic [31:0] foot_random = 32'h5eed_0bad;
  logic [31:0] result_random = 32'h600d_f00d;
  logic [31:0] idle_beat_random = 32'h1d1e_beef;
  logic [31:0] idle_foot_random = 32'hbeef_1d1e;

  // Handshake logs
  int beat_accepts = 0;
  int foot_accepts = 0;
  int foot_last_cycle = 0;
  int foot_start_accepts = 0;
  int foot_start_cycle = 0;
  int result_accepts = 0;
  int foot_last_record = -1;
  int foot_last_column = -1;
  int column_done_record = -1;
  int column_done_column = -1;
  int column_done_cycle = 0;
  bit traceback_pending = 1'b0;

  // Disparity beat source
  beat_plan_t beat_plan;
  bit beat_active = 1'b0;
  int beat_column = 0;
  int beat_index = 0;
  int beat_number = 0;
  int beat_repeats = 0;

  function automatic int beats_of(input beat_plan_t plan, input int column);
    return column == plan.columns - 1 ? int'(plan.last_beats) : BEATS;
  endfunction

  always @(posedge clk) begin : beat_source
    bit taken, present;
    logic [7:0] user;
    logic last;
    int id;
    taken = disp_tvalid && disp_tready;
    if (taken) begin
      beat_accepts++;
      id = int'(beat_plan.record);
      // A frame that starts from resynchronization may take its first beat as a held start, with
      // or ahead of its foot word. Every other beat follows its foot word.
      if (beat_active && id >= 0 && (record_synced[id] || beat_column != 0 || beat_index != 0)
          && !(foot_last_record == id && foot_last_column == beat_column && foot_last_cycle < cycle))
        fail($sformatf("beat %0d of column %0d taken before its foot word (last foot word: frame %0d column %0d cycle %0d)",
                       beat_index, beat_column, foot_last_record, foot_last_column, foot_last_cycle));
      if (beat_active && beat_index == BEATS - 1) begin
        column_done_record = id;
        column_done_column = beat_column;
        column_done_cycle = cycle;
      end
      if (beat_active && id >= 0 && beat_index == 0) begin
        if (beat_column == 0) record_start[id] = cycle;
        else if (cycle - record_column_cycle[id] > column_cycles_max)
          column_cycles_max = cycle - record_column_cycle[id];
        record_column_cycle[id] = cycle;
      end
      if (beat_active && id >= 0 && beat_column == 0 && beat_index == 1) record_second_cycle[id] = cycle;
      beat_index++;
      if (beat_index == beats_of(beat_plan, beat_column)) begin
        beat_index = 0;
        beat_column++;
        if (beat_column == beat_plan.columns) begin
          beat_column = 0;
          if (beat_repeats > 0) begin
            beat_repeats--;
            beat_number = (beat_number + 1) % 128;
          end else beat_active = 1'b0;
        end
      end
    end
    if (beat_flush) begin
      beat_flush = 1'b0;
      beat_plans.delete();
      beat_active = 1'b0;
    end
    if (!beat_active && beat_plans.size() != 0) begin
      beat_plan = beat_plans.pop_front();
      beat_active = 1'b1;
      beat_column = 0;
      beat_index = 0;
      beat_number = int'(beat_plan.number);
      beat_repeats = int'(beat_plan.repeats);
    end
    present = 1'b0;
    if (disp_tvalid && !taken && beat_active) present = 1'b1;
    else if (beat_active && (!beat_plan.gated || cycle + 1 >= beat_release_cycle)) begin
      beat_random = xorshift(beat_random);
      if (beat_gap == 0 || int'(beat_random % 100) >= beat_gap) begin
        present = 1'b1;
        user = (beat_column == 0 && beat_index == 0) ? {7'(beat_number), 1'b1} : 8'h00;
        last = beat_index == BEATS - 1;
        if (beat_column == beat_plan.user_column && beat_index == beat_plan.user_beat)
          user = 8'(beat_plan.user_value);
        if (beat_column == beat_plan.last_column && beat_index == beat_plan.last_beat)
          last = beat_plan.last_value[0];
        disp_tdata <= make_beat(int'(beat_plan.scene), beat_column, beat_index);
        disp_tuser <= user;
        disp_tlast <= last;
      end
    end

    // Idle payload, which the design must ignore
    if (!present) begin
      idle_beat_random = xorshift(idle_beat_random);
      disp_tdata <= {4{idle_beat_random, ~idle_beat_random}};
      disp_tuser <= idle_beat_random[7:0];
      disp_tlast <= idle_beat_random[8];
    end
    disp_tvalid <= present;
  end

  // Foot word source
  foot_plan_t foot_plan;
  bit foot_active = 1'b0;
  int foot_column = 0;
  bit foot_repeated = 1'b0;
  int foot_number = 0;
  int foot_repeats = 0;

  function automatic int first_foot_column(input foot_plan_t plan);
    return plan.drop_column == 0 ? 1 : 0;
  endfunction

  always @(posedge clk) begin : foot_source
    bit taken, present;
    taken = foot_valid && foot_ready;
    if (taken) begin
      foot_accepts++;
      foot_last_cycle = cycle;
      if (foot_data[24:16] == 9'd0) begin
        foot_start_accepts++;
        foot_start_cycle = cycle;
      end
      if (foot_active && foot_plan.record >= 0) begin
        if (foot_column == 0) begin
          check_configuration(int'(foot_plan.scene));
          record_foot_cycle[int'(foot_plan.record)] = cycle;
        end else if (!(column_done_record == foot_plan.record && column_done_column == foot_column - 1 && column_done_cycle < cycle))
          fail($sformatf("foot word of column %0d taken before the last beat of column %0d", foot_column, foot_column - 1));
        if (foot_column == COLUMNS - 1) traceback_pending = 1'b1;
      end
      foot_last_record = foot_active ? int'(foot_plan.record) : -1;
      foot_last_column = foot_column;
      if (foot_column == foot_plan.repeat_column && !foot_repeated) foot_repeated = 1'b1;
      else begin
        foot_column++;
        if (foot_column == foot_plan.drop_column) foot_column++;
      end
      if (foot_column >= foot_plan.columns) begin
        foot_repeated = 1'b0;
        if (foot_repeats > 0) begin
          foot_repeats--;
          foot_number = (foot_number + 1) % 128;
          foot_column = first_foot_column(foot_plan);
        end else foot_active = 1'b0;
      end
    end
    if (foot_flush) begin
      foot_flush = 1'b0;
      foot_plans.delete();
      foot_active = 1'b0;
    end
    if (!foot_active && foot_plans.size() != 0) begin
      foot_plan = foot_plans.pop_front();
      foot_active = 1'b1;
      foot_column = first_foot_column(foot_plan);
      foot_repeated = 1'b0;
      foot_number = int'(foot_plan.number);
      foot_repeats = int'(foot_plan.repeats);
    end
    present = 1'b0;
    if (foot_valid && !taken && foot_active) present = 1'b1;
    else if (foot_active && (!foot_plan.gated || cycle + 1 >= foot_release_cycle)) begin
      foot_random = xorshift(foot_random);
      if (foot_gap == 0 || int'(foot_random % 100) >= foot_gap) begin
        present = 1'b1;
        foot_data <= make_foot(int'(foot_plan.scene), foot_column, foot_number);
      end
    end
    if (!present) begin
      idle_foot_random = xorshift(idle_foot_random);
      foot_data <= idle_foot_random;
    end
    foot_valid <= present;
  end

  // Result sink and scoreboard
  always @(posedge clk) begin : result_sink
    int id, column, step;
    logic [31:0] expected;
    if (res_tvalid && res_tready && rst_n) begin
      result_accepts++;
      if (expected_records.size() == 0)
        fail($sformatf("unexpected result word %h (tlast %b)", res_tdata, res_tlast));
      else begin
        id = expected_records[0];
        column = COLUMNS - 1 - result_index;
        expected = expected_table[record_scene[id] * COLUMNS + column];
        if (res_tdata !== expected || res_tlast !== (column == 0))
          fail($sformatf("case %0d word %0d (column %0d): got %h tlast %b, expected %h tlast %b",
                         record_scene[id], result_index, column, res_tdata, res_tlast, expected, column == 0));
        if (result_index > 0 && !result_ready_dropped) begin
          step = cycle - last_result_cycle;
          if (step > traceback_step_max) traceback_step_max = step;
        end
        last_result_cycle = cycle;
        result_ready_dropped = 1'b0;
        result_index++;
        if (result_index == COLUMNS) begin
          if (record_start[id] < 0) fail($sformatf("case %0d ended with no first beat seen", record_scene[id]));
          else if (cycle - record_start[id] > frame_cycles_max) frame_cycles_max = cycle - record_start[id];
          void'(expected_records.pop_front());
          result_index = 0;
          frames_completed++;
          traceback_pending = 1'b0;
          expect_frame_done();
        end
      end
    end
    if (!res_tready) result_ready_dropped = 1'b1;
    result_random = xorshift(result_random);
    res_tready <= !result_hold && (result_stall == 0 || int'(result_random % 100) >= result_stall)
                  && !(hold_last_word && result_index == COLUMNS - 1 && cycle + 1 < result_release_cycle);
  end

  // Output protocol on the core side
  logic [31:0] res_tdata_last = '0;
  logic res_tlast_last = 1'b0;
  logic res_tvalid_last = 1'b0;
  logic res_tready_last = 1'b0;
  bit core_checks = 1'b0;

  always @(posedge clk) begin : core_protocol
    if (traceback_pending && foot_ready) fail("foot_ready high between the column 479 foot word and the last result word");
    if (!rst_n || !rst_n_last) begin
      if (disp_tready) fail("disp_tready high in a reset cycle or the cycle after");
      if (foot_ready) fail("foot_ready high in a reset cycle or the cycle after");
    end
    if (!rst_n_last && !rst_n_before && res_tvalid) fail("res_tvalid high after rst_n has acted");
    if (core_checks) begin
      if (rst_n && rst_n_last && res_tvalid_last && !res_tready_last) begin
        if (!res_tvalid) fail("res_tvalid dropped before its transfer");
        else if (res_tdata !== res_tdata_last || res_tlast !== res_tlast_last)
          fail($sformatf("result word changed from %h to %h before its transfer", res_tdata_last, res_tdata));
      end
    end
    if (!rst_n_last && rst_n) core_checks = 1'b1;
    res_tdata_last <= res_tdata;
    res_tlast_last <= res_tlast;
    res_tvalid_last <= res_tvalid;
    res_tready_last <= res_tready;
  end

  // AXI4-Lite master on the register clock
  typedef struct packed {
    logic [31:0] not_before;
    logic [7:0] address;
  } address_item_t;

  typedef struct packed {
    logic [31:0] not_before;
    logic [31:0] data;
    logic [3:0] strobe;
  } data_item_t;

  address_item_t aw_items [$];
  address_item_t ar_items [$];
  data_item_t w_items [$];
  int aw_accepts = 0;
  int w_accepts = 0;
  int ar_accepts = 0;
  int b_count = 0;
  int r_count = 0;
  int aw_accept_cycle = 0;
  int w_accept_cycle = 0;
  int ar_accept_cycle = 0;
  int b_cycle = 0;
  int r_cycle = 0;
  logic [31:0] r_data = '0;
  bit bready_enable = 1'b1;
  bit rready_enable = 1'b1;
  bit axi_flush = 1'b0;
  bit reg_checks = 1'b0;
  logic bvalid_last = 1'b0;
  logic bready_last = 1'b0;
  logic [1:0] bresp_last = '0;
  logic rvalid_last = 1'b0;
  logic rready_last = 1'b0;
  logic [31:0] rdata_last = '0;
  logic [1:0] rresp_last = '0;

  always @(posedge master_clk) begin : axi_master
    address_item_t address_item;
    data_item_t data_item;
    bit aw_taken, w_taken, ar_taken, b_taken, r_taken;
    aw_taken = axil_awvalid && axil_awready;
    w_taken = axil_wvalid && axil_wready;
    ar_taken = axil_arvalid && axil_arready;
    b_taken = axil_bvalid && axil_bready;
    r_taken = axil_rvalid && axil_rready;

    // Ready and valid in reset
    if (!reg_rst_n) begin
      if (axil_awready || axil_wready || axil_arready) fail("AXI4-Lite ready high while reg_rst_n is low");
      if (!reg_rst_n_last && (axil_bvalid || axil_rvalid))
        fail("AXI4-Lite valid high after reg_rst_n has acted");
    end

    // Responses
    if (reg_rst_n && reg_checks) begin
      if (aw_taken) begin
        aw_accepts++;
        aw_accept_cycle = reg_cycle;
      end
      if (w_taken) begin
        w_accepts++;
        w_accept_cycle = reg_cycle;
      end
      if (ar_taken) begin
        ar_accepts++;
        ar_accept_cycle = reg_cycle;
      end
      if (axil_bvalid && (aw_accepts <= b_count || w_accepts <= b_count))
        fail("write response with no write outstanding");
      if (axil_rvalid && ar_accepts <= r_count) fail("read data with no read outstanding");
      if (b_taken) begin
        if (axil_bresp !== 2'b00) fail($sformatf("bresp %0d, expected OKAY", axil_bresp));
        b_count++;
        b_cycle = reg_cycle;
      end
      if (r_taken) begin
        if (axil_rresp !== 2'b00) fail($sformatf("rresp %0d, expected OKAY", axil_rresp));
        r_count++;
        r_cycle = reg_cycle;
        r_data = axil_rdata;
      end
      if (reg_rst_n_last && bvalid_last && !bready_last)
        if (!axil_bvalid || axil_bresp !== bresp_last) fail("write response dropped or changed before its transfer");
      if (reg_rst_n_last && rvalid_last && !rready_last)
        if (!axil_rvalid || axil_rdata !== rdata_last || axil_rresp !== rresp_last)
          fail($sformatf("read data dropped or changed from %h before its transfer", rdata_last));
    end
    if (!reg_rst_n_last && reg_rst_n) reg_checks = 1'b1;

    // Requests
    if (axi_flush) begin
      axi_flush = 1'b0;
      aw_items.delete();
      w_items.delete();
      ar_items.delete();
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      aw_accepts = b_count;
      w_accepts = b_count;
      ar_accepts = r_count;
    end else begin
      if (!axil_awvalid || aw_taken) begin
        if (aw_items.size() != 0 && reg_cycle + 1 >= aw_items[0].not_before) begin
          address_item = aw_items.pop_front();
          axil_awaddr <= address_item.address;
          axil_awvalid <= 1'b1;
        end else axil_awvalid <= 1'b0;
      end
      if (!axil_wvalid || w_taken) begin
        if (w_items.size() != 0 && reg_cycle + 1 >= w_items[0].not_before) begin
          data_item = w_items.pop_front();
          axil_wdata <= data_item.data;
          axil_wstrb <= data_item.strobe;
          axil_wvalid <= 1'b1;
        end else axil_wvalid <= 1'b0;
      end
      if (!axil_arvalid || ar_taken) begin
        if (ar_items.size() != 0 && reg_cycle + 1 >= ar_items[0].not_before) begin
          address_item = ar_items.pop_front();
          axil_araddr <= address_item.address;
          axil_arvalid <= 1'b1;
        end else axil_arvalid <= 1'b0;
      end
    end
    axil_bready <= bready_enable;
    axil_rready <= rready_enable;
    bvalid_last <= axil_bvalid;
    bready_last <= axil_bready;
    bresp_last <= axil_bresp;
    rvalid_last <= axil_rvalid;
    rready_last <= axil_rready;
    rdata_last <= axil_rdata;
    rresp_last <= axil_rresp;
  end

  // Register model
  localparam logic [31:0] TOL_MASK = 32'h0000_FFFF;
  localparam logic [31:0] DCOST_MASK = 32'h0000_000F;
  localparam logic [31:0] PEN_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] TOL_RESET = 32'h0000_0208;
  localparam logic [31:0] DCOST_RESET = 32'h0000_0002;
  localparam logic [31:0] PEN_RESET = 32'h0044_0040;

  logic [31:0] shadow_tol = TOL_RESET;
  logic [31:0] shadow_dcost = DCOST_RESET;
  logic [31:0] shadow_pen = PEN_RESET;
  bit shadow_frame_done = 1'b0;
  bit shadow_resync = 1'b0;
  int shadow_frame_count = 0;
  int shadow_resync_count = 0;

  function automatic void expect_frame_done();
    shadow_frame_done = 1'b1;
    shadow_frame_count = (shadow_frame_count + 1) % 65536;
  endfunction

  function automatic void expect_mismatches(input int count);
    if (count > 0) shadow_resync = 1'b1;
    shadow_resync_count = shadow_resync_count + count > 65535 ? 65535 : shadow_resync_count + count;
  endfunction

  function automatic void shadow_reset();
    shadow_tol = TOL_RESET;
    shadow_dcost = DCOST_RESET;
    shadow_pen = PEN_RESET;
    shadow_frame_done = 1'b0;
    shadow_resync = 1'b0;
    shadow_frame_count = 0;
    shadow_resync_count = 0;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void shadow_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = strobe_mask(strobe);
    case (address[7:2])
      6'd1: shadow_tol = ((shadow_tol & ~mask) | (data & mask)) & TOL_MASK;
      6'd2: shadow_dcost = ((shadow_dcost & ~mask) | (data & mask)) & DCOST_MASK;
      6'd3: shadow_pen = ((shadow_pen & ~mask) | (data & mask)) & PEN_MASK;
      6'd4: begin
        if (strobe[0] && data[0]) shadow_frame_done = 1'b0;
        if (strobe[0] && data[1]) shadow_resync = 1'b0;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] shadow_read(input logic [7:0] address, input bit busy);
    case (address[7:2])
      6'd0: return ID_VALUE;
      6'd1: return shadow_tol;
      6'd2: return shadow_dcost;
      6'd3: return shadow_pen;
      6'd4: return {29'd0, busy, shadow_resync, shadow_frame_done};
      6'd5: return 32'(shadow_resync_count);
      6'd6: return 32'(shadow_frame_count);
      6'd7: return 32'(BAND);
      default: return 32'd0;
    endcase
  endfunction

  function automatic void check_configuration(input int scene);
    if (shadow_tol != case_word(scene, 3) || shadow_dcost != case_word(scene, 4) || shadow_pen != case_word(scene, 5))
      fail($sformatf("bench sequence: registers %h %h %h at the start of case %0d, which expects %h %h %h",
                     shadow_tol, shadow_dcost, shadow_pen, scene, case_word(scene, 3)[31:0],
                     case_word(scene, 4)[31:0], case_word(scene, 5)[31:0]));
  endfunction

  // Waits
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge master_clk);
  endtask

  task automatic wait_responses(input int writes, input int reads, input string what);
    int waited;
    waited = 0;
    while ((b_count < writes || r_count < reads) && waited < 200) begin
      @(posedge master_clk);
      waited++;
    end
    if (b_count < writes || r_count < reads) fail($sformatf("no AXI4-Lite response to %s", what));
  endtask

  // Register accesses
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int target;
    target = b_count + 1;
    aw_items.push_back('{not_before: 32'(reg_cycle + 1), address: address});
    w_items.push_back('{not_before: 32'(reg_cycle + 1), data: data, strobe: strobe});
    wait_responses(target, r_count, $sformatf("a write of %h to %h", data, address));
    shadow_write(address, data, strobe);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int target;
    target = r_count + 1;
    ar_items.push_back('{not_before: 32'(reg_cycle + 1), address: address});
    wait_responses(b_count, target, $sformatf("a read of %h", address));
    data = r_data;
  endtask

  task automatic check_register(input logic [7:0] address, input bit busy = 1'b0);
    logic [31:0] data, expected;
    reg_read(address, data);
    expected = shadow_read(address, busy);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic check_all_registers(input bit busy = 1'b0);
    for (int address = 0; address < 32; address += 4) check_register(8'(address), busy);
  endtask

  task automatic configure(input int scene);
    if (shadow_tol != case_word(scene, 3)) reg_write(ADDR_TOL, case_word(scene, 3));
    if (shadow_dcost != case_word(scene, 4)) reg_write(ADDR_DCOST, case_word(scene, 4));
    if (shadow_pen != case_word(scene, 5)) reg_write(ADDR_PEN, case_word(scene, 5));
  endtask

  // Frames
  int next_number = 0;

  function automatic int take_number();
    int number;
    number = next_number;
    next_number = (next_number + 1) % 128;
    return number;
  endfunction

  // Gated plans wait for their release cycle before their first word
  task automatic send_frame(input int scene, input bit checked = 1'b1, input bit foot_gated = 1'b0,
                            input bit beat_gated = 1'b0);
    int id, number;
    foot_plan_t foot;
    beat_plan_t beat;
    id = checked ? new_record(scene) : -1;
    number = take_number();
    foot = foot_frame(id, scene, number);
    beat = beat_frame(id, scene, number);
    foot.gated = foot_gated;
    beat.gated = beat_gated;
    foot_plans.push_back(foot);
    beat_plans.push_back(beat);
  endtask

  task automatic wait_results(input int limit = 400_000);
    int start;
    start = cycle;
    while (expected_records.size() != 0 && cycle - start < limit) @(posedge clk);
    if (expected_records.size() != 0)
      fail($sformatf("missing result words: %0d frames outstanding, %0d words of the first received",
                     expected_records.size(), result_index));
  endtask

  task automatic wait_sources_empty(input int limit = 400_000);
    int start;
    start = cycle;
    while ((beat_active || foot_active || beat_plans.size() != 0 || foot_plans.size() != 0) && cycle - start < limit)
      @(posedge clk);
    if (beat_active || foot_active) fail("input sources stalled");
  endtask

  task automatic wait_beats(input int count);
    int start;
    start = cycle;
    while (beat_accepts < count && cycle - start < 400_000) @(posedge clk);
    if (beat_accepts < count) fail($sformatf("beats stalled at %0d of %0d", beat_accepts, count));
  endtask

  task automatic wait_feet(input int count);
    int start;
    start = cycle;
    while (foot_accepts < count && cycle - start < 400_000) @(posedge clk);
    if (foot_accepts < count) fail($sformatf("foot words stalled at %0d of %0d", foot_accepts, count));
  endtask

  // Cycles of a frame that starts from resynchronization with both starts offered in time. Its
  // column 0 foot word is taken in the cycle after the one that found the mismatch, the frame starts
  // in the fourth and its second beat is taken in the seventh. A found_cycle of -1 stands for the
  // cycle after the frame's own first beat, when that beat caused the mismatch.
  task automatic check_restart(input int id, input int found_cycle, input string what);
    int start, found;
    start = cycle;
    while (record_second_cycle[id] < 0 && cycle - start < 400_000) @(posedge clk);
    if (record_second_cycle[id] < 0) begin
      fail($sformatf("%s: second beat not taken", what));
      return;
    end
    found = found_cycle < 0 ? record_start[id] + 1 : found_cycle;
    if (record_foot_cycle[id] != found + 1)
      fail($sformatf("%s: column 0 foot word taken in cycle %0d, expected %0d", what, record_foot_cycle[id], found + 1));
    if (record_second_cycle[id] != found + 7)
      fail($sformatf("%s: second beat taken in cycle %0d, expected %0d", what, record_second_cycle[id], found + 7));
  endtask

  // Settle after an event, then compare status and counters
  task automatic check_counters(input bit busy = 1'b0);
    core_cycles(64);
    check_register(ADDR_STATUS, busy);
    check_register(ADDR_RESYNC_COUNT);
    check_register(ADDR_FRAME_COUNT);
  endtask

  task automatic clear_status(input bit busy = 1'b0);
    reg_write(ADDR_STATUS, 32'h0000_0003);
    check_register(ADDR_STATUS, busy);
  endtask

  // Core reset of the given length (at least 3) from the next cycle. The sources and the scoreboard
  // are emptied, and the task returns in the second reset cycle, so that the caller can still
  // schedule words for the first cycle after it.
  task automatic core_reset(input int length);
    core_reset_start = cycle + 1;
    core_reset_end = cycle + 1 + length;
    sync_broken = 1'b1;
    @(posedge clk);
    beat_flush = 1'b1;
    foot_flush = 1'b1;
    expected_records.delete();
    result_index = 0;
    traceback_pending = 1'b0;
    @(posedge clk);
  endtask

  // Register reset of the given length from the next register cycle
  task automatic reg_reset(input int length);
    reg_reset_start = reg_cycle + 1;
    reg_reset_end = reg_cycle + 1 + length;
    @(posedge master_clk);
    axi_flush = 1'b1;
    shadow_reset();
    while (reg_cycle < reg_reset_end) @(posedge master_clk);
  endtask

  // Pixel agreement with the generator
  task automatic check_pixels();
    int scene, x, y, mismatches;
    logic [7:0] value;
    mismatches = 0;
    for (int i = 0; i < PIXEL_SAMPLES; i++) begin
      scene = int'(pixel_samples[i][63:48]);
      x = int'(pixel_samples[i][47:32]);
      y = int'(pixel_samples[i][31:16]);
      if (scene >= MAX_CASES || x >= 1920 || y >= 1024) begin
        fail($sformatf("pixel sample %0d is malformed", i));
        return;
      end
      value = pixel_value(scene, case_word(scene, HEADER_WORDS + x / 4), x, y);
      if (value !== pixel_samples[i][7:0]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("pixel of case %0d at x %0d y %0d is %0d, the generator has %0d",
                         scene, x, y, value, pixel_samples[i][7:0]));
      end
    end
  endtask

  // Figures of the full-rate run
  task automatic report_figures();
    $display("FIGURE column_cycles %0d", column_cycles_max);
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    $display("FIGURE traceback_step_cycles %0d", traceback_step_max);
    if (column_cycles_max == 0 || frame_cycles_max == 0 || traceback_step_max == 0)
      fail("figures not measured");
    if (column_cycles_max > 160) fail($sformatf("column_cycles %0d over 160", column_cycles_max));
    if (frame_cycles_max > 80_000) fail($sformatf("frame_cycles %0d over 80,000", frame_cycles_max));
    if (traceback_step_max > 4) fail($sformatf("traceback_step_cycles %0d over 4", traceback_step_max));
  endtask

  // Register access with given delays, reporting the edges where each channel was taken
  task automatic access_pair(input logic [7:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
                             input int write_delay, input logic [7:0] read_address, input int read_delay,
                             output logic [31:0] read_data, output int write_edge, output int read_edge);
    int base, writes, reads;
    base = reg_cycle + 1;
    writes = b_count + 1;
    reads = r_count + 1;
    aw_items.push_back('{not_before: 32'(base + write_delay), address: write_address});
    w_items.push_back('{not_before: 32'(base + write_delay), data: data, strobe: strobe});
    ar_items.push_back('{not_before: 32'(base + read_delay), address: read_address});
    wait_responses(writes, reads, "a read and a write together");
    read_data = r_data;
    write_edge = aw_accept_cycle > w_accept_cycle ? aw_accept_cycle : w_accept_cycle;
    read_edge = ar_accept_cycle;
    shadow_write(write_address, data, strobe);
  endtask

  // A write presented in a given register cycle, with the cycles each channel took
  task automatic timed_write(input logic [7:0] address, input logic [31:0] data, input int not_before,
                             output int aw_latency, output int w_latency, output int b_latency);
    int target;
    target = b_count + 1;
    aw_items.push_back('{not_before: 32'(not_before), address: address});
    w_items.push_back('{not_before: 32'(not_before), data: data, strobe: 4'hF});
    wait_responses(target, r_count, "a timed write");
    aw_latency = aw_accept_cycle - not_before;
    w_latency = w_accept_cycle - not_before;
    b_latency = b_cycle - not_before;
    shadow_write(address, data, 4'hF);
  endtask

  // Gap profiles, changed every few thousand cycles
  bit gaps_on = 1'b0;

  task automatic modulate_gaps();
    int beat_profiles [4] = '{0, 5, 30, 70};
    int foot_profiles [4] = '{0, 20, 60, 95};
    int result_profiles [4] = '{0, 20, 60, 97};
    while (gaps_on) begin
      beat_gap = beat_profiles[random_below(4)];
      foot_gap = foot_profiles[random_below(4)];
      result_stall = result_profiles[random_below(4)];
      core_cycles(200 + random_below(3000));
    end
    beat_gap = 0;
    foot_gap = 0;
    result_stall = 0;
  endtask

  // Frames cut short or broken, and probes that show whether a frame was taken
  task automatic send_plans(input foot_plan_t foot, input beat_plan_t beat);
    sync_broken = 1'b1;
    foot_plans.push_back(foot);
    beat_plans.push_back(beat);
  endtask

  // Two columns and then the next start, which the reader counts as one mismatch only if it
  // took the probe as a frame
  task automatic send_probe(input int number);
    send_plans(foot_frame(-1, CASE_PROBE, number, 2), beat_frame(-1, CASE_PROBE, number, 2));
  endtask

  function automatic foot_plan_t repeated(input foot_plan_t plan, input int count);
    plan.repeats = count - 1;
    return plan;
  endfunction

  function automatic beat_plan_t repeated_beats(input beat_plan_t plan, input int count);
    plan.repeats = count - 1;
    return plan;
  endfunction

  task automatic send_lone_foot(input int number);
    sync_broken = 1'b1;
    foot_plans.push_back(foot_frame(-1, CASE_PROBE, number, 1));
  endtask

  task automatic send_lone_start(input int number, input bit gated = 1'b0);
    beat_plan_t beat;
    beat = beat_frame(-1, CASE_PROBE, number, 1, 1);
    beat.gated = gated;
    sync_broken = 1'b1;
    beat_plans.push_back(beat);
  endtask

  task automatic wait_inputs_done();
    wait_sources_empty();
    core_cycles(400);
  endtask

  // Workload
  task automatic test_workload();
    watchdog_cycles = 220_000;
    check_all_registers();
    configure(CASE_CITY);
    send_frame(CASE_CITY);
    send_frame(CASE_HIGHWAY);
    wait_beats(200 * BEATS);
    check_register(ADDR_STATUS, 1'b1);
    check_register(ADDR_FRAME_COUNT);
    while (frames_completed < 1 && cycle < watchdog_cycles) @(posedge clk);
    wait_beats(beat_accepts + 100 * BEATS);
    check_register(ADDR_STATUS, 1'b1);
    check_register(ADDR_FRAME_COUNT);
    while (!(frames_completed == 1 && result_index >= 100)) @(posedge clk);
    check_register(ADDR_STATUS, 1'b1);
    wait_results();
    check_counters();
    report_figures();
  endtask

  // Random gaps on all three streams
  task automatic test_gaps();
    int first, second, starts;
    watchdog_cycles = 700_000;
    first = seed % 2 == 1 ? CASE_JUMPS : CASE_SPARSE;
    second = seed % 2 == 1 ? CASE_EXTREMES : CASE_TIES;
    gaps_on = 1'b1;
    fork
      modulate_gaps();
    join_none
    configure(first);
    starts = foot_start_accepts;
    send_frame(first);
    send_frame(second);
    while (foot_start_accepts == starts) @(posedge clk);
    core_cycles(100);
    configure(second);
    while (expected_records.size() != 0 && cycle < watchdog_cycles - 1000) begin
      core_cycles(500 + random_below(4000));
      check_register(ADDR_ID);
      check_register(ADDR_BAND);
      check_register(8'(4 * (1 + random_below(3))));
    end
    wait_results();
    gaps_on = 1'b0;
    check_counters();
    core_cycles(4000);
  endtask

  // Core and register resets
  task automatic test_resets();
    int aw_reference, w_reference, b_reference, aw_latency, w_latency, b_latency, start, number;
    logic [31:0] data;
    foot_plan_t foot;
    beat_plan_t beat;
    watchdog_cycles = 450_000;

    // Normal write timing, for comparison after the register reset
    timed_write(ADDR_DCOST, 32'h0000_0005, reg_cycle + 2, aw_reference, w_reference, b_reference);

    // rst_n in mid-column while a beat is being taken
    configure(CASE_RESET_FIRST);
    send_frame(CASE_PROBE, 1'b0);
    wait_beats(60 * BEATS + 17);
    while (!(disp_tvalid && disp_tready)) @(posedge clk);
    core_reset(5);
    foot_release_cycle = core_reset_end;
    beat_release_cycle = core_reset_end;
    send_frame(CASE_RESET_FIRST, 1'b1, 1'b1, 1'b1);
    check_restart(latest_record(), core_reset_end, "frame after rst_n in mid-column");
    check_all_registers(1'b1);

    // reg_rst_n in mid-frame, first with AW and W on the bus
    wait_beats(beat_accepts + 100 * BEATS);
    aw_items.push_back('{not_before: 32'(reg_cycle + 2), address: ADDR_TOL});
    w_items.push_back('{not_before: 32'(reg_cycle + 2), data: 32'h0000_7777, strobe: 4'hF});
    reg_reset_start = reg_cycle + 2;
    reg_reset_end = reg_cycle + 6;
    reg_cycles(2);
    axi_flush = 1'b1;
    shadow_reset();
    while (reg_cycle < reg_reset_end + 2) @(posedge master_clk);
    check_all_registers(1'b1);

    // Then with AW taken and W not yet offered
    aw_items.push_back('{not_before: 32'(reg_cycle + 1), address: ADDR_PEN});
    w_items.push_back('{not_before: 32'(reg_cycle + 12), data: 32'h0012_3456, strobe: 4'hF});
    reg_cycles(4);
    if (aw_accepts <= b_count) fail("AW not taken on its own");
    reg_reset(3);
    reg_cycles(16);
    check_register(ADDR_PEN, 1'b1);

    // Then with a write response waiting
    bready_enable = 1'b0;
    aw_items.push_back('{not_before: 32'(reg_cycle + 1), address: ADDR_DCOST});
    w_items.push_back('{not_before: 32'(reg_cycle + 1), data: 32'h0000_0009, strobe: 4'hF});
    reg_cycles(8);
    if (!axil_bvalid) fail("no write response to hold");
    reg_reset(3);
    bready_enable = 1'b1;
    reg_cycles(8);
    check_register(ADDR_DCOST, 1'b1);

    // Then with read data waiting, and a write in the first register cycle after the reset
    rready_enable = 1'b0;
    ar_items.push_back('{not_before: 32'(reg_cycle + 1), address: ADDR_ID});
    reg_cycles(8);
    if (!axil_rvalid) fail("no read data to hold");
    reg_reset_start = reg_cycle + 1;
    reg_reset_end = reg_cycle + 4;
    @(posedge master_clk);
    axi_flush = 1'b1;
    shadow_reset();
    @(posedge master_clk);
    rready_enable = 1'b1;
    timed_write(ADDR_TOL, 32'h0000_1310, reg_reset_end, aw_latency, w_latency, b_latency);
    if (aw_latency != aw_reference || w_latency != w_reference || b_latency != b_reference)
      fail($sformatf("write in the first cycle after reg_rst_n took AW %0d W %0d B %0d cycles, normally %0d %0d %0d",
                     aw_latency, w_latency, b_latency, aw_reference, w_reference, b_reference));
    check_all_registers(1'b1);
    wait_results();
    check_counters();
    check_register(ADDR_TOL);

    // rst_n after the column 0 foot word and before the first beat
    beat_release_cycle = NEVER;
    start = foot_start_accepts;
    number = take_number();
    foot = foot_frame(-1, CASE_RESET_REGS, number);
    beat = beat_frame(-1, CASE_RESET_REGS, number);
    beat.gated = 1'b1;
    send_plans(foot, beat);
    while (foot_start_accepts == start) @(posedge clk);
    core_reset(4);

    // The sources carry on with that frame, so its first beat meets the next frame's foot word
    foot.drop_column = 0;
    beat.gated = 1'b0;
    send_plans(foot, beat);
    configure(CASE_RESET_AFTER);
    check_all_registers();
    send_frame(CASE_RESET_AFTER);
    wait_results();
    check_counters();

    // rst_n in the trace-back while a result word is offered and taken
    send_frame(CASE_RESET_TRACE);
    while (!(expected_records.size() != 0 && result_index >= 100)) @(posedge clk);
    result_hold = 1'b1;
    while (!res_tvalid) @(posedge clk);
    core_cycles(2);
    result_hold = 1'b0;
    core_reset(4);
    foot_release_cycle = core_reset_end;
    beat_release_cycle = core_reset_end;
    send_frame(CASE_RESET_LAST, 1'b1, 1'b1, 1'b1);
    check_restart(latest_record(), core_reset_end, "frame after rst_n in the trace-back");
    check_register(ADDR_STATUS, 1'b1);
    check_register(ADDR_FRAME_COUNT);
    wait_results();
    check_counters();
    check_all_registers();
  endtask

  // Framing errors, each followed by a good frame
  task automatic framing_error(input foot_plan_t foot, input beat_plan_t beat, input int follower);
    send_plans(foot, beat);
    configure(follower);
    send_frame(follower);
    expect_mismatches(1);
    wait_results();
    check_counters();
  endtask

  task automatic test_framing();
    foot_plan_t foot;
    beat_plan_t beat;
    int number;
    watchdog_cycles = 420_000;

    // Foot word of column 3 dropped
    number = take_number();
    foot = foot_frame(-1, CASE_PROBE, number, 6);
    foot.drop_column = 3;
    framing_error(foot, beat_frame(-1, CASE_PROBE, number, 6), CASE_FRAMING_DROP);

    // Foot word of column 2 sent twice
    number = take_number();
    foot = foot_frame(-1, CASE_PROBE, number, 5);
    foot.repeat_column = 2;
    framing_error(foot, beat_frame(-1, CASE_PROBE, number, 5), CASE_FRAMING_REPEAT);

    // disp_tlast on beat 40 of column 1
    number = take_number();
    beat = beat_frame(-1, CASE_PROBE, number, 3);
    beat.last_column = 1;
    beat.last_beat = 40;
    beat.last_value = 1;
    framing_error(foot_frame(-1, CASE_PROBE, number, 3), beat, CASE_FRAMING_LAST);

    // A start of frame on beat 5 of column 2, with the frame's own number
    number = take_number();
    beat = beat_frame(-1, CASE_PROBE, number, 3);
    beat.user_column = 2;
    beat.user_beat = 5;
    beat.user_value = 2 * number + 1;
    framing_error(foot_frame(-1, CASE_PROBE, number, 3), beat, CASE_FRAMING_USER);
    check_register(ADDR_RESYNC_COUNT);

    // In sync and idle: no start of frame on beat 0 of column 0, then a frame with no disp_tlast
    // on beat 127 of column 1, then a probe that a lone foot word cuts
    number = take_number();
    beat = beat_frame(-1, CASE_PROBE, number, 2);
    beat.user_column = 0;
    beat.user_beat = 0;
    beat.user_value = 0;
    send_plans(foot_frame(-1, CASE_PROBE, number, 2), beat);
    number = take_number();
    beat = beat_frame(-1, CASE_PROBE, number, 3);
    beat.last_column = 1;
    beat.last_beat = 127;
    beat.last_value = 0;
    send_plans(foot_frame(-1, CASE_PROBE, number, 3), beat);
    send_probe(take_number());
    send_lone_foot(take_number());
    expect_mismatches(3);
    wait_inputs_done();
    check_counters();
    core_reset(4);
    check_counters();
  endtask

  // Frames cut short, frame numbers that disagree, and resynchronization after a reset
  task automatic held_starts(input bit foot_stale, input int distance, input int stale_columns = 1);
    int number;
    core_reset(4);
    number = take_number();
    next_number = (number + distance) % 128;
    sync_broken = 1'b1;
    if (foot_stale) foot_plans.push_back(foot_frame(-1, CASE_PROBE, number, stale_columns));
    else beat_plans.push_back(beat_frame(-1, CASE_PROBE, number, stale_columns, stale_columns == 1 ? 1 : BEATS));
    send_probe(take_number());
    send_lone_foot(take_number());
    expect_mismatches(1);
    wait_inputs_done();
    check_counters();
  endtask

  task automatic test_resync();
    int number, older;
    beat_plan_t beat;
    watchdog_cycles = 430_000;

    // Cut in column 40 and followed at once by a new frame
    number = take_number();
    send_plans(foot_frame(-1, CASE_PROBE, number, 41), beat_frame(-1, CASE_PROBE, number, 41, 70));
    configure(CASE_CUT);
    send_frame(CASE_CUT);
    expect_mismatches(1);
    check_restart(latest_record(), -1, "frame that cut column 40");
    wait_results();
    check_counters();

    // In sync and idle: a column 0 foot word whose number differs from the first beat's
    number = take_number();
    send_lone_foot(number);
    configure(CASE_NUMBER);
    send_frame(CASE_NUMBER);
    expect_mismatches(1);
    wait_results();
    check_counters();

    // In sync: a first beat whose number is older than the column 0 foot word's
    configure(CASE_PROBE);
    older = take_number();
    number = take_number();
    send_lone_foot(number);
    send_lone_start(older);
    send_frame(CASE_PROBE);
    expect_mismatches(1);
    while (!(frames_completed == 2 && result_index >= 50)) @(posedge clk);
    check_register(ADDR_STATUS, 1'b1);
    wait_results();
    check_counters();

    // In sync again: the number mismatch with the first beat offered well after the foot words
    number = take_number();
    send_lone_foot(number);
    number = take_number();
    beat = beat_frame(-1, CASE_PROBE, number, 2);
    beat.gated = 1'b1;
    beat_release_cycle = cycle + 60;
    send_plans(foot_frame(-1, CASE_PROBE, number, 2), beat);
    send_lone_foot(take_number());
    expect_mismatches(2);
    wait_inputs_done();
    check_counters();

    // A kept foot start older than the next beat start, then a kept beat start older than the next
    // foot start
    number = take_number();
    send_plans(foot_frame(-1, CASE_PROBE, number, 3), beat_frame(-1, CASE_PROBE, number, 3));
    send_lone_foot(take_number());
    send_probe(take_number());
    send_lone_foot(take_number());
    expect_mismatches(2);
    wait_inputs_done();
    check_counters();
    core_reset(4);
    number = take_number();
    send_plans(foot_frame(-1, CASE_PROBE, number, 4), beat_frame(-1, CASE_PROBE, number, 4, 40));
    send_lone_start(take_number());
    send_probe(take_number());
    send_lone_foot(take_number());
    expect_mismatches(2);
    wait_inputs_done();
    check_counters();

    // Cut after column 2, followed by a probe that a lone foot word cuts in turn
    number = take_number();
    send_plans(foot_frame(-1, CASE_PROBE, number, 3), beat_frame(-1, CASE_PROBE, number, 3));
    send_probe(take_number());
    send_lone_foot(take_number());
    expect_mismatches(2);
    wait_inputs_done();
    check_counters();

    // After a reset, held starts that differ: the foot side older by 5, 63 and 1, the beat side
    // older by 5, 64 and 1, the last two behind several stale words
    held_starts(1'b1, 5);
    held_starts(1'b0, 5);
    held_starts(1'b1, 63);
    held_starts(1'b0, 64);
    held_starts(1'b1, 1, 3);
    held_starts(1'b0, 1, 2);
    core_reset(4);
    check_counters();
  endtask

  // Configuration written between frames, in mid-frame and during a trace-back
  task automatic test_config();
    int start;
    watchdog_cycles = 300_000;
    configure(CASE_CONFIG_FIRST);
    send_frame(CASE_CONFIG_FIRST);

    // Mid-frame, byte by byte
    wait_beats(120 * BEATS);
    note("configuration written in mid-frame");
    reg_write(ADDR_PEN, 32'h0000_0031, 4'b0001);
    reg_write(ADDR_PEN, 32'h0000_2600, 4'b0010);
    reg_write(ADDR_PEN, 32'h00B0_0000, 4'b0100);
    reg_write(ADDR_TOL, 32'h0000_0500, 4'b0010);
    reg_write(ADDR_DCOST, 32'h0000_000C, 4'b0001);

    // During the trace-back, for the frame that waits behind it
    start = foot_start_accepts;
    beat_release_cycle = NEVER;
    send_frame(CASE_CONFIG_TRACE, 1'b1, 1'b0, 1'b1);
    while (!(frames_completed == 0 && result_index >= 40)) @(posedge clk);
    note("configuration written during the trace-back");
    configure(CASE_CONFIG_TRACE);
    if (frames_completed != 0) fail("bench sequence: trace-back ended before the configuration was written");

    // Right after the frame took its copy
    while (foot_start_accepts < start + 1) @(posedge clk);
    note("configuration written right after a column 0 foot word");
    reg_write(ADDR_TOL, 32'h0000_0000);
    reg_write(ADDR_DCOST, 32'h0000_000F);
    reg_write(ADDR_PEN, 32'h0000_00FF);

    // The frame's first beat waits for these writes, so a copy taken later than its foot word sees them
    beat_release_cycle = cycle + 1;

    // Just before the column 0 foot word of the next frame
    foot_release_cycle = NEVER;
    send_frame(CASE_CONFIG_BEFORE, 1'b1, 1'b1);
    while (frames_completed < 2) @(posedge clk);
    core_cycles(20);
    note("configuration written before a column 0 foot word");
    configure(CASE_CONFIG_BEFORE);
    foot_release_cycle = cycle + 1;
    wait_results();
    check_counters();
    if (foot_start_cycle > foot_release_cycle + 4) fail("column 0 foot word not taken while the core was idle");
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] data, expected, old_value;
    logic [7:0] address;
    logic [3:0] strobe;
    int write_edge, read_edge, same_edge_seen, read_offset, number, old_seen, new_seen;
    int read_new_from, last_old, first_new, frame_offset, first_response;
    logic [31:0] count_before;
    watchdog_cycles = 3_000_000;

    // Reset values, unused addresses and ignored address bits
    check_all_registers();
    for (int i = 8; i < 64; i += 5) check_register(8'(4 * i));
    check_register(8'h01);
    check_register(8'h06);
    check_register(8'h0F);
    check_register(8'h13);
    check_register(8'hFF);

    // Field widths and byte strobes
    for (int i = 0; i < 24; i++) begin
      address = 8'(4 * (1 + i % 3));
      strobe = 4'(random_below(16));
      data = {16'(random_below(65536)), 16'(random_below(65536))};
      reg_write(address | 8'(i % 4), data, strobe);
      check_register(address);
    end
    reg_write(ADDR_TOL, 32'hFFFF_FFFF);
    reg_write(ADDR_DCOST, 32'hFFFF_FFFF);
    reg_write(ADDR_PEN, 32'hFFFF_FFFF);
    check_all_registers();

    // Writes to read-only and unused addresses change nothing
    for (int i = 0; i < 16; i++) begin
      address = i < 4 ? 8'(i == 0 ? 0 : 16 + 4 * i) : 8'(32 + 4 * random_below(56));
      if (i >= 4 && address[4:2] == 3'd4) address = address + 8'd4;
      reg_write(address, 32'h0000_0000);
      check_all_registers();
    end
    reg_write(8'h44, 32'h0000_0000);
    reg_write(8'h84, 32'h0000_0000);
    reg_write(8'hC8, 32'h0000_0000);
    reg_write(8'h2C, 32'h0000_0000);
    check_all_registers();

    // AW before W, and W before AW
    aw_items.push_back('{not_before: 32'(reg_cycle + 1), address: ADDR_TOL});
    w_items.push_back('{not_before: 32'(reg_cycle + 10), data: 32'h0000_1234, strobe: 4'hF});
    reg_cycles(8);
    if (aw_accepts <= b_count) fail("AW not taken before W was offered");
    if (axil_bvalid) fail("write response before W");
    wait_responses(b_count + 1, r_count, "AW before W");
    shadow_write(ADDR_TOL, 32'h0000_1234, 4'hF);
    check_register(ADDR_TOL);
    aw_items.push_back('{not_before: 32'(reg_cycle + 10), address: ADDR_PEN});
    w_items.push_back('{not_before: 32'(reg_cycle + 1), data: 32'h0043_2100, strobe: 4'hF});
    reg_cycles(8);
    if (w_accepts <= b_count) fail("W not taken before AW was offered");
    if (axil_bvalid) fail("write response before AW");
    wait_responses(b_count + 1, r_count, "W before AW");
    shadow_write(ADDR_PEN, 32'h0043_2100, 4'hF);
    check_register(ADDR_PEN);

    // A new write waits for the unread response, a new read for the unread data
    bready_enable = 1'b0;
    aw_items.push_back('{not_before: 32'(reg_cycle + 1), address: ADDR_DCOST});
    w_items.push_back('{not_before: 32'(reg_cycle + 1), data: 32'h0000_0003, strobe: 4'hF});
    aw_items.push_back('{not_before: 32'(reg_cycle + 2), address: ADDR_DCOST});
    w_items.push_back('{not_before: 32'(reg_cycle + 2), data: 32'h0000_000A, strobe: 4'hF});
    reg_cycles(12);
    if (aw_accepts != 1 + b_count || w_accepts != 1 + b_count) fail("second write taken while a response was unread");
    bready_enable = 1'b1;
    wait_responses(b_count + 1, r_count, "a held write response");
    first_response = b_cycle;
    wait_responses(b_count + 1, r_count, "a write behind a held response");
    if (aw_accept_cycle < first_response || w_accept_cycle < first_response)
      fail("second write taken before the first response");
    shadow_write(ADDR_DCOST, 32'h0000_000A, 4'hF);
    check_register(ADDR_DCOST);
    rready_enable = 1'b0;
    ar_items.push_back('{not_before: 32'(reg_cycle + 1), address: ADDR_ID});
    ar_items.push_back('{not_before: 32'(reg_cycle + 2), address: ADDR_DCOST});
    reg_cycles(12);
    if (ar_accepts != 1 + r_count) fail("second read taken while read data was unread");
    if (axil_rdata !== ID_VALUE) fail($sformatf("held read data %h, expected the ID", axil_rdata));
    rready_enable = 1'b1;
    wait_responses(b_count, r_count + 1, "held read data");
    first_response = r_cycle;
    if (r_data !== ID_VALUE) fail($sformatf("held read returned %h, expected the ID", r_data));
    wait_responses(b_count, r_count + 1, "a read behind held data");
    if (ar_accept_cycle < first_response) fail("second read taken before the first read data");
    if (r_data !== shadow_dcost) fail($sformatf("second read returned %h, expected %h", r_data, shadow_dcost));

    // A read and a write of one register at one edge, and how soon a read sees a write
    same_edge_seen = 0;
    read_new_from = 99;
    for (int i = 0; i < 8; i++) begin
      old_value = shadow_tol;
      read_offset = i % 4;
      data = 32'h0000_2000 + 32'(i * 257);
      access_pair(ADDR_TOL, data, 4'hF, 0, ADDR_TOL, read_offset, expected, write_edge, read_edge);
      if (read_edge <= write_edge) begin
        if (read_edge == write_edge) same_edge_seen++;
        if (expected !== old_value) fail($sformatf("read at the write's edge returned %h, expected the old %h", expected, old_value));
      end else if (expected === data) begin
        if (read_edge - write_edge < read_new_from) read_new_from = read_edge - write_edge;
      end else if (expected !== old_value) fail($sformatf("read after a write returned %h", expected));
      else if (read_edge - write_edge >= read_new_from) fail("a later read returned the old value");
    end
    if (same_edge_seen == 0) fail("no read and write of one register were taken at one edge");
    if (read_new_from > 3) fail("no read returned a written value within three cycles");
    check_register(ADDR_TOL);

    // A frame of invalid pixels
    configure(CASE_BLANK);
    send_frame(CASE_BLANK);
    wait_beats(300 * BEATS);
    check_register(ADDR_STATUS, 1'b1);
    wait_results();
    check_counters();
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_register(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0001, 4'h0);
    check_register(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0005);
    check_register(ADDR_STATUS);

    // Mismatches in quick succession: each start of frame on the second beat of a frame
    number = take_number();
    send_lone_start(number);
    send_lone_foot(number);
    wait_inputs_done();
    check_counters(1'b1);
    for (int i = 0; i < 6; i++) begin
      number = take_number();
      send_lone_start(number);
      send_lone_foot(number);
    end
    expect_mismatches(6);
    wait_inputs_done();
    check_counters(1'b1);

    // Software clear against a mismatch, swept over the edge of the event. The count read at the
    // clear's edge tells whether the mismatch came before it.
    old_seen = 0;
    new_seen = 0;
    for (int offset = -12; offset < 12; offset++) begin
      count_before = 32'(shadow_resync_count);
      number = take_number();
      beat_release_cycle = cycle + 16;
      send_lone_start(number, 1'b1);
      send_lone_foot(number);
      while (cycle < beat_release_cycle + offset) @(posedge clk);
      access_pair(ADDR_STATUS, 32'h0000_0002, 4'h1, 0, ADDR_RESYNC_COUNT, read_new_from - 1, data, write_edge, read_edge);
      if (read_edge - write_edge != read_new_from - 1) begin
        fail($sformatf("STATUS clear taken at %0d and count read at %0d, not %0d apart", write_edge, read_edge,
                       read_new_from - 1));
        continue;
      end
      expect_mismatches(1);
      if (offset % 4 == 0) note($sformatf("clear %0d cycles after the mismatching beat, RESYNC_COUNT read %0d with it", offset, data));
      if (data == count_before) begin
        old_seen++;
        shadow_resync = 1'b1;
      end else if (data == count_before + 1) begin
        new_seen++;
        shadow_resync = 1'b0;
      end else fail($sformatf("RESYNC_COUNT read %0d, expected %0d or %0d", data, count_before, count_before + 1));
      wait_inputs_done();
      check_counters(1'b1);
      clear_status(1'b1);
    end
    if (old_seen == 0 || new_seen == 0)
      fail($sformatf("clear against mismatch sweep saw %0d early and %0d late clears", old_seen, new_seen));

    // RESYNC_COUNT saturates
    number = take_number();
    send_plans(repeated(foot_frame(-1, CASE_PROBE, number, 1), 65_540),
               repeated_beats(beat_frame(-1, CASE_PROBE, number, 1, 1), 65_540));
    next_number = (number + 65_540) % 128;
    expect_mismatches(65_540);
    wait_sources_empty(2_000_000);
    check_counters(1'b1);
    core_reset(4);

    // Software clear against a finished frame. The last result word is held and then released at
    // a known cycle, and the clear moves one register cycle a frame until it lands after the event.
    hold_last_word = 1'b1;
    old_seen = 0;
    new_seen = 0;
    last_old = -99;
    first_new = -99;
    frame_offset = -2;
    for (int trial = 0; trial < 10 && (old_seen == 0 || new_seen == 0); trial++) begin
      count_before = 32'(shadow_frame_count);
      result_release_cycle = NEVER;
      send_frame(CASE_BLANK);
      while (!(result_index == COLUMNS - 1 && res_tvalid)) @(posedge clk);
      result_release_cycle = cycle + 12;
      while (cycle < result_release_cycle + frame_offset) @(posedge clk);
      access_pair(ADDR_STATUS, 32'h0000_0001, 4'h1, 0, ADDR_FRAME_COUNT, read_new_from - 1, data, write_edge, read_edge);
      wait_results();
      note($sformatf("clear %0d cycles after the last result word, FRAME_COUNT read %0d with it", frame_offset, data));
      if (read_edge - write_edge != read_new_from - 1)
        fail($sformatf("STATUS clear taken at %0d and count read at %0d", write_edge, read_edge));
      if (data == count_before) begin
        old_seen++;
        shadow_frame_done = 1'b1;
        last_old = frame_offset;
        frame_offset += 2;
      end else if (data == count_before + 1) begin
        new_seen++;
        shadow_frame_done = 1'b0;
        first_new = frame_offset;
        frame_offset -= 2;
      end else fail($sformatf("FRAME_COUNT read %0d, expected %0d or %0d", data, count_before, count_before + 1));
      check_counters();
      clear_status();
    end
    if (old_seen == 0 || new_seen == 0 || first_new - last_old != 2)
      fail($sformatf("clear against frame end: last early clear at %0d, first late one at %0d", last_old, first_new));
    hold_last_word = 1'b0;

    // The register reset clears every count
    reg_reset(4);
    check_all_registers();
    core_reset(4);
    check_all_registers();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "resets": test_resets();
      "framing": test_framing();
      "resync": test_resync();
      "config": test_config();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    for (int i = 0; i < MAX_CASES * CASE_WORDS; i++) scene_table[i] = '0;
    for (int i = 0; i < MAX_CASES * COLUMNS; i++) expected_table[i] = '1;
    for (int i = 0; i < PIXEL_SAMPLES; i++) pixel_samples[i] = '1;
    $readmemh("tests/cases/scenes.hex", scene_table);
    $readmemh("tests/cases/expected.hex", expected_table);
    $readmemh("tests/cases/pixels.hex", pixel_samples);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    reg_phase = 1'(seed);
    test_random = xorshift(32'(seed) * 32'h9e37_79b9 + 32'h1);
    beat_random = xorshift(test_random ^ 32'h0bad_5eed);
    foot_random = xorshift(test_random ^ 32'h5eed_0bad);
    result_random = xorshift(test_random ^ 32'h600d_f00d);
    idle_beat_random = xorshift(test_random ^ 32'h1d1e_beef);
    idle_foot_random = xorshift(test_random ^ 32'hbeef_1d1e);
    for (int scene = 0; scene < CASE_COUNT; scene++)
      if (case_word(scene, 6) != CASE_MARK) fail($sformatf("case %0d is missing from tests/cases", scene));
    check_pixels();
    while (cycle < core_reset_end + 4 || reg_cycle < reg_reset_end + 2) @(posedge clk);
    run_test();
    finish_bench();
  end

endmodule
