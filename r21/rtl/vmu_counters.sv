// Stall counters, error capture and the clk side of the snapshot handshake.
module vmu_counters
  import vmu_pkg::error_info_t;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_stall,
  input  logic        bank_stall,
  input  logic        store_stall,
  input  logic        load_stall,
  input  logic        error_valid,
  input  error_info_t error_info,

  input  logic        snapshot_req,
  input  logic [2:0]  snapshot_select,
  input  logic [1:0]  snapshot_clear,
  output logic        snapshot_ack,
  output logic [31:0] snapshot_data
);

  // HANDSHAKE
  logic request_seen;
  logic capture;
  logic clear_error;
  logic clear_stalls;

  vmu_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (snapshot_req),
    .q   (request_seen)
  );

  // select and clear bits are stable while the request is high
  assign capture      = request_seen & ~snapshot_ack;
  assign clear_error  = capture & snapshot_clear[0];
  assign clear_stalls = capture & snapshot_clear[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else if (capture) begin
      snapshot_ack <= 1'b1;
    end else if (!request_seen) begin
      snapshot_ack <= 1'b0;
    end
  end

  // STALL COUNTERS
  logic [31:0] req_stalls_q;
  logic [31:0] bank_stalls_q;
  logic [31:0] store_stalls_q;
  logic [31:0] load_stalls_q;

  // A counter at all ones stays there while its condition is true, so that
  // all ones reads as "at least this many" (release 1.3.1; earlier releases
  // wrap to zero). The clear and the clk reset still win in the same cycle.
  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
    if (&count) begin
      saturating_increment = count;
    end else begin
      saturating_increment = count + 32'd1;
    end
  endfunction

  // A clear wins over an event in the same cycle. The request counter
  // stays on clk, because requests wait in most cycles of a busy port.
  always_ff @(posedge clk) begin
    if (rst || clear_stalls) begin
      req_stalls_q <= 32'd0;
    end else if (req_stall) begin
      req_stalls_q <= saturating_increment(req_stalls_q);
    end
  end

  logic bank_stall_clk;
  logic store_stall_clk;
  logic load_stall_clk;

  vmu_clock_gate u_bank_stall_gate (
    .clk       (clk),
    .enable    (bank_stall | clear_stalls | rst),
    .scan_en   (scan_en),
    .gated_clk (bank_stall_clk)
  );

  always_ff @(posedge bank_stall_clk) begin
    if (rst || clear_stalls) begin
      bank_stalls_q <= 32'd0;
    end else begin
      bank_stalls_q <= saturating_increment(bank_stalls_q);
    end
  end

  vmu_clock_gate u_store_stall_gate (
    .clk       (clk),
    .enable    (store_stall | clear_stalls | rst),
    .scan_en   (scan_en),
    .gated_clk (store_stall_clk)
  );

  always_ff @(posedge store_stall_clk) begin
    if (rst || clear_stalls) begin
      store_stalls_q <= 32'd0;
    end else begin
      store_stalls_q <= saturating_increment(store_stalls_q);
    end
  end

  vmu_clock_gate u_load_stall_gate (
    .clk       (clk),
    .enable    (load_stall | clear_stalls | rst),
    .scan_en   (scan_en),
    .gated_clk (load_stall_clk)
  );

  always_ff @(posedge load_stall_clk) begin
    if (rst || clear_stalls) begin
      load_stalls_q <= 32'd0;
    end else begin
      load_stalls_q <= saturating_increment(load_stalls_q);
    end
  end

  // ERROR CAPTURE
  logic        error_held_q;
  error_info_t error_q;
  logic        overrun_q;
  logic        error_clk;

  vmu_clock_gate u_error_gate (
    .clk       (clk),
    .enable    ((error_valid & ~error_held_q) | clear_error | rst),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst || clear_error) begin
      error_held_q <= 1'b0;
      error_q      <= '0;
    end else begin
      error_held_q <= 1'b1;
      error_q      <= error_info;
    end
  end

  // A further error after the captured one
  always_ff @(posedge clk) begin
    if (rst || clear_error) begin
      overrun_q <= 1'b0;
    end else if (error_valid && error_held_q) begin
      overrun_q <= 1'b1;
    end
  end

  // HOLDING REGISTER
  logic [31:0] selected_word;

  always_comb begin
    case (snapshot_select)
      3'd2:    selected_word = {error_held_q, error_q.cause, error_q.store, error_q.tag, overrun_q, 18'd0, error_q.len};
      3'd3:    selected_word = {5'd0, error_q.stride, 5'd0, error_q.base};
      3'd4:    selected_word = req_stalls_q;
      3'd5:    selected_word = bank_stalls_q;
      3'd6:    selected_word = store_stalls_q;
      3'd7:    selected_word = load_stalls_q;
      default: selected_word = 32'd0;
    endcase
  end

  logic snapshot_clk;

  vmu_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // Not reset, so that a clk reset never moves data that cfg_clk may be sampling
  always_ff @(posedge snapshot_clk) begin
    snapshot_data <= selected_word;
  end

endmodule
