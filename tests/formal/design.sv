// Invariants of the whole engine that the mutant proofs take as assumptions
module design_invariants
  import stx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic reg_phase,
  input  logic reg_rst_n,
  input  logic [255:0] disp_tdata,
  input  logic disp_tvalid,
  input  logic disp_tlast,
  input  logic [7:0] disp_tuser,
  input  logic [31:0] foot_data,
  input  logic foot_valid,
  input  logic res_tready,
  input  logic [7:0] axil_awaddr,
  input  logic axil_awvalid,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  input  logic axil_wvalid,
  input  logic axil_bready,
  input  logic [7:0] axil_araddr,
  input  logic axil_arvalid,
  input  logic axil_rready,
  input  logic [15:0] scan_in
);

  stixel dut (
    .clk, .reg_phase, .rst_n, .reg_rst_n,
    .disp_tdata, .disp_tvalid, .disp_tready(), .disp_tlast, .disp_tuser,
    .foot_data, .foot_valid, .foot_ready(),
    .res_tdata(), .res_tvalid(), .res_tready, .res_tlast(),
    .axil_awaddr, .axil_awvalid, .axil_awready(), .axil_wdata, .axil_wstrb, .axil_wvalid,
    .axil_wready(), .axil_bresp(), .axil_bvalid(), .axil_bready,
    .axil_araddr, .axil_arvalid, .axil_arready(), .axil_rdata(), .axil_rresp(), .axil_rvalid(),
    .axil_rready,
    .scan_en, .scan_in, .scan_out()
  );

  `define READER dut.u_reader
  `define ACCUMULATOR dut.u_accumulator
  `define RECURSION dut.u_recursion
  `define TRACEBACK dut.u_traceback

  // Functional mode, and a core reset in the first cycle
  logic [1:0] start_cycles = 2'd2;

  always_ff @(posedge clk)
    if (start_cycles != 0)
      start_cycles <= start_cycles - 2'd1;

  always_comb begin
    assume (!scan_en);
`ifndef NO_RESET
    if (start_cycles == 2'd2)
      assume (!rst_n);
`endif
  end

  // Odd prefix SRAM word at an arbitrary address, stale from a reset or a read until written
  logic [6:0] tracked_address;
  logic tracked_read;
  logic tracked_write;
  logic tracked_stale;

  always_ff @(posedge clk)
    tracked_address <= tracked_address;

  assign tracked_read = dut.u_prefix_odd.macro_chip_enable && !dut.u_prefix_odd.macro_write_enable
    && dut.u_prefix_odd.address == tracked_address;
  assign tracked_write = dut.u_prefix_odd.macro_chip_enable && dut.u_prefix_odd.macro_write_enable
    && dut.u_prefix_odd.address == tracked_address;

  always_ff @(posedge clk)
    if (dut.reset || tracked_read)
      tracked_stale <= 1'b1;
    else if (tracked_write)
      tracked_stale <= 1'b0;

  // Trace-back of the mutant, fed like the engine's own
  stx_traceback_mutant shadow (
    .clk,
    .reset(dut.reset),
    .abort(dut.abort),
    .start(dut.traceback_start),
    .start_bin(dut.traceback_bin),
    .read_enable(),
    .read_column(),
    .read_bin(),
    .read_pointer(dut.read_pointer),
    .res_tdata(),
    .res_tvalid(),
    .res_tready,
    .res_tlast(),
    .busy(),
    .frame_event()
  );

  logic shadow_same;

  assign shadow_same = shadow.walking == `TRACEBACK.walking
    && shadow.column == `TRACEBACK.column && shadow.top == `TRACEBACK.top
    && shadow.pointer == `TRACEBACK.pointer && shadow.pointer_held == `TRACEBACK.pointer_held
    && shadow.read_ahead == `TRACEBACK.read_ahead && shadow.selecting == `TRACEBACK.selecting
    && shadow.read_enable == `TRACEBACK.read_enable
    && shadow.read_column == `TRACEBACK.read_column
    && shadow.res_tvalid == `TRACEBACK.res_tvalid && shadow.skid_valid == `TRACEBACK.skid_valid
    && shadow.res_tdata == `TRACEBACK.res_tdata && shadow.res_tlast == `TRACEBACK.res_tlast
    && shadow.skid_data == `TRACEBACK.skid_data && shadow.skid_last == `TRACEBACK.skid_last
    && shadow.event_hold == `TRACEBACK.event_hold
    && shadow.frame_event == `TRACEBACK.frame_event;

  always_comb
    if (start_cycles == 2'd2)
      assume (shadow_same && shadow.busy == `TRACEBACK.busy);

  // Properties
  logic reader_waits;

  assign reader_waits = `READER.in_frame && `READER.final_wait && !`READER.column_open;

  always_comb
    if (start_cycles == 0) begin
      assert (shadow_same);
      if (shadow.busy != `TRACEBACK.busy)
        assert (reader_waits && !`READER.seeking && !dut.frame_event);
      assert (!(dut.odd_write && dut.odd_read));
      assert (!(tracked_read && tracked_stale));
    end

  // The reach task fails here, which shows that the assumptions let the engine write a prefix word
`ifdef REACH
  always_comb
    assert (!`ACCUMULATOR.write_valid);
`endif

  // The differs task drops the reset and keeps the properties alone
`ifndef PROPERTIES_ONLY
  // Invariants that make the proof inductive
  logic [2:0] pending;
  logic accumulator_idle;
  logic recursion_idle;
  logic last_column_queued;
  logic odd_filling;
  logic [7:0] odd_filled;

  assign pending = 3'(`ACCUMULATOR.lane_valid) + 3'(`ACCUMULATOR.vote_valid)
    + 3'(`ACCUMULATOR.sum_valid);
  assign accumulator_idle = `ACCUMULATOR.word_address == '0 && pending == '0
    && !`ACCUMULATOR.write_valid && !`ACCUMULATOR.column_valid;
  assign recursion_idle = !`RECURSION.pass_active && `RECURSION.queued == '0
    && !`RECURSION.pass_end && !`RECURSION.traceback_start;
  assign last_column_queued = (`RECURSION.queued[1] && `RECURSION.entry_index[1] == 9'(COLUMNS - 1))
    || ((`RECURSION.pass_active || `RECURSION.pass_end)
        && `RECURSION.pass_column == 9'(COLUMNS - 1))
    || `RECURSION.traceback_start
    || (`ACCUMULATOR.column_valid && `ACCUMULATOR.column_index == 9'(COLUMNS - 1));
  logic [7:0] pairs_started;
  logic [7:0] pairs_counted;

  assign pairs_started = `RECURSION.slot < 8'd8 ? 8'd0
    : `RECURSION.slot > 8'd135 ? 8'd128 : `RECURSION.slot - 8'd7;
  assign pairs_counted = {1'b0, `RECURSION.write_pair} + 8'($countones(`RECURSION.pair_stage[7:0]))
    + 8'(`RECURSION.pair_issue);
  logic [8:0] column_to_queue;

  always_comb
    if (`ACCUMULATOR.word_address != '0 || `ACCUMULATOR.column_valid)
      column_to_queue = `ACCUMULATOR.column_index;
    else if (`READER.column_open)
      column_to_queue = `READER.column_index;
    else
      column_to_queue = `READER.expected_column;

  logic [8:0] latest_queued;

  assign latest_queued = `RECURSION.queued == 2'b11
    ? `RECURSION.entry_index[!`RECURSION.next_parity]
    : `RECURSION.entry_index[`RECURSION.next_parity];

  assign odd_filling = `ACCUMULATOR.column_index[0]
    && (`ACCUMULATOR.word_address != '0 || `ACCUMULATOR.column_valid);
  assign odd_filled = `ACCUMULATOR.column_valid ? 8'd128 : {1'b0, `ACCUMULATOR.word_address};

  always_comb
    if (start_cycles == 0) begin
      // Reader
      if (`READER.column_open)
        assert (`READER.in_frame);
      if (`READER.in_frame)
        assert (!`READER.seeking && `READER.column_index < 9'(COLUMNS)
                && `READER.expected_column == `READER.column_index + 9'd1
                && `READER.final_wait == (`READER.column_index == 9'(COLUMNS - 1))
                && `READER.first_column == (`READER.column_index == '0));
      if (!`READER.in_frame && !`READER.seeking)
        assert (`READER.expected_column == '0 && !`READER.final_wait);
      if (`READER.column_open)
        assert (`READER.port_beats == {1'b0, `READER.beat_index} + 8'(`READER.beat_present));
      if (!`READER.seeking && !`READER.column_open)
        assert (!`READER.beat_present && `READER.beat_index == '0);
      if (dut.abort)
        assert (`READER.seeking);

      // Accumulator against the reader
      if (`READER.seeking)
        assert (accumulator_idle);
      else
        assert (`READER.beat_index == `ACCUMULATOR.word_address + 7'(pending));
      if (!accumulator_idle)
        assert (`READER.in_frame);
      if (`READER.column_open && `ACCUMULATOR.word_address != '0
          && `ACCUMULATOR.column_index == `READER.column_index)
        assert ({1'b0, `ACCUMULATOR.word_address} + 8'(pending) == {1'b0, `READER.beat_index});
      if (`ACCUMULATOR.word_address != '0 || `ACCUMULATOR.column_valid)
        assert (`ACCUMULATOR.column_index == `READER.column_index
                || (`ACCUMULATOR.column_index + 9'd1 == `READER.column_index
                    && `READER.beat_index == '0));

      // Last column down to the trace-back
      if (`RECURSION.queued[0])
        assert (!`RECURSION.entry_index[0][0]);
      if (`RECURSION.queued[1])
        assert (`RECURSION.entry_index[1][0]);
      if (`RECURSION.pass_active)
        assert (`RECURSION.pass_column[0] == `RECURSION.pass_parity);
      if (`RECURSION.issuing)
        assert (`RECURSION.pass_active && `RECURSION.slot <= 8'd135);
      if (`RECURSION.word_issue)
        assert (`RECURSION.issuing && `RECURSION.slot <= 8'd127);
      if (`RECURSION.pair_issue || `RECURSION.pair_stage != '0 || `RECURSION.pass_end)
        assert (`RECURSION.pass_active);
      if (`RECURSION.pass_active && !`RECURSION.pass_end)
        assert (`RECURSION.slot <= 8'd136 && pairs_counted == pairs_started
                && `RECURSION.issuing == (`RECURSION.slot <= 8'd135)
                && `RECURSION.word_issue == (`RECURSION.slot <= 8'd127));
      if (`RECURSION.pass_end)
        assert (`RECURSION.write_pair == '0 && `RECURSION.pair_stage[7:0] == '0
                && !`RECURSION.pair_issue && !`RECURSION.issuing);
      if (`RECURSION.queued != '0)
        assert (`RECURSION.queued[`RECURSION.next_parity]);
      if (`READER.seeking && !dut.abort)
        assert (recursion_idle && !`RECURSION.next_parity && `RECURSION.prefix_free == 2'b11
                && !`TRACEBACK.busy && !`TRACEBACK.walking && !`TRACEBACK.res_tvalid
                && !`TRACEBACK.skid_valid);
      if (!`READER.seeking)
        assert (column_to_queue[0] == (`RECURSION.next_parity ^ ^`RECURSION.queued));
      if (!`READER.seeking && `RECURSION.queued != '0)
        assert (column_to_queue == latest_queued + 9'd1);
      if (!`READER.seeking && `RECURSION.queued == '0 && `RECURSION.pass_active)
        assert (column_to_queue == `RECURSION.pass_column + 9'd1);
      if (`RECURSION.queued == 2'b11)
        assert (`RECURSION.entry_index[!`RECURSION.next_parity]
                == `RECURSION.entry_index[`RECURSION.next_parity] + 9'd1);
      for (int parity = 0; parity < 2; parity++)
        if (`RECURSION.queued[parity])
          assert (`RECURSION.entry_index[parity] < 9'(COLUMNS));
      if (`RECURSION.pass_active)
        assert (`RECURSION.next_parity != `RECURSION.pass_parity);
      if (last_column_queued)
        assert (reader_waits && !`TRACEBACK.busy && !`TRACEBACK.event_hold
                && !dut.frame_event);
      if (last_column_queued && !`ACCUMULATOR.column_valid)
        assert (accumulator_idle);
      if (((`RECURSION.pass_active || `RECURSION.pass_end)
           && `RECURSION.pass_column == 9'(COLUMNS - 1)) || `RECURSION.traceback_start)
        assert (`RECURSION.queued == '0);
      if (`TRACEBACK.busy)
        assert (reader_waits && !`TRACEBACK.event_hold && !dut.frame_event
                && recursion_idle && accumulator_idle);
      if (`TRACEBACK.walking || `TRACEBACK.res_tvalid || `TRACEBACK.skid_valid)
        assert (`TRACEBACK.busy);
      if (`TRACEBACK.res_tvalid && `TRACEBACK.res_tlast)
        assert (!`TRACEBACK.walking && !`TRACEBACK.skid_valid);
      if (`TRACEBACK.skid_valid && `TRACEBACK.skid_last)
        assert (!`TRACEBACK.walking);
      if (dut.frame_event || `TRACEBACK.event_hold)
        assert (recursion_idle && accumulator_idle && !`READER.column_open);
      if (shadow.busy)
        assert (`TRACEBACK.busy);

      // Odd prefix SRAM
      if (`RECURSION.queued[1])
        assert (!tracked_stale);
      if (`RECURSION.word_issue && `RECURSION.pass_parity
          && `RECURSION.slot <= {1'b0, tracked_address})
        assert (!tracked_stale);
      if (odd_filling && {1'b0, tracked_address} < odd_filled
          && !(`ACCUMULATOR.write_valid && `ACCUMULATOR.write_address == tracked_address))
        assert (!tracked_stale);
      if (`ACCUMULATOR.word_address != '0 || `ACCUMULATOR.column_valid)
        assert (`RECURSION.prefix_free[`ACCUMULATOR.column_index[0]]);
      for (int parity = 0; parity < 2; parity++)
        if (`RECURSION.queued[parity])
          assert (!`RECURSION.prefix_free[parity]);
      if (`RECURSION.word_issue)
        assert (!`RECURSION.queued[`RECURSION.pass_parity]
                && !`RECURSION.prefix_free[`RECURSION.pass_parity]);
      if (`RECURSION.prefix_free[1])
        assert (!`RECURSION.queued[1]
                && !(`RECURSION.word_issue && `RECURSION.pass_parity));
      if (`READER.column_open)
        assert (`RECURSION.prefix_free[`READER.column_index[0]]);
      if (!`READER.seeking && (`READER.foot_ready_flop || `READER.foot_present))
        assert (`RECURSION.prefix_free[`READER.expected_column[0]]);
    end
`endif

endmodule
