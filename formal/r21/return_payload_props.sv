// Bank queues and receive FIFOs: each buffer write carries the slot and index of the load taken four cycles before.
module return_payload_props
  import vmu_pkg::bank_request_t;
  import vmu_pkg::BANKS;
  import vmu_pkg::LANES;
(
  input logic          clk,
  input logic          rst,
  input bank_request_t bank_request [BANKS],
  input logic [63:0]   sram_rdata [BANKS]
);

  // DESIGN AND LANE PROPERTIES
  queue_return_props u_base (
    .clk          (clk),
    .rst          (rst),
    .bank_request (bank_request),
    .sram_rdata   (sram_rdata)
  );

  logic checking;

  assign checking = u_base.checking;

  // PAYLOAD HISTORY
  logic [2:0] slot [BANKS][1:4];
  logic [5:0] index [BANKS][1:4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      slot[b][1] <= bank_request[b].slot;
      index[b][1] <= bank_request[b].index;
      for (int k = 2; k <= 4; k++) begin
        slot[b][k] <= slot[b][k-1];
        index[b][k] <= index[b][k-1];
      end
    end
  end

  // PAYLOAD ALONG THE PATH
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (checking) begin
        queue_head_payload: assert (!u_base.taken[b][1] || (u_base.bank[b].u_queue.head_entry.slot == slot[b][1]
                                                             && u_base.bank[b].u_queue.head_entry.index == index[b][1]));
        read_payload: assert (!u_base.loaded[b][2] || (u_base.bank[b].u_queue.read_slot == slot[b][2]
                                                       && u_base.bank[b].u_queue.read_index == index[b][2]));
        return_payload: assert (!u_base.loaded[b][3] || (u_base.bank[b].u_queue.bank_return.slot == slot[b][3]
                                                         && u_base.bank[b].u_queue.bank_return.index == index[b][3]));
        fifo_payload: assert (!u_base.loaded[b][4] || (u_base.u_return.head[b].slot == slot[b][4]
                                                       && u_base.u_return.head[b].index == index[b][4]));
      end
    end
  end

  // BUFFER WRITES
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic       expected_valid;
    logic [2:0] expected_slot;
    logic [5:0] expected_index;

    always_comb begin
      expected_valid = 1'b0;
      expected_slot = '0;
      expected_index = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (u_base.loaded[b][4] && index[b][4][1:0] == 2'(j)) begin
          expected_valid = 1'b1;
          expected_slot = expected_slot | slot[b][4];
          expected_index = expected_index | index[b][4];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checking) begin
        write_after_four: assert (u_base.element_done[j].valid == expected_valid
                                  && (!expected_valid || (u_base.element_done[j].slot == expected_slot
                                                          && u_base.element_done[j].index == expected_index)));
        write_port: assert (u_base.buf_wen[j] == u_base.element_done[j].valid
                            && u_base.buf_waddr[j] == {u_base.element_done[j].slot, u_base.element_done[j].index[5:2]});
      end
    end
  end

endmodule
