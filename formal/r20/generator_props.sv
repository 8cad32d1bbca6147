// Address generator: the lanes of each group, and its queue credits with queues that issue at once.
module generator_props
  import vmu_pkg::request_t;
  import vmu_pkg::bank_request_t;
  import vmu_pkg::slot_desc_t;
  import vmu_pkg::error_info_t;
  import vmu_pkg::BANKS;
  import vmu_pkg::QUEUE_DEPTH;
(
  input logic         clk,
  input logic         rst,
  input logic         request_valid,
  input request_t     request,
  input logic         beat_valid,
  input logic [255:0] beat_data,
  input logic         slot_free,
  input logic         recv_credit [BANKS],
  input logic [63:0]  sram_rdata [BANKS]
);

  bank_request_t    bank_request [BANKS];
  logic [BANKS-1:0] queue_credit;
  slot_desc_t       slot_desc;
  error_info_t      error_info;
  logic             request_ready;
  logic             beat_ready;
  logic             bank_stall;
  logic             store_stall;
  logic             error_valid;

  // DESIGN
  vmu_addr_gen u_addr_gen (
    .clk           (clk),
    .rst           (rst),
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

`ifdef WITH_QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : bank
    vmu_bank_queue #(
      .BANK (b)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .bank_request (bank_request[b]),
      .queue_credit (queue_credit[b]),
      .recv_credit  (recv_credit[b]),
      .sram_ce      (),
      .sram_we      (),
      .sram_addr    (),
      .sram_wdata   (),
      .sram_rdata   (sram_rdata[b]),
      .bank_return  ()
    );
  end
`endif

  // RESET SEEN
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen & ~rst;

`ifdef WITH_QUEUES
  // QUEUES ISSUE AT ONCE
  // The queue_return task proves this for the queues and receive FIFOs.
  for (genvar b = 0; b < BANKS; b++) begin : g_issue
    always_comb begin
      if (checking) begin
        assume (bank[b].u_queue.count == '0 || bank[b].u_queue.issue);
      end
    end
  end

  // QUEUE CREDITS
  // A credit is out for the request on the bus, the entry in the queue and
  // the credit on its way back, at most one of each.
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    always_ff @(posedge clk) begin
      if (checking) begin
        queue_holds_one: assert (bank[b].u_queue.count <= 5'd1);
        credits_conserved: assert (32'(u_addr_gen.free_count_q[b]) + 32'(bank_request[b].valid) + 32'(bank[b].u_queue.count)
                                   + 32'(queue_credit[b]) == 32'(QUEUE_DEPTH));
        queue_credit_left: assert (u_addr_gen.free_count_q[b] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      no_bank_stall: assert (!bank_stall);
    end
  end
`else
  // DECODE SLOT
  // The decode register's slot is used only for a group that it sends, and
  // it holds a request only after one was taken since the reset.
  logic taken_since_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_since_reset <= 1'b0;
    end else if (u_addr_gen.take) begin
      taken_since_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      decode_slot_after_take: assert (!(u_addr_gen.send && !u_addr_gen.current_valid_q) || taken_since_reset);
    end
  end

  // GROUP LANES
  for (genvar b = 0; b < BANKS; b++) begin : g_first
    for (genvar c = b + 1; c < BANKS; c++) begin : g_second
      always_ff @(posedge clk) begin
        if (checking) begin
          group_lanes_differ: assert (!(bank_request[b].valid && bank_request[c].valid
                                        && bank_request[b].index[1:0] == bank_request[c].index[1:0]));
        end
      end
    end
  end
`endif

endmodule
