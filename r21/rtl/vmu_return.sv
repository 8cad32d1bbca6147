// Receive FIFOs for the seven bank return buses and the write arbiters of the four buffer SRAMs.
module vmu_return
  import vmu_pkg::bank_return_t;
  import vmu_pkg::element_done_t;
  import vmu_pkg::BANKS;
  import vmu_pkg::LANES;
  import vmu_pkg::RECV_DEPTH;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  bank_return_t  bank_return [BANKS],
  output logic          recv_credit [BANKS],
  output logic          buf_wen [LANES],
  output logic [6:0]    buf_waddr [LANES],
  output logic [63:0]   buf_wdata [LANES],
  output element_done_t element_done [LANES]
);

  localparam int COUNT_WIDTH = $clog2(RECV_DEPTH + 1);

  typedef struct packed {
    logic [2:0]  slot;
    logic [5:0]  index;
    logic [63:0] data;
  } fifo_entry_t;

  fifo_entry_t      head [BANKS];              // oldest entry of each FIFO
  logic             head_valid [BANKS];
  logic [BANKS-1:0] request [LANES];
  logic [BANKS-1:0] grant [LANES];
  logic             pop [BANKS];

  // RECEIVE FIFOS
  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    logic [RECV_DEPTH-1:0]  write_pointer;      // one-hot
    logic [RECV_DEPTH-1:0]  read_pointer;       // one-hot
    logic [COUNT_WIDTH-1:0] count;
    logic [RECV_DEPTH-1:0]  entry_write;
    fifo_entry_t            entry_selected [RECV_DEPTH];
    logic                   write_clk;
    logic                   read_clk;

    assign entry_write = bank_return[b].valid ? write_pointer : '0;

    for (genvar e = 0; e < RECV_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      fifo_entry_t value;

      vmu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_write[e] | rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value.slot <= bank_return[b].slot;
        value.index <= bank_return[b].index;
        value.data <= bank_return[b].data;
      end

      assign entry_selected[e] = value & {$bits(fifo_entry_t){read_pointer[e]}};
    end

    always_comb begin
      head[b] = '0;
      for (int e = 0; e < RECV_DEPTH; e++) begin
        head[b] = head[b] | entry_selected[e];
      end
    end

    assign head_valid[b] = (count != '0);

    // Each head asks for one buffer only, so at most one lane grants it.
    always_comb begin
      pop[b] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        pop[b] = pop[b] | grant[j][b];
      end
    end

    // POINTERS
    vmu_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (bank_return[b].valid | rst),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (rst) begin
        write_pointer <= RECV_DEPTH'(1);
      end else begin
        write_pointer <= {write_pointer[RECV_DEPTH-2:0], write_pointer[RECV_DEPTH-1]};
      end
    end

    vmu_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (pop[b] | rst),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (rst) begin
        read_pointer <= RECV_DEPTH'(1);
      end else begin
        read_pointer <= {read_pointer[RECV_DEPTH-2:0], read_pointer[RECV_DEPTH-1]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        recv_credit[b] <= 1'b0;
      end else begin
        count <= count + COUNT_WIDTH'(bank_return[b].valid) - COUNT_WIDTH'(pop[b]);
        recv_credit[b] <= pop[b];
      end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(bank_return[b].valid && count == COUNT_WIDTH'(RECV_DEPTH)))
          else $error("receive FIFO %0d written while full", b);
        assert (!(pop[b] && count == '0))
          else $error("receive FIFO %0d popped while empty", b);
      end
    end
  end

  // BUFFER ARBITERS
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [BANKS-1:0] priority_mask;            // banks after the last winner
    logic [BANKS-1:0] masked_request;
    logic [2:0]       winner_slot;
    logic [3:0]       winner_row;
    logic [63:0]      winner_data;

    for (genvar b = 0; b < BANKS; b++) begin : g_request
      assign request[j][b] = head_valid[b] & (head[b].index[1:0] == 2'(j));
    end

    // Round robin: lowest requesting bank above the last winner, else lowest of all
    assign masked_request = request[j] & priority_mask;
    assign grant[j] = (masked_request != '0) ? (masked_request & (~masked_request + 1'b1)) : (request[j] & (~request[j] + 1'b1));

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else if (request[j] != '0) begin
        priority_mask <= ~(grant[j] | (grant[j] - 1'b1));
      end
    end

    always_comb begin
      winner_slot = '0;
      winner_row = '0;
      winner_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        winner_slot = winner_slot | (head[b].slot & {3{grant[j][b]}});
        winner_row = winner_row | (head[b].index[5:2] & {4{grant[j][b]}});
        winner_data = winner_data | (head[b].data & {64{grant[j][b]}});
      end
    end

    // BUFFER WRITE
    assign buf_wen[j] = (grant[j] != '0);
    assign buf_waddr[j] = {winner_slot, winner_row};
    assign buf_wdata[j] = winner_data;

    assign element_done[j].valid = buf_wen[j];
    assign element_done[j].slot = winner_slot;
    assign element_done[j].index = {winner_row, 2'(j)};
  end

endmodule
