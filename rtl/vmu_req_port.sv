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
  // The head entry feeds the generator straight from its register, and the
  // spare entry refills it, so no read mux sits in front of the decode.
  request_t   request_in;
  logic       request_write;
  logic       request_read;
  logic [1:0] request_count_q;
  logic [1:0] request_count_next;
  logic       request_ready_q;
  logic       request_head_load;
  logic       request_spare_load;
  logic       request_head_clk;
  logic       request_spare_clk;
  request_t   request_head_q;
  request_t   request_spare_q;

  assign request_in.store  = req_store;
  assign request_in.tag    = req_tag;
  assign request_in.base   = req_base;
  assign request_in.stride = req_stride;
  assign request_in.len    = req_len;

  assign req_ready     = request_ready_q & ~rst;
  assign request_write = req_valid & req_ready;
  assign request_valid = request_count_q != 2'd0;
  assign request_read  = request_valid & request_ready;
  assign request       = request_head_q;

  always_comb begin
    request_count_next = request_count_q;
    if (request_write & ~request_read) begin
      request_count_next = request_count_q + 2'd1;
    end else if (~request_write & request_read) begin
      request_count_next = request_count_q - 2'd1;
    end
  end

  assign request_head_load  = (request_write & (request_count_q == 2'd0))
                            | (request_write & request_read & (request_count_q == 2'd1))
                            | (request_read & (request_count_q == 2'd2));
  assign request_spare_load = request_write & ~request_read & (request_count_q == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count_q <= 2'd0;
      request_ready_q <= 1'b0;
    end else begin
      request_count_q <= request_count_next;
      request_ready_q <= enable & (request_count_next != 2'd2);
    end
  end

  vmu_clock_gate u_request_head_gate (
    .clk       (clk),
    .enable    (rst | request_head_load),
    .scan_en   (scan_en),
    .gated_clk (request_head_clk)
  );

  always_ff @(posedge request_head_clk) begin
    if (rst) begin
      request_head_q <= '0;
    end else if (request_count_q == 2'd2) begin
      request_head_q <= request_spare_q;
    end else begin
      request_head_q <= request_in;
    end
  end

  vmu_clock_gate u_request_spare_gate (
    .clk       (clk),
    .enable    (rst | request_spare_load),
    .scan_en   (scan_en),
    .gated_clk (request_spare_clk)
  );

  always_ff @(posedge request_spare_clk) begin
    if (rst) begin
      request_spare_q <= '0;
    end else begin
      request_spare_q <= request_in;
    end
  end

  // STORE BEAT SKID
  // Beat entries are not reset, because the occupancy count alone
  // says whether they hold data.
  logic         beat_write;
  logic         beat_read;
  logic [1:0]   beat_count_q;
  logic [1:0]   beat_count_next;
  logic         beat_ready_q;
  logic         beat_head_load;
  logic         beat_spare_load;
  logic         beat_head_clk;
  logic         beat_spare_clk;
  logic [255:0] beat_head_q;
  logic [255:0] beat_spare_q;

  assign st_ready   = beat_ready_q & ~rst;
  assign beat_write = st_valid & st_ready;
  assign beat_valid = beat_count_q != 2'd0;
  assign beat_read  = beat_valid & beat_ready;
  assign beat_data  = beat_head_q;

  always_comb begin
    beat_count_next = beat_count_q;
    if (beat_write & ~beat_read) begin
      beat_count_next = beat_count_q + 2'd1;
    end else if (~beat_write & beat_read) begin
      beat_count_next = beat_count_q - 2'd1;
    end
  end

  assign beat_head_load  = (beat_write & (beat_count_q == 2'd0))
                         | (beat_write & beat_read & (beat_count_q == 2'd1))
                         | (beat_read & (beat_count_q == 2'd2));
  assign beat_spare_load = beat_write & ~beat_read & (beat_count_q == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count_q <= 2'd0;
      beat_ready_q <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      beat_ready_q <= beat_count_next != 2'd2;
    end
  end

  vmu_clock_gate u_beat_head_gate (
    .clk       (clk),
    .enable    (beat_head_load),
    .scan_en   (scan_en),
    .gated_clk (beat_head_clk)
  );

  always_ff @(posedge beat_head_clk) begin
    if (beat_count_q == 2'd2) begin
      beat_head_q <= beat_spare_q;
    end else begin
      beat_head_q <= st_data;
    end
  end

  vmu_clock_gate u_beat_spare_gate (
    .clk       (clk),
    .enable    (beat_spare_load),
    .scan_en   (scan_en),
    .gated_clk (beat_spare_clk)
  );

  always_ff @(posedge beat_spare_clk) begin
    beat_spare_q <= st_data;
  end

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
