// Generator and element buffer: a slot descriptor never arrives for a slot still in use.
module slot_count_props
  import vmu_pkg::request_t;
  import vmu_pkg::bank_request_t;
  import vmu_pkg::slot_desc_t;
  import vmu_pkg::element_done_t;
  import vmu_pkg::error_info_t;
  import vmu_pkg::BANKS;
  import vmu_pkg::LANES;
  import vmu_pkg::SLOTS;
(
  input logic             clk,
  input logic             rst,
  input logic             request_valid,
  input request_t         request,
  input logic             beat_valid,
  input logic [255:0]     beat_data,
  input logic [BANKS-1:0] queue_credit,
  input element_done_t    element_done [LANES],
  input logic [63:0]      buf_rdata [LANES],
  input logic             ld_ready
);

  bank_request_t bank_request [BANKS];
  slot_desc_t    slot_desc;
  error_info_t   error_info;
  logic          request_ready;
  logic          beat_ready;
  logic          bank_stall;
  logic          store_stall;
  logic          error_valid;
  logic          buf_ren;
  logic [6:0]    buf_raddr;
  logic          ld_valid;
  logic [255:0]  ld_data;
  logic [1:0]    ld_tag;
  logic [3:0]    ld_mask;
  logic          ld_last;
  logic          ld_error;
  logic          slot_free;
  logic          load_stall;

  // DESIGN
  vmu_addr_gen u_addr_gen (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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

  vmu_elem_buffer u_elem_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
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

  // RESET SEEN
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen & ~rst;

  // SLOTS ON THEIR WAY
  // A slot is free in the generator's count, or on its way as a descriptor,
  // held by a load, or behind the drain as a last beat or a slot-free pulse.
  logic [3:0] held;
  logic [3:0] last_beats;
  logic [3:0] in_use;
  logic [2:0] ring_end;
  logic [SLOTS-1:0] ring;
  logic [1:0] skid_last;

  always_comb begin
    held = '0;
    for (int s = 0; s < SLOTS; s++) begin
      held = held + 4'(u_elem_buffer.occupied[s]);
    end
  end

  // A skid entry holds a beat when both do, or when it is the one to be read next.
  logic [1:0] skid_held;

  assign skid_held[0] = (u_elem_buffer.skid_count == 2'd2) || (u_elem_buffer.skid_count == 2'd1 && !u_elem_buffer.skid_read);
  assign skid_held[1] = (u_elem_buffer.skid_count == 2'd2) || (u_elem_buffer.skid_count == 2'd1 && u_elem_buffer.skid_read);
  assign skid_last = 2'(skid_held[0] & u_elem_buffer.g_skid[0].value.last) + 2'(skid_held[1] & u_elem_buffer.g_skid[1].value.last);

  assign last_beats = 4'(u_elem_buffer.inflight_valid & u_elem_buffer.inflight_last)
                    + 4'(skid_last)
                    + 4'(u_elem_buffer.output_valid & u_elem_buffer.output_beat.last)
                    + 4'(slot_free);

  assign in_use = 4'(slot_desc.valid) + 4'(u_elem_buffer.new_load.valid) + held + last_beats;

  // Slots in use run in ring order from the read slot.
  logic [2:0] distance [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      distance[s] = 3'(s) - u_elem_buffer.read_slot;
      ring[s] = {1'b0, distance[s]} < held;
    end
  end

  assign ring_end = u_elem_buffer.read_slot + 3'(held);

  // PROPERTY
  always_ff @(posedge clk) begin
    if (checking) begin
      fill_slot_free: assert (!(u_elem_buffer.new_load.valid && u_elem_buffer.occupied[u_elem_buffer.fill_slot]));
    end
  end

  // HELPERS
  always_ff @(posedge clk) begin
    if (checking) begin
      slots_conserved: assert (32'(u_addr_gen.free_slots_q) + 32'(in_use) == 32'(SLOTS));
      slot_flag: assert (u_addr_gen.slot_available_q == (u_addr_gen.free_slots_q != '0));
      slots_in_ring: assert (u_elem_buffer.occupied == ring);
      fill_after_ring: assert (u_elem_buffer.fill_slot == ring_end);
      current_occupied: assert (u_elem_buffer.current.occupied == u_elem_buffer.occupied[u_elem_buffer.read_slot]);
      read_one_hot: assert (u_elem_buffer.read_slot_select == SLOTS'(1) << u_elem_buffer.read_slot);
      fill_one_hot: assert (u_elem_buffer.fill_slot_select == SLOTS'(1) << u_elem_buffer.fill_slot);
      skid_within: assert (u_elem_buffer.skid_count <= 2'd2);
      skid_pointers: assert (u_elem_buffer.skid_write == (u_elem_buffer.skid_read ^ (u_elem_buffer.skid_count == 2'd1)));
      output_room: assert (3'(u_elem_buffer.output_valid) + 3'(u_elem_buffer.skid_count) + 3'(u_elem_buffer.inflight_valid) <= 3'd3);
    end
  end

endmodule
