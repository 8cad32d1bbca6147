// Bank queues and receive FIFOs under the generator's one-group-a-cycle property.
module queue_return_props
  import vmu_pkg::bank_request_t;
  import vmu_pkg::bank_return_t;
  import vmu_pkg::element_done_t;
  import vmu_pkg::BANKS;
  import vmu_pkg::LANES;
  import vmu_pkg::RECV_DEPTH;
(
  input logic          clk,
  input logic          rst,
  input bank_request_t bank_request [BANKS],
  input logic [63:0]   sram_rdata [BANKS]
);

  logic          queue_credit [BANKS];
  logic          recv_credit [BANKS];
  bank_return_t  bank_return [BANKS];
  logic          buf_wen [LANES];
  logic [6:0]    buf_waddr [LANES];
  logic [63:0]   buf_wdata [LANES];
  element_done_t element_done [LANES];

  // DESIGN
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;

    vmu_bank_queue #(
      .BANK (b)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .bank_request (bank_request[b]),
      .queue_credit (queue_credit[b]),
      .recv_credit  (recv_credit[b]),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata),
      .sram_rdata   (sram_rdata[b]),
      .bank_return  (bank_return[b])
    );
  end

  vmu_return u_return (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .bank_return  (bank_return),
    .recv_credit  (recv_credit),
    .buf_wen      (buf_wen),
    .buf_waddr    (buf_waddr),
    .buf_wdata    (buf_wdata),
    .element_done (element_done)
  );

  // RESET SEEN
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen & ~rst;

  // GENERATOR GROUPS
  // The bank requests of one cycle go to different buffer SRAMs (proved
  // for the generator by the group_lanes task).
  always_comb begin
    if (checking) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int c = b + 1; c < BANKS; c++) begin
          assume (!(bank_request[b].valid && bank_request[c].valid
                    && bank_request[b].index[1:0] == bank_request[c].index[1:0]));
        end
      end
    end
  end

  // REQUEST HISTORY
  // What each bank took one to five cycles ago, and in which lane.
  logic       taken [BANKS][1:5];
  logic       loaded [BANKS][1:5];
  logic [1:0] lane [BANKS][1:5];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      taken[b][1] <= bank_request[b].valid & ~rst;
      loaded[b][1] <= bank_request[b].valid & ~bank_request[b].store & ~rst;
      lane[b][1] <= bank_request[b].index[1:0];
      for (int k = 2; k <= 5; k++) begin
        taken[b][k] <= taken[b][k-1] & ~rst;
        loaded[b][k] <= loaded[b][k-1] & ~rst;
        lane[b][k] <= lane[b][k-1];
      end
    end
  end

  // BANK QUEUES
  // Every entry issues in the cycle after it is written, so a queue holds at
  // most the request of the last cycle, and a load issued k cycles ago is k
  // steps along the return path.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [15:0] head;
    logic [15:0] tail;

    assign head = bank[b].u_queue.head;
    assign tail = bank[b].u_queue.tail;

    always_ff @(posedge clk) begin
      if (checking) begin
        queue_issues: assert (bank[b].u_queue.count == '0 || bank[b].u_queue.issue);
        queue_count: assert (bank[b].u_queue.count == 5'(taken[b][1]));
        queue_head_one_hot: assert (head != '0 && (head & (head - 1'b1)) == '0);
        queue_tail: assert (tail == (taken[b][1] ? {head[14:0], head[15]} : head));
        queue_head_entry: assert (!taken[b][1] || (bank[b].u_queue.head_entry.store == !loaded[b][1]
                                                    && bank[b].u_queue.head_entry.index[1:0] == lane[b][1]));
        queue_read: assert (bank[b].u_queue.read_pending == loaded[b][2]
                            && (!loaded[b][2] || bank[b].u_queue.read_index[1:0] == lane[b][2]));
        queue_return: assert (bank[b].u_queue.bank_return.valid == loaded[b][3]
                              && (!loaded[b][3] || bank[b].u_queue.bank_return.index[1:0] == lane[b][3]));
        queue_receive_credits: assert (32'(bank[b].u_queue.receive_credits) + 32'(loaded[b][2]) + 32'(loaded[b][3])
                                       + 32'(u_return.g_fifo[b].count) + 32'(recv_credit[b]) == 32'(RECV_DEPTH));
      end
    end
  end

  // RECEIVE FIFOS
  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    logic [6:0] read_pointer;
    logic [6:0] write_pointer;

    assign read_pointer = u_return.g_fifo[b].read_pointer;
    assign write_pointer = u_return.g_fifo[b].write_pointer;

    always_ff @(posedge clk) begin
      if (checking) begin
        fifo_pops: assert (!u_return.head_valid[b] || u_return.pop[b]);
        fifo_count: assert (u_return.g_fifo[b].count == 3'(loaded[b][4]));
        fifo_read_one_hot: assert (read_pointer != '0 && (read_pointer & (read_pointer - 1'b1)) == '0);
        fifo_write: assert (write_pointer == (loaded[b][4] ? {read_pointer[5:0], read_pointer[6]} : read_pointer));
        fifo_head: assert (!loaded[b][4] || u_return.head[b].index[1:0] == lane[b][4]);
        fifo_credit: assert (recv_credit[b] == loaded[b][5]);
      end
    end
  end

  // LANES OF PAST GROUPS
  for (genvar b = 0; b < BANKS; b++) begin : g_history
    for (genvar k = 1; k <= 5; k++) begin : g_age
      always_ff @(posedge clk) begin
        if (checking) begin
          load_is_taken: assert (!loaded[b][k] || taken[b][k]);
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_first
    for (genvar c = b + 1; c < BANKS; c++) begin : g_second
      for (genvar k = 1; k <= 4; k++) begin : g_age
        always_ff @(posedge clk) begin
          if (checking) begin
            past_lanes_differ: assert (!(taken[b][k] && taken[c][k] && lane[b][k] == lane[c][k]));
          end
        end
      end
    end
  end

  // BUFFER ARBITERS
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [BANKS-1:0] request;

    assign request = u_return.request[j];

    always_ff @(posedge clk) begin
      if (checking) begin
        one_request: assert ((request & (request - 1'b1)) == '0);
      end
    end
  end

endmodule
