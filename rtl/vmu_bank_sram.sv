// Wrapper of one bank's 256x64 single-port SRAM.
module vmu_bank_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan shift must never write the bank, so scan_mode holds the chip enable off.
  logic chip_enable;
  logic sram_clk;

  assign chip_enable = ce & ~scan_mode;

  // The SRAM's clock pin draws its energy on every edge, enabled or not,
  // so its clock runs only in cycles that access it.
  vmu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  fakeram_256x64 u_sram (
    .clk     (sram_clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
