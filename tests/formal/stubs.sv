// Stand-ins for the proofs. The macros return data that is free in every cycle, and the register
// file returns a free configuration, so a proof over them holds for any memory contents and any
// register writes.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);
endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);
endmodule

module stx_reg_clock (
  input  logic clk,
  input  logic reg_phase,
  input  logic scan_en,
  output logic reg_clk
);
endmodule

module stx_regs
  import stx_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic [7:0] axil_awaddr,
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  input  logic axil_wvalid,
  output logic axil_wready,
  output logic [1:0] axil_bresp,
  output logic axil_bvalid,
  input  logic axil_bready,
  input  logic [7:0] axil_araddr,
  input  logic axil_arvalid,
  output logic axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic axil_rvalid,
  input  logic axil_rready,
  output config_t config_registers,
  input  logic resync_event,
  input  logic frame_event,
  input  logic core_busy
);
endmodule
