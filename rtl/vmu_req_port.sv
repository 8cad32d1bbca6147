// Skid registers between the west request and store ports and the address generator.
module vmu_req_port
  import vmu_pkg::request_t;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         enable_cfg,
  input  logic         scan_en,

  // west ports
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_store,
  input  logic [1:0]   req_tag,
  input  logic [10:0]  req_base,
  input  logic [10:0]  req_stride,
  input  logic [6:0]   req_len,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [255:0] st_data,

  // to the generator
  output logic         request_valid,
  output request_t     request,
  input  logic         request_ready,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_ready,

  output logic         req_stall
);

  // ENABLE SYNCHRONIZER
  logic enable;

  vmu_sync u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (enable_cfg),
    .q   (enable)
  );

  // REQUEST SKID
  request_t   request_in;
  logic       request_write;
  logic       request_read;
  logic [1:0] request_count_q;
  logic [1:0] request_count_next;
  logic       request_write_pointer_q;
  logic       request_read_pointer_q;
  logic       request_ready_q;
  request_t   request_entry [2];

  assign request_in.store  = req_store;
  assign request_in.tag    = req_tag;
  assign request_in.base   = req_base;
  assign request_in.stride = req_stride;
  assign request_in.len    = req_len;

  assign req_ready     = request_ready_q & ~rst;
  assign request_write = req_valid & req_ready;
  assign request_valid = request_count_q != 2'd0;
  assign request_read  = request_valid & request_ready;

  always_comb begin
    request_count_next = request_count_q;
    if (request_write & ~request_read) begin
      request_count_next = request_count_q + 2'd1;
    end else if (~request_write & request_read) begin
      request_count_next = request_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count_q         <= 2'd0;
      request_write_pointer_q <= 1'b0;
      request_read_pointer_q  <= 1'b0;
      request_ready_q         <= 1'b0;
    end else begin
      request_count_q <= request_count_next;
      if (request_write) begin
        request_write_pointer_q <= ~request_write_pointer_q;
      end
      if (request_read) begin
        request_read_pointer_q <= ~request_read_pointer_q;
      end
      request_ready_q <= enable & (request_count_next != 2'd2);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : request_skid
    logic     entry_clk;
    request_t entry_q;

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (request_write & (request_write_pointer_q == entry[0]))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= request_in;
      end
    end

    assign request_entry[entry] = entry_q;
  end

  assign request = request_entry[request_read_pointer_q];

  // STORE BEAT SKID
  // Beat entries are not reset, because the occupancy count alone
  // says whether they hold data.
  logic         beat_write;
  logic         beat_read;
  logic [1:0]   beat_count_q;
  logic [1:0]   beat_count_next;
  logic         beat_write_pointer_q;
  logic         beat_read_pointer_q;
  logic         beat_ready_q;
  logic [255:0] beat_entry [2];

  assign st_ready   = beat_ready_q & ~rst;
  assign beat_write = st_valid & st_ready;
  assign beat_valid = beat_count_q != 2'd0;
  assign beat_read  = beat_valid & beat_ready;

  always_comb begin
    beat_count_next = beat_count_q;
    if (beat_write & ~beat_read) begin
      beat_count_next = beat_count_q + 2'd1;
    end else if (~beat_write & beat_read) begin
      beat_count_next = beat_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count_q         <= 2'd0;
      beat_write_pointer_q <= 1'b0;
      beat_read_pointer_q  <= 1'b0;
      beat_ready_q         <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      if (beat_write) begin
        beat_write_pointer_q <= ~beat_write_pointer_q;
      end
      if (beat_read) begin
        beat_read_pointer_q <= ~beat_read_pointer_q;
      end
      beat_ready_q <= beat_count_next != 2'd2;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : beat_skid
    logic         entry_clk;
    logic [255:0] entry_q;

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_write & (beat_write_pointer_q == entry[0])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= st_data;
    end

    assign beat_entry[entry] = entry_q;
  end

  assign beat_data = beat_entry[beat_read_pointer_q];

  // STALL PULSE
  always_ff @(posedge clk) begin
    if (rst) begin
      req_stall <= 1'b0;
    end else begin
      req_stall <= req_valid & ~req_ready;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(request_write && request_count_q == 2'd2 && !request_read))
        else $error("request skid overflow");
      assert (!(beat_write && beat_count_q == 2'd2 && !beat_read))
        else $error("store beat skid overflow");
    end
  end

endmodule
