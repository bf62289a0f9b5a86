// Scan shift of random fill through a stixel netlist, dumped for power
`timescale 1ns / 1ps

module scan_shift_power_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic reg_phase = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire disp_tready;
  wire foot_ready;
  wire [31:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  wire axil_awready;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;

  stixel dut (
    .clk(clk),
    .reg_phase(reg_phase),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .disp_tdata(256'd0),
    .disp_tvalid(1'b0),
    .disp_tready(disp_tready),
    .disp_tlast(1'b0),
    .disp_tuser(8'd0),
    .foot_data(32'd0),
    .foot_valid(1'b0),
    .foot_ready(foot_ready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(1'b0),
    .res_tlast(res_tlast),
    .axil_awaddr(8'd0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_araddr(8'd0),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Longest chain from the database
  int longest = 0;

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int lockups;
    int inverting;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %d", chain, length, lockups, inverting) != 4
          || chain != line) begin
        $fatal(1, "%s: line %0d is not chain %0d", path, line + 1, line);
      end
      if (length > longest) longest = length;
    end
    $fclose(file);
  end

  // Fill
  // Every chain bit is an independent fair coin, as an ATPG fill without low-power shaping
  // gives. We use xorshift32 rather than $random, whose low bits repeat with a short period.
  logic [31:0] fill_state = 32'h5eed_c0de;

  function automatic logic [31:0] next_fill(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Shift and dump
  // Inputs change at the falling edge, as in the flush bench. The dump starts once every flop
  // of the longest chain holds fill, and covers whole cycles from a quiet point (a quarter
  // period after the falling edge) to the same point later. window_end toggles at the end, so
  // that the dump's last time stamp closes the window; it lies outside the reader's scope.
  logic window_end = 1'b0;
  int margin = 16;
  int window = 300;

  initial begin
    string dump_path;
    int shifted = 0;

    if (!$value$plusargs("vcd=%s", dump_path)) begin
      $fatal(1, "no +vcd=FILE given");
    end
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("margin=%d", margin));
    if (window < 1 || margin < 0) begin
      $fatal(1, "window %0d and margin %0d cycles are not usable", window, margin);
    end
    #1;

    repeat (longest + margin) begin
      @(negedge clk);
      fill_state = next_fill(fill_state);
      scan_in = fill_state[31:16];
      reg_phase = ~reg_phase;
      shifted++;
    end

    #2.5;
    $dumpfile(dump_path);
    // Two levels, for the cells' pins: OpenROAD 26Q2's read_vcd matches pins, not nets.
    $dumpvars(2, dut);
    $dumpvars(0, window_end);
    $display("dump starts at %0.1f ns after %0d shift cycles (longest chain %0d)", $realtime,
             shifted, longest);

    repeat (window) begin
      @(negedge clk);
      fill_state = next_fill(fill_state);
      scan_in = fill_state[31:16];
      reg_phase = ~reg_phase;
      shifted++;
    end

    #2.5;
    window_end = 1'b1;
    #1;
    $display("dump ends at %0.1f ns after %0d cycles", $realtime - 1, window);
    $display("SHIFT DUMP DONE");
    $finish;
  end

endmodule
