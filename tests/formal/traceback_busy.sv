// Two readers whose core_idle differs only while the reader waits for the frame's last result
module traceback_busy_miter
  import stx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset,
  input  logic [255:0] disp_tdata,
  input  logic disp_tvalid,
  input  logic disp_tlast,
  input  logic [7:0] disp_tuser,
  input  logic [31:0] foot_data,
  input  logic foot_valid,
  input  logic [1:0] prefix_free,
  input  logic [1:0] core_idle,
  input  logic frame_done,
  input  config_t config_registers
);

  logic disp_tready [2];
  logic foot_ready [2];
  config_t config_copy [2];
  logic column_start [2];
  logic first_column [2];
  logic [8:0] column_index [2];
  logic [7:0] column_foot [2];
  logic [7:0] column_disparity [2];
  logic [255:0] beat_data [2];
  logic beat_valid [2];
  logic [1:0] beat_foot [2];
  logic column_open [2];
  logic frame_active [2];
  logic flush [2];
  logic abort [2];
  logic resync_event [2];

  stx_column_reader gold (
    .clk, .rst_n, .reset,
    .disp_tdata, .disp_tvalid, .disp_tready(disp_tready[0]), .disp_tlast, .disp_tuser,
    .foot_data, .foot_valid, .foot_ready(foot_ready[0]),
    .prefix_free, .core_idle(core_idle[0]), .frame_done, .config_registers,
    .config_copy(config_copy[0]), .column_start(column_start[0]), .first_column(first_column[0]),
    .column_index(column_index[0]), .column_foot(column_foot[0]),
    .column_disparity(column_disparity[0]), .beat_data(beat_data[0]), .beat_valid(beat_valid[0]),
    .beat_foot(beat_foot[0]), .column_open(column_open[0]), .frame_active(frame_active[0]),
    .flush(flush[0]), .abort(abort[0]), .resync_event(resync_event[0])
  );

  stx_column_reader gate (
    .clk, .rst_n, .reset,
    .disp_tdata, .disp_tvalid, .disp_tready(disp_tready[1]), .disp_tlast, .disp_tuser,
    .foot_data, .foot_valid, .foot_ready(foot_ready[1]),
    .prefix_free, .core_idle(core_idle[1]), .frame_done, .config_registers,
    .config_copy(config_copy[1]), .column_start(column_start[1]), .first_column(first_column[1]),
    .column_index(column_index[1]), .column_foot(column_foot[1]),
    .column_disparity(column_disparity[1]), .beat_data(beat_data[1]), .beat_valid(beat_valid[1]),
    .beat_foot(beat_foot[1]), .column_open(column_open[1]), .frame_active(frame_active[1]),
    .flush(flush[1]), .abort(abort[1]), .resync_event(resync_event[1])
  );

  // One start state for both, reset in the first cycle
  logic first_cycle = 1'b1;
  logic same_state;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  assign same_state =
    gold.foot_ready_flop == gate.foot_ready_flop &&
    gold.disp_ready_flop == gate.disp_ready_flop &&
    gold.foot_present == gate.foot_present &&
    gold.beat_present == gate.beat_present &&
    gold.foot_word == gate.foot_word &&
    gold.beat_data == gate.beat_data &&
    gold.beat_last == gate.beat_last &&
    gold.beat_user == gate.beat_user &&
    gold.seeking == gate.seeking &&
    gold.in_frame == gate.in_frame &&
    gold.final_wait == gate.final_wait &&
    gold.column_open == gate.column_open &&
    gold.column_start == gate.column_start &&
    gold.column_settle == gate.column_settle &&
    gold.holdoff == gate.holdoff &&
    gold.abort == gate.abort &&
    gold.resync_event == gate.resync_event &&
    gold.config_copy == gate.config_copy &&
    gold.expected_column == gate.expected_column &&
    gold.port_beats == gate.port_beats &&
    gold.beat_index == gate.beat_index &&
    gold.column_index == gate.column_index &&
    gold.column_foot == gate.column_foot &&
    gold.column_disparity == gate.column_disparity &&
    gold.first_column == gate.first_column;

  always_comb
    if (first_cycle) begin
      assume (reset);
      assume (same_state);
      assume (gold.frame_number == gate.frame_number);
    end

  // The design gives the two values of core_idle only while the reader waits for the last
  // result word of a frame, and never in the cycle of the frame event. The differs task allows
  // them whenever no column is open.
  logic reader_waits;

  assign reader_waits = gold.in_frame && gold.final_wait && !gold.column_open && !gold.seeking;

  always_comb
    if (core_idle[0] != core_idle[1])
`ifdef ANY_CLOSED_COLUMN
      assume (!gold.column_open && !frame_done);
`else
      assume (reader_waits && !frame_done);
`endif

  always_comb
    if (!first_cycle)
      assert (same_state && gold.frame_number == gate.frame_number);

  // Every output once the reset has acted
  always_comb
    if (!first_cycle) begin
      assert (disp_tready[0] == disp_tready[1]);
      assert (foot_ready[0] == foot_ready[1]);
      assert (config_copy[0] == config_copy[1]);
      assert (column_start[0] == column_start[1]);
      assert (first_column[0] == first_column[1]);
      assert (column_index[0] == column_index[1]);
      assert (column_foot[0] == column_foot[1]);
      assert (column_disparity[0] == column_disparity[1]);
      assert (beat_data[0] == beat_data[1]);
      assert (beat_valid[0] == beat_valid[1]);
      assert (beat_foot[0] == beat_foot[1]);
      assert (column_open[0] == column_open[1]);
      assert (frame_active[0] == frame_active[1]);
      assert (flush[0] == flush[1]);
      assert (abort[0] == abort[1]);
      assert (resync_event[0] == resync_event[1]);
      assert ((frame_active[0] || !core_idle[0]) == (frame_active[1] || !core_idle[1]));
    end

endmodule
