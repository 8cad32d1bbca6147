// Prime-banked strided vector memory slice.
module orne_vmu
  import vmu_pkg::request_t;
  import vmu_pkg::bank_request_t;
  import vmu_pkg::bank_return_t;
  import vmu_pkg::slot_desc_t;
  import vmu_pkg::element_done_t;
  import vmu_pkg::error_info_t;
  import vmu_pkg::BANKS;
  import vmu_pkg::LANES;
  import vmu_pkg::SCAN_CHAINS;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // request and store data, west
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_store,
  input  logic [1:0]             req_tag,
  input  logic [10:0]            req_base,
  input  logic [10:0]            req_stride,
  input  logic [6:0]             req_len,
  input  logic                   st_valid,
  output logic                   st_ready,
  input  logic [255:0]           st_data,

  // load data, east
  output logic                   ld_valid,
  input  logic                   ld_ready,
  output logic [255:0]           ld_data,
  output logic [1:0]             ld_tag,
  output logic [3:0]             ld_mask,
  output logic                   ld_last,
  output logic                   ld_error,

  // register port, south
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The chains are stitched after placement, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // RESETS
  logic clk_rst;
  logic cfg_rst;

  vmu_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (clk_rst)
  );

  vmu_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // REQUEST PORT
  logic         enable;
  logic         request_valid;
  request_t     request;
  logic         request_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_ready;
  logic         req_stall;

  vmu_req_port u_req_port (
    .clk           (clk),
    .rst           (clk_rst),
    .enable_cfg    (enable),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_store     (req_store),
    .req_tag       (req_tag),
    .req_base      (req_base),
    .req_stride    (req_stride),
    .req_len       (req_len),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .request_valid (request_valid),
    .request       (request),
    .request_ready (request_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .req_stall     (req_stall)
  );

  // ADDRESS GENERATOR
  bank_request_t    bank_request [BANKS];
  logic [BANKS-1:0] queue_credit;
  slot_desc_t       slot_desc;
  logic             slot_free;
  logic             bank_stall;
  logic             store_stall;
  logic             error_valid;
  error_info_t      error_info;

  vmu_addr_gen u_addr_gen (
    .clk           (clk),
    .rst           (clk_rst),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request       (request),
    .request_ready (request_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .bank_request  (bank_request),
    .queue_credit  (queue_credit),
    .slot_desc     (slot_desc),
    .slot_free     (slot_free),
    .bank_stall    (bank_stall),
    .store_stall   (store_stall),
    .error_valid   (error_valid),
    .error_info    (error_info)
  );

  // BANKS
  bank_return_t bank_return [BANKS];
  logic         recv_credit [BANKS];

  for (genvar index = 0; index < BANKS; index++) begin : bank
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;

    vmu_bank_queue #(
      .BANK (index)
    ) u_queue (
      .clk          (clk),
      .rst          (clk_rst),
      .scan_en      (scan_en),
      .bank_request (bank_request[index]),
      .queue_credit (queue_credit[index]),
      .recv_credit  (recv_credit[index]),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata),
      .sram_rdata   (sram_rdata),
      .bank_return  (bank_return[index])
    );

    vmu_bank_sram u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .ce        (sram_ce),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (sram_rdata)
    );
  end

  // RETURN PATH
  logic          buf_wen [LANES];
  logic [6:0]    buf_waddr [LANES];
  logic [63:0]   buf_wdata [LANES];
  element_done_t element_done [LANES];

  vmu_return u_return (
    .clk          (clk),
    .rst          (clk_rst),
    .scan_en      (scan_en),
    .bank_return  (bank_return),
    .recv_credit  (recv_credit),
    .buf_wen      (buf_wen),
    .buf_waddr    (buf_waddr),
    .buf_wdata    (buf_wdata),
    .element_done (element_done)
  );

  // ELEMENT BUFFER
  logic        buf_ren;
  logic [6:0]  buf_raddr;
  logic [63:0] buf_rdata [LANES];
  logic        load_stall;

  for (genvar index = 0; index < LANES; index++) begin : buffer
    vmu_buffer_sram u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .wen       (buf_wen[index]),
      .waddr     (buf_waddr[index]),
      .wdata     (buf_wdata[index]),
      .ren       (buf_ren),
      .raddr     (buf_raddr),
      .rdata     (buf_rdata[index])
    );
  end

  vmu_elem_buffer u_elem_buffer (
    .clk          (clk),
    .rst          (clk_rst),
    .scan_en      (scan_en),
    .slot_desc    (slot_desc),
    .element_done (element_done),
    .buf_ren      (buf_ren),
    .buf_raddr    (buf_raddr),
    .buf_rdata    (buf_rdata),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .ld_tag       (ld_tag),
    .ld_mask      (ld_mask),
    .ld_last      (ld_last),
    .ld_error     (ld_error),
    .slot_free    (slot_free),
    .load_stall   (load_stall)
  );

  // REGISTERS AND COUNTERS
  logic        snapshot_req;
  logic [2:0]  snapshot_select;
  logic [1:0]  snapshot_clear;
  logic        snapshot_ack;
  logic [31:0] snapshot_data;

  vmu_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .clk_reset       (clk_rst),
    .snapshot_req    (snapshot_req),
    .snapshot_select (snapshot_select),
    .snapshot_clear  (snapshot_clear),
    .snapshot_ack    (snapshot_ack),
    .snapshot_data   (snapshot_data)
  );

  vmu_counters u_counters (
    .clk             (clk),
    .rst             (clk_rst),
    .scan_en         (scan_en),
    .req_stall       (req_stall),
    .bank_stall      (bank_stall),
    .store_stall     (store_stall),
    .load_stall      (load_stall),
    .error_valid     (error_valid),
    .error_info      (error_info),
    .snapshot_req    (snapshot_req),
    .snapshot_select (snapshot_select),
    .snapshot_clear  (snapshot_clear),
    .snapshot_ack    (snapshot_ack),
    .snapshot_data   (snapshot_data)
  );

endmodule
