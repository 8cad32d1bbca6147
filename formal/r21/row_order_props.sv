// Generator and element buffer: the drain sees no completion of its slot for another row of a lane that it waits for.
module row_order_props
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
  input logic [63:0]      buf_rdata [LANES],
  input logic             ld_ready,
  input logic [2:0]       slot                  // watched slot, fixed for a run
);

  localparam int BEATS = 16;

  bank_request_t bank_request [BANKS];
  slot_desc_t    slot_desc;
  error_info_t   error_info;
  element_done_t element_done [LANES];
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

  // GENERATOR GROUPS
  // The bank requests of one cycle go to different buffer lanes (proved by
  // the group_lanes task).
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

  // RETURN PATH
  // Each load's buffer write comes four cycles after its bank request, with
  // its slot and index, and a reset drops what is on its way (proved for the
  // bank queues and receive FIFOs by the return_payload task).
  logic       loaded [BANKS][1:4];
  logic [2:0] loaded_slot [BANKS][1:4];
  logic [5:0] loaded_index [BANKS][1:4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      loaded[b][1] <= bank_request[b].valid & ~bank_request[b].store & ~rst;
      loaded_slot[b][1] <= bank_request[b].slot;
      loaded_index[b][1] <= bank_request[b].index;
      for (int k = 2; k <= 4; k++) begin
        loaded[b][k] <= loaded[b][k-1] & ~rst;
        loaded_slot[b][k] <= loaded_slot[b][k-1];
        loaded_index[b][k] <= loaded_index[b][k-1];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_first
    for (genvar c = b + 1; c < BANKS; c++) begin : g_second
      for (genvar k = 1; k <= 4; k++) begin : g_age
        always_ff @(posedge clk) begin
          if (checking) begin
            past_lanes_differ: assert (!(loaded[b][k] && loaded[c][k] && loaded_index[b][k][1:0] == loaded_index[c][k][1:0]));
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      element_done[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (loaded[b][4] && loaded_index[b][4][1:0] == 2'(j)) begin
          element_done[j].valid = 1'b1;
          element_done[j].slot = element_done[j].slot | loaded_slot[b][4];
          element_done[j].index = element_done[j].index | loaded_index[b][4];
        end
      end
    end
  end

  // SLOT ACCOUNTING (as in the slot_count task)
  logic [3:0]       held;
  logic [3:0]       last_beats;
  logic [3:0]       in_use;
  logic [2:0]       distance [SLOTS];
  logic [SLOTS-1:0] ring;
  logic [1:0]       skid_held;
  logic [1:0]       skid_last;

  always_comb begin
    held = '0;
    for (int s = 0; s < SLOTS; s++) begin
      held = held + 4'(u_elem_buffer.occupied[s]);
    end
  end

  assign skid_held[0] = (u_elem_buffer.skid_count == 2'd2) || (u_elem_buffer.skid_count == 2'd1 && !u_elem_buffer.skid_read);
  assign skid_held[1] = (u_elem_buffer.skid_count == 2'd2) || (u_elem_buffer.skid_count == 2'd1 && u_elem_buffer.skid_read);
  assign skid_last = 2'(skid_held[0] & u_elem_buffer.g_skid[0].value.last) + 2'(skid_held[1] & u_elem_buffer.g_skid[1].value.last);

  assign last_beats = 4'(u_elem_buffer.inflight_valid & u_elem_buffer.inflight_last)
                    + 4'(skid_last)
                    + 4'(u_elem_buffer.output_valid & u_elem_buffer.output_beat.last)
                    + 4'(slot_free);

  assign in_use = 4'(slot_desc.valid) + 4'(u_elem_buffer.new_load.valid) + held + last_beats;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      distance[s] = 3'(s) - u_elem_buffer.read_slot;
      ring[s] = {1'b0, distance[s]} < held;
    end
  end

  // Slots given to loads run in ring order from the read slot to the
  // generator's slot pointer, the one in the decode register last. The
  // watched slot's load in the current register is older.
  logic [3:0] allocated;
  logic [2:0] current_distance;

  assign allocated = held + 4'(u_elem_buffer.new_load.valid) + 4'(slot_desc.valid);
  assign current_distance = u_addr_gen.current_group_q.slot - u_elem_buffer.read_slot;

  always_ff @(posedge clk) begin
    if (checking) begin
      decode_newest: assert (!(u_addr_gen.decode_valid_q && !u_addr_gen.decode_group_q.store)
                             || u_addr_gen.decode_slot_q + 3'd1 == u_addr_gen.slot_pointer_q);
      current_allocated: assert (!(u_addr_gen.current_valid_q && !u_addr_gen.current_group_q.store && u_addr_gen.current_group_q.slot == slot)
                                 || {1'b0, current_distance} < allocated);
      current_before_decode: assert (!(u_addr_gen.current_valid_q && !u_addr_gen.current_group_q.store && u_addr_gen.current_group_q.slot == slot
                                       && u_addr_gen.decode_valid_q && !u_addr_gen.decode_group_q.store)
                                     || {1'b0, current_distance} + 4'd1 < allocated);
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      slots_conserved: assert (32'(u_addr_gen.free_slots_q) + 32'(in_use) == 32'(SLOTS));
      slot_flag: assert (u_addr_gen.slot_available_q == (u_addr_gen.free_slots_q != '0));
      slots_in_ring: assert (u_elem_buffer.occupied == ring);
      fill_after_ring: assert (u_elem_buffer.fill_slot == u_elem_buffer.read_slot + 3'(held));
      pointer_after_fill: assert (u_addr_gen.slot_pointer_q == u_elem_buffer.fill_slot + 3'(u_elem_buffer.new_load.valid) + 3'(slot_desc.valid));
      current_occupied: assert (u_elem_buffer.current.occupied == u_elem_buffer.occupied[u_elem_buffer.read_slot]);
      read_one_hot: assert (u_elem_buffer.read_slot_select == SLOTS'(1) << u_elem_buffer.read_slot
                            && u_elem_buffer.read_beat_select == BEATS'(1) << u_elem_buffer.read_beat);
      fill_one_hot: assert (u_elem_buffer.fill_slot_select == SLOTS'(1) << u_elem_buffer.fill_slot);
      skid_within: assert (u_elem_buffer.skid_count <= 2'd2);
      skid_pointers: assert (u_elem_buffer.skid_write == (u_elem_buffer.skid_read ^ (u_elem_buffer.skid_count == 2'd1)));
      output_room: assert (3'(u_elem_buffer.output_valid) + 3'(u_elem_buffer.skid_count) + 3'(u_elem_buffer.inflight_valid) <= 3'd3);
      idle_beat: assert (u_elem_buffer.current.occupied || u_elem_buffer.read_beat == '0);
      current_done: assert (!u_elem_buffer.current.occupied
                            || u_elem_buffer.current.done == u_elem_buffer.done_mask[u_elem_buffer.read_slot][4*u_elem_buffer.read_beat +: 4]);
      current_last: assert (!u_elem_buffer.current.occupied
                            || u_elem_buffer.current.last == u_elem_buffer.descriptor[u_elem_buffer.read_slot].last_select[u_elem_buffer.read_beat]);
      current_within: assert (!u_elem_buffer.current.occupied
                              || (u_elem_buffer.descriptor[u_elem_buffer.read_slot].last_select
                                  & ((BEATS'(1) << u_elem_buffer.read_beat) - 1'b1)) == '0);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [BEATS-1:0] slot_last;

    assign slot_last = u_elem_buffer.descriptor[s].last_select;

    always_ff @(posedge clk) begin
      if (checking) begin
        last_one_hot: assert (!u_elem_buffer.occupied[s] || (slot_last != '0 && (slot_last & (slot_last - 1'b1)) == '0));
      end
    end
  end

  // WATCHED SLOT
  // Its load is on its way as a descriptor, or held by the buffer.
  logic       pending;
  logic       filled;
  logic [6:0] last_index;                 // of the load the generator works on in the slot
  logic       generating;
  logic [6:0] frontier;                   // next element index the generator sends

  logic pending_fill;
  logic pending_desc;

  assign pending_fill = u_elem_buffer.new_load.valid && u_elem_buffer.fill_slot == slot;
  assign pending_desc = slot_desc.valid && u_elem_buffer.fill_slot + 3'(u_elem_buffer.new_load.valid) == slot;
  assign pending = pending_fill || pending_desc;
  assign filled = u_elem_buffer.occupied[slot];

  always_comb begin
    generating = 1'b0;
    frontier = '0;
    last_index = '0;
    if (u_addr_gen.current_valid_q && !u_addr_gen.current_group_q.store && u_addr_gen.current_group_q.slot == slot) begin
      generating = 1'b1;
      frontier = u_addr_gen.current_index_q;
      last_index = u_addr_gen.current_group_q.last_index;
    end else if (u_addr_gen.decode_valid_q && !u_addr_gen.decode_group_q.store && u_addr_gen.decode_slot_q == slot) begin
      generating = 1'b1;
      last_index = u_addr_gen.decode_group_q.last_index;
    end
  end

  logic [BEATS-1:0] last_select;
  logic [3:0]       last_mask;
  logic             load_error;

  assign last_select = u_elem_buffer.descriptor[slot].last_select;
  assign last_mask = u_elem_buffer.descriptor[slot].last_mask;
  assign load_error = u_elem_buffer.descriptor[slot].error;

  always_ff @(posedge clk) begin
    if (checking) begin
      generating_held: assert (!generating || filled || pending);
      generating_last: assert (!(generating && filled)
                               || (!load_error && last_select == BEATS'(1) << last_index[5:2]
                                   && last_mask == 4'((5'b11110 << last_index[1:0]) ^ 5'b11111)));
      fill_last: assert (!(generating && pending_fill)
                         || (!u_elem_buffer.new_load.error && u_elem_buffer.new_load.last_beat == last_index[5:2]
                             && u_elem_buffer.new_load.last_mask == 4'((5'b11110 << last_index[1:0]) ^ 5'b11111)));
      desc_last: assert (!(generating && pending_desc)
                         || (!slot_desc.error && slot_desc.last_beat == last_index[5:2]
                             && slot_desc.last_mask == 4'((5'b11110 << last_index[1:0]) ^ 5'b11111)));
      pending_free: assert (!(pending && filled));
      current_load_clean: assert (!(u_addr_gen.current_valid_q && !u_addr_gen.current_group_q.store) || !u_addr_gen.current_group_q.discard);
      decode_load_clean: assert (!(u_addr_gen.decode_valid_q && !u_addr_gen.decode_group_q.store) || !u_addr_gen.decode_group_q.discard);
      residues_below_seven: assert (u_addr_gen.current_residue_q[0] != 3'd7 && u_addr_gen.current_residue_q[1] != 3'd7
                                    && u_addr_gen.current_residue_q[2] != 3'd7 && u_addr_gen.current_residue_q[3] != 3'd7
                                    && u_addr_gen.decode_residue_q[0] != 3'd7 && u_addr_gen.decode_residue_q[1] != 3'd7
                                    && u_addr_gen.decode_residue_q[2] != 3'd7 && u_addr_gen.decode_residue_q[3] != 3'd7
                                    && u_addr_gen.current_group_q.step_residue != 3'd7 && u_addr_gen.decode_group_q.step_residue != 3'd7);
      current_banks_differ: assert (!(u_addr_gen.current_valid_q && u_addr_gen.current_group_q.fast) || (
                                      u_addr_gen.current_residue_q[0] != u_addr_gen.current_residue_q[1]
                                      && u_addr_gen.current_residue_q[0] != u_addr_gen.current_residue_q[2]
                                      && u_addr_gen.current_residue_q[0] != u_addr_gen.current_residue_q[3]
                                      && u_addr_gen.current_residue_q[1] != u_addr_gen.current_residue_q[2]
                                      && u_addr_gen.current_residue_q[1] != u_addr_gen.current_residue_q[3]
                                      && u_addr_gen.current_residue_q[2] != u_addr_gen.current_residue_q[3]));
      decode_banks_differ: assert (!u_addr_gen.decode_group_q.fast || (
                                     u_addr_gen.decode_residue_q[0] != u_addr_gen.decode_residue_q[1]
                                     && u_addr_gen.decode_residue_q[0] != u_addr_gen.decode_residue_q[2]
                                     && u_addr_gen.decode_residue_q[0] != u_addr_gen.decode_residue_q[3]
                                     && u_addr_gen.decode_residue_q[1] != u_addr_gen.decode_residue_q[2]
                                     && u_addr_gen.decode_residue_q[1] != u_addr_gen.decode_residue_q[3]
                                     && u_addr_gen.decode_residue_q[2] != u_addr_gen.decode_residue_q[3]));
      generating_fast: assert (!(generating && u_addr_gen.current_valid_q && u_addr_gen.current_group_q.slot == slot
                                 && u_addr_gen.current_group_q.fast) || frontier[1:0] == 2'd0);
      generating_within: assert (!generating || (frontier <= last_index && last_index[6] == 1'b0));
    end
  end

  // LANES OF THE WATCHED SLOT
  // Rows of each lane on their way: bank request, return path, completion.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [BEATS-1:0] stage [0:5];
    logic [BEATS-1:0] done;
    logic [BEATS-1:0] excluded;
    logic [BEATS-1:0] on_way;
    logic [BEATS-1:0] older [0:5];
    logic [4:0]       next_row;
    logic [BEATS-1:0] sent_rows;

    always_comb begin
      stage[0] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_request[b].valid && !bank_request[b].store && bank_request[b].slot == slot && bank_request[b].index[1:0] == 2'(j)) begin
          stage[0] = stage[0] | (BEATS'(1) << bank_request[b].index[5:2]);
        end
      end
      for (int k = 1; k <= 4; k++) begin
        stage[k] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (loaded[b][k] && loaded_slot[b][k] == slot && loaded_index[b][k][1:0] == 2'(j)) begin
            stage[k] = stage[k] | (BEATS'(1) << loaded_index[b][k][5:2]);
          end
        end
      end
      stage[5] = (u_elem_buffer.completion[j].valid && u_elem_buffer.completion[j].slot_select[slot])
               ? u_elem_buffer.completion[j].row_select : '0;
    end

    // Rows that a descriptor on its way leaves out
    logic [BEATS-1:0] fill_excluded;
    logic [BEATS-1:0] desc_excluded;

    always_comb begin
      for (int r = 0; r < BEATS; r++) begin
        fill_excluded[r] = u_elem_buffer.new_load.error | (4'(r) > u_elem_buffer.new_load.last_beat)
                         | (4'(r) == u_elem_buffer.new_load.last_beat & ~u_elem_buffer.new_load.last_mask[j]);
        desc_excluded[r] = slot_desc.error | (4'(r) > slot_desc.last_beat)
                         | (4'(r) == slot_desc.last_beat & ~slot_desc.last_mask[j]);
      end
    end

    always_comb begin
      for (int r = 0; r < BEATS; r++) begin
        done[r] = u_elem_buffer.done_mask[slot][4*r + j];
        excluded[r] = load_error | ((last_select & ((BEATS'(1) << r) - 1'b1)) != '0) | (last_select[r] & ~last_mask[j]);
      end
    end

    always_comb begin
      older[5] = '0;
      for (int k = 4; k >= 0; k--) begin
        older[k] = older[k+1] | stage[k+1];
      end
      on_way = older[0] | stage[0];
    end

    // Next row of this lane: the group's row in fast mode, else the row of
    // the first element at or after the frontier with this lane.
    always_comb begin
      if (u_addr_gen.current_valid_q && u_addr_gen.current_group_q.fast) begin
        next_row = {1'b0, frontier[5:2]};
      end else begin
        next_row = {1'b0, frontier[5:2]} + 5'(2'(j) < frontier[1:0]);
      end
    end

    assign sent_rows = BEATS'((17'(1) << next_row) - 1'b1);

    for (genvar k = 0; k <= 5; k++) begin : g_stage
      always_ff @(posedge clk) begin
        if (checking) begin
          stage_one_row: assert ((stage[k] & (stage[k] - 1'b1)) == '0);
          stage_after_older: assert (stage[k] == '0 || ((stage[k] - 1'b1) & ~(older[k] | (filled ? done : '0))) == '0);
          stage_not_older: assert (stage[k] == '0 || (older[k] & ~(stage[k] - 1'b1)) == '0);
          stage_above_done: assert (!filled || stage[k] == '0 || (done & ~excluded & ~(stage[k] - 1'b1)) == '0);
          stage_not_done: assert (!filled || (stage[k] & done) == '0);
          stage_within: assert (!filled || (stage[k] & excluded) == '0);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checking) begin
        fill_rows: assert (!pending_fill || (older[0] == '0 && (stage[0] & ~BEATS'(1)) == '0));
        desc_rows: assert (!pending_desc || on_way == '0);
        idle_rows: assert (generating || filled || pending || on_way == '0);
        fill_complete: assert (!(pending_fill && !generating) || on_way == ~fill_excluded);
        desc_complete: assert (!(pending_desc && !generating) || desc_excluded == '1);
        drained_rows: assert (!(u_elem_buffer.current.occupied && u_elem_buffer.read_slot == slot)
                              || (~done & ((BEATS'(1) << u_elem_buffer.read_beat) - 1'b1)) == '0);
        generated_rows: assert (!generating || (on_way | (filled ? (done & ~excluded) : '0)) == sent_rows);
        complete_rows: assert (generating || !filled || (on_way | (done & ~excluded)) == ~excluded);
      end
    end
  end

  // PROPERTY
  for (genvar j = 0; j < LANES; j++) begin : g_hit
    always_ff @(posedge clk) begin
      if (checking) begin
        hit_in_row: assert (!(u_elem_buffer.current.occupied && u_elem_buffer.read_slot == slot
                              && u_elem_buffer.completion[j].valid && u_elem_buffer.completion[j].slot_select[slot]
                              && !u_elem_buffer.current.done[j])
                            || u_elem_buffer.completion[j].row_select[u_elem_buffer.read_beat]);
      end
    end
  end

endmodule
