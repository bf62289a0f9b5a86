// Two copies of the recursion and the pointer store, whose odd prefix data agree only in the cycle
// after a read of the odd prefix SRAM
module prefix_write_consumer
  import stx_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic abort,
  input  logic column_valid,
  input  logic [8:0] column_index,
  input  logic [7:0] column_foot,
  input  logic [PREFIX_W-1:0] column_below,
  input  logic [PENALTY_ENTRIES*PENALTY_W-1:0] column_penalty,
  input  logic [3:0] column_above_weight,
  input  logic [31:0] prefix_even_data,
  input  logic [31:0] prefix_odd_data,
  input  logic [31:0] prefix_odd_other,
  input  logic read_enable,
  input  logic [8:0] read_column,
  input  logic [7:0] read_bin
);

  logic [1:0] prefix_free [2];
  logic busy [2];
  logic prefix_read [2];
  logic prefix_parity [2];
  logic [6:0] prefix_address [2];
  logic pointer_valid [2];
  logic [6:0] pointer_pair [2];
  logic [9:0] pointer_data [2];
  logic pointer_commit [2];
  logic [8:0] pointer_column [2];
  logic traceback_start [2];
  logic [7:0] traceback_bin [2];
  logic [4:0] read_pointer [2];
  logic [31:0] even_data [2];
  logic [31:0] odd_data [2];
  logic read_follows;

  always_ff @(posedge clk)
    read_follows <= prefix_read[0] && prefix_parity[0];

  assign odd_data[0] = prefix_odd_data;
  assign odd_data[1] = read_follows ? prefix_odd_data : prefix_odd_other;

  // The differs task gives the even data the same treatment one cycle late. The first pass after
  // the reset is even, so this fails within a few cycles, where an odd pass would take a whole
  // column.
  assign even_data[0] = prefix_even_data;
`ifdef EVEN_LATE
  logic even_issued;
  logic even_follows;

  always_ff @(posedge clk) begin
    even_issued <= prefix_read[0] && !prefix_parity[0];
    even_follows <= even_issued;
  end

  assign even_data[1] = even_follows ? prefix_even_data : prefix_odd_other;
`else
  assign even_data[1] = prefix_even_data;
`endif

  for (genvar copy = 0; copy < 2; copy++) begin : engine
    stx_recursion recursion (
      .clk, .reset, .scan_en, .abort, .column_valid, .column_index, .column_foot, .column_below,
      .column_penalty, .column_above_weight,
      .prefix_free(prefix_free[copy]), .busy(busy[copy]), .prefix_read(prefix_read[copy]),
      .prefix_parity(prefix_parity[copy]), .prefix_address(prefix_address[copy]),
      .prefix_even_data(even_data[copy]), .prefix_odd_data(odd_data[copy]),
      .pointer_valid(pointer_valid[copy]), .pointer_pair(pointer_pair[copy]),
      .pointer_data(pointer_data[copy]), .pointer_commit(pointer_commit[copy]),
      .pointer_column(pointer_column[copy]), .traceback_start(traceback_start[copy]),
      .traceback_bin(traceback_bin[copy])
    );

    stx_pointer_store pointer_store (
      .clk, .scan_en, .pointer_valid(pointer_valid[copy]), .pointer_pair(pointer_pair[copy]),
      .pointer_data(pointer_data[copy]), .pointer_commit(pointer_commit[copy]),
      .pointer_column(pointer_column[copy]), .read_enable, .read_column, .read_bin,
      .read_pointer(read_pointer[copy])
    );
  end

  // One start state for both, reset in the first cycle
  `define GOLD engine[0].recursion
  `define GATE engine[1].recursion
  `define COST `GOLD.data_cost_unit
  `define COST_GATE `GATE.data_cost_unit
  `define STORE engine[0].pointer_store
  `define STORE_GATE engine[1].pointer_store

  logic first_cycle = 1'b1;
  logic same_state;
  logic same_data;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  assign same_state =
    `GOLD.queued == `GATE.queued &&
    `GOLD.entry_index == `GATE.entry_index &&
    `GOLD.entry_foot == `GATE.entry_foot &&
    `GOLD.entry_below == `GATE.entry_below &&
    `GOLD.entry_penalty == `GATE.entry_penalty &&
    `GOLD.entry_above_weight == `GATE.entry_above_weight &&
    `GOLD.pass_active == `GATE.pass_active &&
    `GOLD.next_parity == `GATE.next_parity &&
    `GOLD.pass_parity == `GATE.pass_parity &&
    `GOLD.first_column == `GATE.first_column &&
    `GOLD.pass_column == `GATE.pass_column &&
    `GOLD.pass_foot == `GATE.pass_foot &&
    `GOLD.pass_below == `GATE.pass_below &&
    `GOLD.pass_penalty == `GATE.pass_penalty &&
    `GOLD.pass_above_weight == `GATE.pass_above_weight &&
    `GOLD.issuing == `GATE.issuing &&
    `GOLD.word_issue == `GATE.word_issue &&
    `GOLD.pair_issue == `GATE.pair_issue &&
    `GOLD.slot == `GATE.slot &&
    `GOLD.word_stage == `GATE.word_stage &&
    `GOLD.pair_stage == `GATE.pair_stage &&
    `GOLD.read_cost == `GATE.read_cost &&
    `GOLD.read_slot == `GATE.read_slot &&
    `GOLD.band_slot == `GATE.band_slot &&
    `GOLD.band_cost == `GATE.band_cost &&
    `GOLD.band_valid == `GATE.band_valid &&
    `GOLD.write_pair == `GATE.write_pair &&
    `GOLD.running_least == `GATE.running_least &&
    `GOLD.running_bin == `GATE.running_bin &&
    `GOLD.previous_least == `GATE.previous_least &&
    `GOLD.pass_end == `GATE.pass_end &&
    `GOLD.pointer_commit == `GATE.pointer_commit &&
    `GOLD.traceback_start == `GATE.traceback_start &&
    `GOLD.prefix_free == `GATE.prefix_free &&
    `GOLD.issued_slot == `GATE.issued_slot &&
    `GOLD.issued_valid == `GATE.issued_valid &&
    `COST.last_prefix == `COST_GATE.last_prefix &&
    `COST.candidate[0].below_foot == `COST_GATE.candidate[0].below_foot &&
    `COST.candidate[1].below_foot == `COST_GATE.candidate[1].below_foot &&
    `COST.candidate[0].weighted_below_foot == `COST_GATE.candidate[0].weighted_below_foot &&
    `COST.candidate[1].weighted_below_foot == `COST_GATE.candidate[1].weighted_below_foot &&
    `COST.candidate[0].total_below_foot == `COST_GATE.candidate[0].total_below_foot &&
    `COST.candidate[1].total_below_foot == `COST_GATE.candidate[1].total_below_foot &&
    `GOLD.lanes[0].lane_unit.leaf_sum == `GATE.lanes[0].lane_unit.leaf_sum &&
    `GOLD.lanes[0].lane_unit.best_of_four == `GATE.lanes[0].lane_unit.best_of_four &&
    `GOLD.lanes[0].lane_unit.best_of_sixteen == `GATE.lanes[0].lane_unit.best_of_sixteen &&
    `GOLD.lanes[0].lane_unit.best == `GATE.lanes[0].lane_unit.best &&
    `GOLD.lanes[0].lane_unit.pointer == `GATE.lanes[0].lane_unit.pointer &&
    `GOLD.lanes[1].lane_unit.leaf_sum == `GATE.lanes[1].lane_unit.leaf_sum &&
    `GOLD.lanes[1].lane_unit.best_of_four == `GATE.lanes[1].lane_unit.best_of_four &&
    `GOLD.lanes[1].lane_unit.best_of_sixteen == `GATE.lanes[1].lane_unit.best_of_sixteen &&
    `GOLD.lanes[1].lane_unit.best == `GATE.lanes[1].lane_unit.best &&
    `GOLD.lanes[1].lane_unit.pointer == `GATE.lanes[1].lane_unit.pointer &&
    `STORE.staging == `STORE_GATE.staging &&
    `STORE.read_group == `STORE_GATE.read_group;

  assign same_data =
    `GOLD.read_prefix == `GATE.read_prefix &&
    `COST.prefix_delay == `COST_GATE.prefix_delay &&
    `COST.pair_cost == `COST_GATE.pair_cost &&
    `COST.data_cost == `COST_GATE.data_cost &&
    `GOLD.pair_least == `GATE.pair_least &&
    `GOLD.pair_least_bin == `GATE.pair_least_bin &&
    `GOLD.lanes[0].lane_unit.cost == `GATE.lanes[0].lane_unit.cost &&
    `GOLD.lanes[1].lane_unit.cost == `GATE.lanes[1].lane_unit.cost &&
    `COST.candidate[0].miss == `COST_GATE.candidate[0].miss &&
    `COST.candidate[0].above == `COST_GATE.candidate[0].above &&
    `COST.candidate[0].weighted_miss == `COST_GATE.candidate[0].weighted_miss &&
    `COST.candidate[0].weighted == `COST_GATE.candidate[0].weighted &&
    `COST.candidate[0].total == `COST_GATE.candidate[0].total &&
    `COST.candidate[1].miss == `COST_GATE.candidate[1].miss &&
    `COST.candidate[1].above == `COST_GATE.candidate[1].above &&
    `COST.candidate[1].weighted_miss == `COST_GATE.candidate[1].weighted_miss &&
    `COST.candidate[1].weighted == `COST_GATE.candidate[1].weighted &&
    `COST.candidate[1].total == `COST_GATE.candidate[1].total;

  always_comb begin
    assume (!scan_en);
    if (first_cycle) begin
      assume (reset);
      assume (same_state && same_data && !read_follows);
    end
  end

  // The copies share each macro's read data, so every pin that the macro reads must agree
  for (genvar parity = 0; parity < 2; parity++) begin : cost
    always_comb begin
      assume (`GOLD.cost_read_data[parity] == `GATE.cost_read_data[parity]);
      if (!first_cycle) begin
        assert (`GOLD.cost[parity].sram.macro_chip_enable
                == `GATE.cost[parity].sram.macro_chip_enable);
        if (`GOLD.cost[parity].sram.macro_chip_enable)
          assert (`GOLD.cost[parity].sram.macro_write_enable
                  == `GATE.cost[parity].sram.macro_write_enable
                  && `GOLD.cost[parity].sram.address
                  == `GATE.cost[parity].sram.address);
        if (`GOLD.cost[parity].sram.macro_chip_enable
            && `GOLD.cost[parity].sram.macro_write_enable)
          assert (`GOLD.cost[parity].sram.write_data
                  == `GATE.cost[parity].sram.write_data);
      end
    end
  end

  for (genvar group = 0; group < 2; group++) begin : pointer_group
    for (genvar plane = 0; plane < POINTER_W; plane++) begin : pointer_plane
      always_comb begin
        assume (`STORE.read_data[group][plane]
                == `STORE_GATE.read_data[group][plane]);
        if (!first_cycle) begin
          assert (`STORE.group[group].plane[plane].sram.macro_chip_enable
                  == `STORE_GATE.group[group].plane[plane].sram.macro_chip_enable);
          if (`STORE.group[group].plane[plane].sram.macro_chip_enable)
            assert (`STORE.group[group].plane[plane].sram.macro_write_enable
                    == `STORE_GATE.group[group].plane[plane].sram.macro_write_enable
                    && `STORE.group[group].plane[plane].sram.address
                    == `STORE_GATE.group[group].plane[plane].sram.address);
          if (`STORE.group[group].plane[plane].sram.macro_chip_enable
              && `STORE.group[group].plane[plane].sram.macro_write_enable)
            assert (`STORE.group[group].plane[plane].sram.write_data
                    == `STORE_GATE.group[group].plane[plane].sram.write_data);
        end
      end
    end
  end

  // Invariants that make the proof inductive. The flags follow a prefix word down the data cost
  // pipeline and mark the stages whose registers hold a word that was read, not a stale one.
  logic [7:0] delay_read;
  logic [7:1] stage_read;

  always_ff @(posedge clk) begin
    delay_read <= {delay_read[6:0], `GOLD.word_stage[1]};
    stage_read <= {stage_read[6:1], delay_read[7]};
  end

  always_comb
    if (first_cycle)
      assume (delay_read == '0 && stage_read == '0);

  logic [7:0] pairs_started;
  logic [7:0] pairs_counted;

  assign pairs_started = `GOLD.slot < 8'd8 ? 8'd0
    : `GOLD.slot > 8'd135 ? 8'd128 : `GOLD.slot - 8'd7;
  assign pairs_counted = {1'b0, `GOLD.write_pair}
    + 8'($countones(`GOLD.pair_stage[7:0])) + 8'(`GOLD.pair_issue);

  always_comb
    if (!first_cycle) begin
      // Pass control
      if (`GOLD.issuing)
        assert (`GOLD.pass_active && `GOLD.slot <= 8'd135);
      if (`GOLD.word_issue)
        assert (`GOLD.issuing && `GOLD.slot <= 8'd127);
      if (`GOLD.pair_issue || `GOLD.pair_stage != '0 || `GOLD.pass_end)
        assert (`GOLD.pass_active);
      if (`GOLD.pass_active && !`GOLD.pass_end)
        assert (`GOLD.slot <= 8'd136 && pairs_counted == pairs_started
                && `GOLD.issuing == (`GOLD.slot <= 8'd135)
                && `GOLD.word_issue == (`GOLD.slot <= 8'd127));
      if (`GOLD.pass_end)
        assert (`GOLD.write_pair == '0 && `GOLD.pair_stage[7:0] == '0 && !`GOLD.pair_issue
                && !`GOLD.issuing);
      if (`GOLD.word_stage[0])
        assert (read_follows == `GOLD.pass_parity && !`GOLD.start);
      if (`GOLD.issuing && `GOLD.slot >= 8'd1 && `GOLD.slot <= 8'd128)
        assert (`GOLD.word_stage[0]);
      if (`GOLD.issuing && `GOLD.slot >= 8'd2 && `GOLD.slot <= 8'd129)
        assert (`GOLD.word_stage[1]);
      for (int i = 0; i < 8; i++)
        if (`GOLD.issuing && `GOLD.slot >= 8'(3 + i) && `GOLD.slot <= 8'(130 + i))
          assert (delay_read[i]);
      if (`GOLD.pair_issue)
        assert (delay_read[5]);
      if (`GOLD.pair_stage[0])
        assert (delay_read[6]);
      if (`GOLD.pair_stage[1])
        assert (delay_read[7]);
      for (int k = 2; k <= 8; k++)
        if (`GOLD.pair_stage[k])
          assert (stage_read[k-1]);

      // Data that a read word reaches
      if (`GOLD.word_stage[1])
        assert (`GOLD.read_prefix == `GATE.read_prefix);
      for (int i = 0; i < 8; i++)
        if (delay_read[i])
          assert (`COST.prefix_delay[i] == `COST_GATE.prefix_delay[i]);
      if (stage_read[1])
        assert (`COST.candidate[0].miss == `COST_GATE.candidate[0].miss
                && `COST.candidate[1].miss == `COST_GATE.candidate[1].miss
                && `COST.candidate[0].above == `COST_GATE.candidate[0].above
                && `COST.candidate[1].above == `COST_GATE.candidate[1].above);
      if (stage_read[2])
        assert (`COST.candidate[0].weighted_miss == `COST_GATE.candidate[0].weighted_miss
                && `COST.candidate[1].weighted_miss == `COST_GATE.candidate[1].weighted_miss
                && `COST.candidate[0].weighted == `COST_GATE.candidate[0].weighted
                && `COST.candidate[1].weighted == `COST_GATE.candidate[1].weighted);
      if (stage_read[3])
        assert (`COST.candidate[0].total == `COST_GATE.candidate[0].total
                && `COST.candidate[1].total == `COST_GATE.candidate[1].total);
      if (stage_read[4])
        assert (`COST.pair_cost == `COST_GATE.pair_cost);
      if (stage_read[5])
        assert (`COST.data_cost == `COST_GATE.data_cost);
      if (stage_read[6])
        assert (`GOLD.lanes[0].lane_unit.cost == `GATE.lanes[0].lane_unit.cost
                && `GOLD.lanes[1].lane_unit.cost == `GATE.lanes[1].lane_unit.cost);
      if (stage_read[7])
        assert (`GOLD.pair_least == `GATE.pair_least
                && `GOLD.pair_least_bin == `GATE.pair_least_bin);
    end

  // Outputs to the rest of the engine
  always_comb
    if (!first_cycle) begin
      assert (prefix_free[0] == prefix_free[1]);
      assert (busy[0] == busy[1]);
      assert (prefix_read[0] == prefix_read[1]);
      assert (prefix_parity[0] == prefix_parity[1]);
      assert (prefix_address[0] == prefix_address[1]);
      assert (traceback_start[0] == traceback_start[1]);
      assert (traceback_bin[0] == traceback_bin[1]);
      assert (read_pointer[0] == read_pointer[1]);
      assert (same_state);
    end

endmodule
