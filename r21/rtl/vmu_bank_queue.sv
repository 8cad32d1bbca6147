// Request queue of one bank, issuing its oldest entry to the bank SRAM.
module vmu_bank_queue
  import vmu_pkg::bank_request_t;
  import vmu_pkg::bank_return_t;
  import vmu_pkg::QUEUE_DEPTH;
  import vmu_pkg::RECV_DEPTH;
#(
  parameter int BANK = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  bank_request_t bank_request,
  output logic          queue_credit,
  input  logic          recv_credit,
  output logic          sram_ce,
  output logic          sram_we,
  output logic [7:0]    sram_addr,
  output logic [63:0]   sram_wdata,
  input  logic [63:0]   sram_rdata,
  output bank_return_t  bank_return
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(RECV_DEPTH + 1);

  typedef struct packed {
    logic        store;
    logic [7:0]  row;
    logic [2:0]  slot;
    logic [5:0]  index;
    logic [63:0] data;
  } queue_entry_t;

  logic [QUEUE_DEPTH-1:0]  tail;              // one-hot write pointer
  logic [QUEUE_DEPTH-1:0]  head;              // one-hot issue pointer
  logic [COUNT_WIDTH-1:0]  count;
  logic [CREDIT_WIDTH-1:0] receive_credits;
  logic [QUEUE_DEPTH-1:0]  entry_write;
  logic [QUEUE_DEPTH-1:0]  entry_clk;
  queue_entry_t            entry_selected [QUEUE_DEPTH];
  queue_entry_t            head_entry;
  logic                    queue_not_empty;
  logic                    credit_available;
  logic                    issue;
  logic                    load_issue;
  logic                    read_pending;
  logic [2:0]              read_slot;
  logic [5:0]              read_index;
  logic                    tail_clk;
  logic                    return_clk;

  // ENTRIES
  assign entry_write = bank_request.valid ? tail : '0;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    queue_entry_t value;

    vmu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[i] | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value.store <= bank_request.store;
      value.row <= bank_request.row;
      value.slot <= bank_request.slot;
      value.index <= bank_request.index;
      value.data <= bank_request.data;
    end

    assign entry_selected[i] = value & {$bits(queue_entry_t){head[i]}};
  end

  // HEAD SELECT
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_entry = head_entry | entry_selected[i];
    end
  end

  // PICK
  // Only a load takes a receive FIFO credit, so a store at the head issues even with none left.
  assign queue_not_empty = (count != '0);
  assign credit_available = (receive_credits != '0);
  assign issue = queue_not_empty & (head_entry.store | credit_available);
  assign load_issue = issue & ~head_entry.store;

  // SRAM PINS
  assign sram_ce = issue;
  assign sram_we = head_entry.store;
  assign sram_addr = head_entry.row;
  assign sram_wdata = head_entry.data;

  // POINTERS AND CREDITS
  vmu_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (bank_request.valid | rst),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (rst) begin
      tail <= QUEUE_DEPTH'(1);
    end else begin
      tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
    end
  end

  // The head pointer stays on clk, because issue is the one-cycle pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= QUEUE_DEPTH'(1);
      count <= '0;
      receive_credits <= CREDIT_WIDTH'(RECV_DEPTH);
      queue_credit <= 1'b0;
    end else begin
      if (issue) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(bank_request.valid) - COUNT_WIDTH'(issue);
      receive_credits <= receive_credits + CREDIT_WIDTH'(recv_credit) - CREDIT_WIDTH'(load_issue);
      queue_credit <= issue;
    end
  end

  // SEND REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      bank_return.valid <= 1'b0;
    end else begin
      read_pending <= load_issue;
      bank_return.valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= head_entry.slot;
    read_index <= head_entry.index;
  end

  // The return payload loads only with its valid, because the receive FIFO reads it only then.
  vmu_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    bank_return.slot <= read_slot;
    bank_return.index <= read_index;
    bank_return.data <= sram_rdata;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bank_request.valid && count == COUNT_WIDTH'(QUEUE_DEPTH)))
        else $error("bank %0d: queue written while full", BANK);
      assert (!(recv_credit && !load_issue && receive_credits == CREDIT_WIDTH'(RECV_DEPTH)))
        else $error("bank %0d: receive credits above %0d", BANK, RECV_DEPTH);
    end
  end

endmodule
