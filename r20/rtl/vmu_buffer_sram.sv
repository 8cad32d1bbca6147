// Wrapper of one element buffer's 128x64 register file, one write and one read port on clk.
module vmu_buffer_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_enable;
  logic read_enable;
  logic write_clk;
  logic read_clk;

  assign write_enable = wen & ~scan_mode;
  assign read_enable = ren & ~scan_mode;

  // Each port's clock pin draws its energy on every edge, so each port's
  // clock runs only in cycles that use the port.
  vmu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  vmu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Whole words only
  fakeregfile_128x64 u_sram (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
