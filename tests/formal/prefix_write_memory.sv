// The prefix SRAM against its write-enable mutant, for reads of words written since their last read
module prefix_write_memory (
  input  logic clk,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [6:0] address,
  input  logic [63:0] write_data
);

  logic [63:0] read_data [2];

  stx_sram_128x64 gold (
    .clk, .scan_en, .chip_enable, .write_enable, .address, .write_data, .read_data(read_data[0])
  );

  stx_sram_128x64_mutant gate (
    .clk, .scan_en, .chip_enable, .write_enable, .address, .write_data, .read_data(read_data[1])
  );

  // One word at an arbitrary address, unknown until written
  logic first_cycle = 1'b1;
  logic [6:0] tracked_address;
  logic tracked_read;
  logic tracked_write;
  logic tracked_stale;
  logic read_done;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    tracked_address <= tracked_address;
  end

  assign tracked_read = gold.macro_chip_enable && !gold.macro_write_enable && address == tracked_address;
  assign tracked_write = gold.macro_chip_enable && gold.macro_write_enable && address == tracked_address;

  always_ff @(posedge clk) begin
    if (tracked_read)
      tracked_stale <= 1'b1;
    else if (tracked_write)
      tracked_stale <= 1'b0;
    read_done <= tracked_read;
  end

  // What the engine guarantees
  always_comb begin
    assume (!scan_en);
    if (first_cycle)
      assume (tracked_stale && !read_done);
`ifdef READ_STALE
    if (first_cycle)
      assume (gold.memory.words[tracked_address] == gate.memory.words[tracked_address]);
`else
    assume (!(tracked_read && tracked_stale));
`endif
  end

  always_comb
    if (!first_cycle) begin
      if (read_done)
        assert (read_data[0] == read_data[1]);
`ifndef PORTS_ONLY
      if (!tracked_stale)
        assert (gold.memory.words[tracked_address] == gate.memory.words[tracked_address]);
`endif
    end

endmodule
