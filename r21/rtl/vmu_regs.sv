// Register port on cfg_clk, with the snapshot handshake into the clk domain.
module vmu_regs
  import vmu_pkg::REG_CTRL;
  import vmu_pkg::REG_STATUS;
  import vmu_pkg::REG_ERROR;
  import vmu_pkg::REG_ERROR_ADDR;
  import vmu_pkg::REG_REQ_STALLS;
  import vmu_pkg::REG_BANK_STALLS;
  import vmu_pkg::REG_STORE_STALLS;
  import vmu_pkg::REG_LOAD_STALLS;
  import vmu_pkg::REG_CLEAR;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // Writes use only bits 1:0, the widest field of the map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        enable,
  input  logic        clk_reset,

  output logic        snapshot_req,
  output logic [2:0]  snapshot_select,
  output logic [1:0]  snapshot_clear,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot_data
);

  // SYNCHRONIZERS
  logic clk_reset_seen;
  logic snapshot_ack_seen;

  vmu_sync u_clk_reset_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (clk_reset),
    .q   (clk_reset_seen)
  );

  vmu_sync u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (snapshot_ack),
    .q   (snapshot_ack_seen)
  );

  // REVISION
  localparam logic [7:0]  REG_REVISION = 8'h24;
  localparam logic [23:0] REVISION     = 24'h02_01_00;  // MAJOR, MINOR, METAL

  logic [23:0] revision;

  for (genvar index = 0; index < 24; index++) begin : u_revision
    vmu_revision_bit #(
      .VALUE (REVISION[index])
    ) u_bit (
      .value (revision[index])
    );
  end

  // DECODE
  logic        snapshot_read;
  logic        clear_write;
  logic        remote_access;
  logic [31:0] local_data;

  assign snapshot_read = ~reg_write & ((reg_addr == REG_ERROR)
                                     | (reg_addr == REG_ERROR_ADDR)
                                     | (reg_addr == REG_REQ_STALLS)
                                     | (reg_addr == REG_BANK_STALLS)
                                     | (reg_addr == REG_STORE_STALLS)
                                     | (reg_addr == REG_LOAD_STALLS));
  assign clear_write   = reg_write & (reg_addr == REG_CLEAR);
  assign remote_access = snapshot_read | clear_write;

  always_comb begin
    local_data = 32'd0;
    if (!reg_write) begin
      if (reg_addr == REG_CTRL) begin
        local_data[0] = enable;
      end else if (reg_addr == REG_STATUS) begin
        local_data[0] = enable;
        local_data[1] = clk_reset_seen;
      end else if (reg_addr == REG_REVISION) begin
        local_data[23:0] = revision;
      end
    end
  end

  // ACCESS CONTROL
  logic        ack_q;
  logic        request_q;
  logic        rdata_load;
  logic [31:0] rdata_next;

  assign reg_ack      = ack_q & ~cfg_rst;
  assign snapshot_req = request_q;

  always_comb begin
    rdata_load = 1'b0;
    rdata_next = local_data;
    // A CLEAR write selects word 0, which the holding register takes as zero
    if (request_q) begin
      rdata_load = snapshot_ack_seen;
      rdata_next = snapshot_data;
    end else if (!ack_q) begin
      rdata_load = reg_req & ~remote_access;
    end
  end

  // A snapshot starts only after the previous acknowledge has fallen. While
  // the clk domain is in reset its synchronizer holds the request off, so the
  // access waits there.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack_q           <= 1'b0;
      request_q       <= 1'b0;
      snapshot_select <= 3'd0;
      snapshot_clear  <= 2'b00;
      enable          <= 1'b0;
    end else if (ack_q) begin
      if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end else if (request_q) begin
      if (snapshot_ack_seen) begin
        request_q <= 1'b0;
        ack_q     <= 1'b1;
      end
    end else if (reg_req) begin
      if (!remote_access) begin
        ack_q <= 1'b1;
        if (reg_write && reg_addr == REG_CTRL) begin
          enable <= reg_wdata[0];
        end
      end else if (!snapshot_ack_seen) begin
        request_q       <= 1'b1;
        snapshot_select <= reg_addr[4:2];
        snapshot_clear  <= clear_write ? reg_wdata[1:0] : 2'b00;
      end
    end
  end

  // READ DATA
  logic rdata_clk;

  vmu_clock_gate u_rdata_gate (
    .clk       (cfg_clk),
    .enable    (rdata_load | cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

endmodule
