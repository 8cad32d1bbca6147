// Load slots of the element buffer, the in-order drain and the three-beat output buffer.
module vmu_elem_buffer
  import vmu_pkg::slot_desc_t;
  import vmu_pkg::element_done_t;
  import vmu_pkg::LANES;
  import vmu_pkg::SLOTS;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  slot_desc_t    slot_desc,
  input  element_done_t element_done [LANES],
  output logic          buf_ren,
  output logic [6:0]    buf_raddr,
  input  logic [63:0]   buf_rdata [LANES],
  output logic          ld_valid,
  input  logic          ld_ready,
  output logic [255:0]  ld_data,
  output logic [1:0]    ld_tag,
  output logic [3:0]    ld_mask,
  output logic          ld_last,
  output logic          ld_error,
  output logic          slot_free,
  output logic          load_stall
);

  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int BEATS = 64 / LANES;

  typedef struct packed {
    logic [1:0]       tag;
    logic [BEATS-1:0] last_select;          // one-hot last beat
    logic [3:0]       last_mask;
    logic             error;
  } descriptor_t;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   tag;
    logic [3:0]   mask;
    logic         last;
    logic         error;
  } beat_t;

  // Buffer write as seen by the masks and the drain, slot and row one-hot
  typedef struct packed {
    logic             valid;
    logic [SLOTS-1:0] slot_select;
    logic [BEATS-1:0] row_select;
  } completion_t;

  // State of one drain position, kept for the current beat
  typedef struct packed {
    logic       occupied;
    logic [3:0] done;                       // completion bits of the beat
    logic       last;                       // last beat of its load
  } position_t;

  // SLOTS
  slot_desc_t            new_load;
  logic [SLOT_WIDTH-1:0] fill_slot;
  logic [SLOTS-1:0]      fill_slot_select;    // one-hot copy of fill_slot
  logic [SLOTS-1:0]      fill;                // slot that takes the new load in this cycle
  logic [SLOTS-1:0]      occupied;
  descriptor_t [SLOTS-1:0] descriptor;     // packed, as each slot has a clock of its own
  logic [SLOTS-1:0][63:0] done_mask;      // elements written, or not part of the load
  logic [63:0]           done_set [SLOTS];
  logic [63:0]           done_fill;
  logic [BEATS-1:0]      fill_last;           // one-hot last beat of the new load
  logic [BEATS-1:0]      fill_beyond;         // beats past its last
  completion_t [LANES-1:0] completion;

  // DRAIN
  logic [SLOT_WIDTH-1:0] read_slot;
  logic [SLOTS-1:0]      read_slot_select;    // one-hot copy of read_slot
  logic [3:0]            read_beat;
  logic [BEATS-1:0]      read_beat_select;    // one-hot copy of read_beat
  position_t             current;
  descriptor_t           current_load;        // descriptor of the read slot
  logic [LANES-1:0]      current_hit;
  logic                  current_ready;
  logic [3:0]            beat_need;
  logic                  room;
  logic                  issue;

  // LOOK-AHEAD
  logic [SLOTS-1:0]      next_slot_select;
  logic [BEATS-1:0]      next_beat_select;
  logic [LANES-1:0]      next_hit;
  logic                  next_occupied;
  logic [BEATS-1:0]      next_last_select;
  logic [3:0]            next_done;
  position_t             next_position;       // beat after the current one
  position_t             held_position;       // current beat, one cycle on
  position_t             filled_position;     // first beat of the new load

  // IN FLIGHT
  logic                  inflight_valid;
  logic [1:0]            inflight_tag;
  logic [3:0]            inflight_mask;
  logic                  inflight_last;
  logic                  inflight_error;
  logic [LANES-1:0]      inflight_lanes;      // lanes that carry SRAM data

  // OUTPUT BUFFER
  beat_t                 incoming;
  beat_t                 output_beat;
  beat_t                 skid_head;
  beat_t                 skid_selected [2];
  logic                  output_valid;
  logic [1:0]            skid_count;
  logic                  skid_write;          // entry written next
  logic                  skid_read;           // oldest entry
  logic                  skid_empty;
  logic                  output_free;
  logic                  output_load;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  output_clk;

  // DESCRIPTORS
  // The descriptor crosses the macro field, so it is registered here before it fans out to the
  // 64 mask bits of its slot. It still lands several edges before the load's first element.
  always_ff @(posedge clk) begin
    if (rst) begin
      new_load.valid <= 1'b0;
    end else begin
      new_load.valid <= slot_desc.valid;
    end
  end

  always_ff @(posedge clk) begin
    new_load.tag <= slot_desc.tag;
    new_load.last_beat <= slot_desc.last_beat;
    new_load.last_mask <= slot_desc.last_mask;
    new_load.error <= slot_desc.error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= '0;
      fill_slot_select <= SLOTS'(1);
    end else if (new_load.valid) begin
      fill_slot <= fill_slot + 1'b1;
      fill_slot_select <= {fill_slot_select[SLOTS-2:0], fill_slot_select[SLOTS-1]};
    end
  end

  assign fill = fill_slot_select & {SLOTS{new_load.valid}};


  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fill[s]) begin
          occupied[s] <= 1'b1;
        end else if (issue && current.last && read_slot_select[s]) begin
          occupied[s] <= 1'b0;
        end
      end
    end
  end

  // COMPLETIONS
  // Each buffer write is registered here with its slot and row decoded, so that the 512 mask bits
  // and the drain load from flops rather than from the four arbiters. The drain still sees the
  // write in the next cycle, because it adds these registers to the mask itself.
  for (genvar j = 0; j < LANES; j++) begin : g_completion
    logic completion_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        completion[j].valid <= 1'b0;
      end else begin
        completion[j].valid <= element_done[j].valid;
      end
    end

    // The slot and row load only with a write, because every reader masks them with its valid.
    vmu_clock_gate u_completion_gate (
      .clk       (clk),
      .enable    (element_done[j].valid),
      .scan_en   (scan_en),
      .gated_clk (completion_clk)
    );

    always_ff @(posedge completion_clk) begin
      completion[j].slot_select <= SLOTS'(1) << element_done[j].slot;
      completion[j].row_select <= BEATS'(1) << element_done[j].index[5:2];
    end
  end

  // COMPLETION MASKS
  // Lane j only ever writes elements 4k+j, so the lane number is the low index bits.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BEATS; b++) begin
        for (int j = 0; j < LANES; j++) begin
          done_set[s][4*b + j] = completion[j].valid & completion[j].slot_select[s] & completion[j].row_select[b];
        end
      end
    end
  end

  // A new load starts its mask with every element that it will never write already set, so a
  // beat is complete when its four bits are, and an error load is complete from the start.
  // This also clears what the slot's previous load left, before any element of the new one.
  assign fill_last = BEATS'(1) << new_load.last_beat;
  assign fill_beyond = {{(BEATS-1){1'b1}}, 1'b0} << new_load.last_beat;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      done_fill[i] = new_load.error | fill_beyond[i / 4] | (fill_last[i / 4] & ~new_load.last_mask[i % 4]);
    end
  end

  // SLOT REGISTERS
  // A slot's descriptor changes only on a fill, and its mask only on a fill or a completion.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic descriptor_clk;
    logic mask_clk;

    vmu_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (fill[s]),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor[s].tag <= new_load.tag;
      descriptor[s].last_select <= fill_last;
      descriptor[s].last_mask <= new_load.last_mask;
      descriptor[s].error <= new_load.error;
    end

    vmu_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (fill[s] | (done_set[s] != '0) | rst),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        done_mask[s] <= '0;
      end else if (fill[s]) begin
        done_mask[s] <= done_fill;
      end else begin
        done_mask[s] <= done_mask[s] | done_set[s];
      end
    end
  end

  // DRAIN
  // The current beat's state is held in registers, so that the read decision needs only these
  // and the registered writes of the last cycle, never the 8 x 16 beats of the buffer.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      current_hit[j] = completion[j].valid
                     & ((completion[j].slot_select & read_slot_select) != '0)
                     & ((completion[j].row_select & read_beat_select) != '0);
    end
  end

  // The read slot's descriptor does not change while the slot is in use.
  always_comb begin
    current_load = '0;
    for (int s = 0; s < SLOTS; s++) begin
      current_load = current_load | (descriptor[s] & {$bits(descriptor_t){read_slot_select[s]}});
    end
  end

  assign current_ready = current.occupied & (&(current.done | current_hit));
  assign beat_need = current.last ? current_load.last_mask : 4'b1111;

  // Read only while the output buffer can hold every beat already on its way.
  assign room = ((3'(output_valid) + 3'(skid_count) + 3'(inflight_valid)) <= 3'd2);
  assign issue = current_ready & room;

  // Error loads make up their beats and leave the SRAMs idle.
  assign buf_ren = issue & ~current_load.error;
  assign buf_raddr = {read_slot, read_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
      read_slot_select <= SLOTS'(1);
      read_beat <= '0;
      read_beat_select <= BEATS'(1);
    end else if (issue) begin
      if (current.last) begin
        read_slot <= read_slot + 1'b1;
        read_slot_select <= {read_slot_select[SLOTS-2:0], read_slot_select[SLOTS-1]};
        read_beat <= '0;
        read_beat_select <= BEATS'(1);
      end else begin
        read_beat <= read_beat + 1'b1;
        read_beat_select <= read_beat_select << 1;
      end
    end
  end

  // LOOK-AHEAD
  // The beat after the current one is the next beat of its slot, or the first beat of the next
  // slot after a last beat. Its state is gathered in this cycle from registers only, and loaded
  // into the current registers when the current beat is read.
  assign next_slot_select = current.last ? {read_slot_select[SLOTS-2:0], read_slot_select[SLOTS-1]} : read_slot_select;
  assign next_beat_select = current.last ? BEATS'(1) : (read_beat_select << 1);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      next_hit[j] = completion[j].valid
                  & ((completion[j].slot_select & next_slot_select) != '0)
                  & ((completion[j].row_select & next_beat_select) != '0);
    end
  end

  always_comb begin
    next_occupied = 1'b0;
    next_last_select = '0;
    next_done = '0;
    for (int s = 0; s < SLOTS; s++) begin
      next_occupied = next_occupied | (occupied[s] & next_slot_select[s]);
      next_last_select = next_last_select | (descriptor[s].last_select & {BEATS{next_slot_select[s]}});
      for (int b = 0; b < BEATS; b++) begin
        next_done = next_done | (done_mask[s][4*b +: 4] & {4{next_slot_select[s] & next_beat_select[b]}});
      end
    end
  end

  // A slot filled in this cycle is empty under the pointer, so the pointer is at its first beat.
  assign filled_position.occupied = 1'b1;
  assign filled_position.done = done_fill[3:0];
  assign filled_position.last = fill_last[0];

  always_comb begin
    if ((fill & next_slot_select) != '0) begin
      next_position = filled_position;
    end else begin
      next_position.occupied = next_occupied;
      next_position.done = next_done | next_hit;
      next_position.last = ((next_last_select & next_beat_select) != '0);
    end
  end

  always_comb begin
    if ((fill & read_slot_select) != '0) begin
      held_position = filled_position;
    end else begin
      held_position = current;
      held_position.done = current.done | current_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
    end else if (issue) begin
      current <= next_position;
    end else begin
      current <= held_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_tag <= current_load.tag;
      inflight_mask <= beat_need;
      inflight_last <= current.last;
      inflight_error <= current_load.error;
      inflight_lanes <= current_load.error ? 4'b0000 : beat_need;
    end
  end

  // INCOMING BEAT
  // Lanes outside the mask and every lane of an error beat are forced to zero.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      incoming.data[64*j +: 64] = buf_rdata[j] & {64{inflight_lanes[j]}};
    end
    incoming.tag = inflight_tag;
    incoming.mask = inflight_mask;
    incoming.last = inflight_last;
    incoming.error = inflight_error;
  end

  // OUTPUT BUFFER CONTROL
  // ld_ready reaches only these enables, never the drain, because it arrives late in the cycle.
  assign skid_empty = (skid_count == 2'd0);
  assign output_free = ~output_valid | ld_ready;
  assign output_load = output_free & (~skid_empty | inflight_valid);
  assign skid_pop = output_free & ~skid_empty;
  assign skid_push = inflight_valid & ~(output_free & skid_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= ~skid_empty | inflight_valid;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  // SKID ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic  entry_clk;
    beat_t value;

    vmu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((skid_push & (skid_write == 1'(e))) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign skid_selected[e] = value & {$bits(beat_t){skid_read == 1'(e)}};
  end

  assign skid_head = skid_selected[0] | skid_selected[1];

  // OUTPUT REGISTER
  vmu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      output_beat.tag <= '0;
      output_beat.mask <= '0;
      output_beat.last <= 1'b0;
      output_beat.error <= 1'b0;
    end else if (skid_empty) begin
      output_beat.tag <= incoming.tag;
      output_beat.mask <= incoming.mask;
      output_beat.last <= incoming.last;
      output_beat.error <= incoming.error;
    end else begin
      output_beat.tag <= skid_head.tag;
      output_beat.mask <= skid_head.mask;
      output_beat.last <= skid_head.last;
      output_beat.error <= skid_head.error;
    end
  end

  always_ff @(posedge output_clk) begin
    output_beat.data <= skid_empty ? incoming.data : skid_head.data;
  end

  // LOAD PORT
  assign ld_valid = output_valid & ~rst;
  assign ld_data = output_beat.data;
  assign ld_tag = output_beat.tag;
  assign ld_mask = output_beat.mask;
  assign ld_last = output_beat.last;
  assign ld_error = output_beat.error;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
      load_stall <= 1'b0;
    end else begin
      slot_free <= ld_valid & ld_ready & ld_last;
      load_stall <= ld_valid & ~ld_ready;
    end
  end

  // ASSERTIONS
  // Slots in use run in ring order from the read slot to the slot before the fill slot.
  function automatic logic [SLOTS-1:0] ring_run(input logic [SLOT_WIDTH-1:0] first, input int count);
    logic [SLOTS-1:0]      run;
    logic [SLOT_WIDTH-1:0] distance;
    for (int s = 0; s < SLOTS; s++) begin
      distance = SLOT_WIDTH'(s) - first;
      run[s] = int'(distance) < count;
    end
    return run;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(new_load.valid && occupied[fill_slot]))
        else $error("descriptor for slot %0d, which is still in use", fill_slot);
      assert (occupied == ring_run(read_slot, $countones(occupied)))
        else $error("slots in use %b do not run in ring order from read slot %0d", occupied, read_slot);
      assert (fill_slot == SLOT_WIDTH'(int'(read_slot) + $countones(occupied)))
        else $error("fill slot %0d is not the slot after the %0d in use from read slot %0d", fill_slot, $countones(occupied), read_slot);
      assert (fill_slot_select == SLOTS'(1) << fill_slot)
        else $error("fill slot pointers disagree: %b and %0d", fill_slot_select, fill_slot);
      assert (read_slot_select == SLOTS'(1) << read_slot)
        else $error("read slot pointers disagree: %b and %0d", read_slot_select, read_slot);
      assert (read_beat_select == BEATS'(1) << read_beat)
        else $error("read beat pointers disagree: %b and %0d", read_beat_select, read_beat);
      assert (!((fill & read_slot_select) != '0 && read_beat != '0))
        else $error("slot %0d filled with the read pointer at beat %0d", read_slot, read_beat);
      assert (current.occupied == occupied[read_slot])
        else $error("current beat occupancy %b, slot %0d has %b", current.occupied, read_slot, occupied[read_slot]);
      if (current.occupied) begin
        assert (current.done == done_mask[read_slot][4*read_beat +: 4])
          else $error("current beat %0d of slot %0d has completions %b, the mask %b", read_beat, read_slot, current.done, done_mask[read_slot][4*read_beat +: 4]);
        assert (current.last == descriptor[read_slot].last_select[read_beat])
          else $error("current beat %0d of slot %0d disagrees with its descriptor on the last beat", read_beat, read_slot);
      end
      assert (!(skid_push && !skid_pop && skid_count == 2'd2))
        else $error("output buffer overflow");
      for (int s = 0; s < SLOTS; s++) begin
        assert ((done_set[s] & done_mask[s]) == '0 && !(fill[s] && done_set[s] != '0))
          else $error("slot %0d: element written twice, past the length or ahead of its descriptor", s);
      end
      for (int j = 0; j < LANES; j++) begin
        if (element_done[j].valid) begin
          assert (occupied[element_done[j].slot])
            else $error("lane %0d: element for slot %0d, which has no load", j, element_done[j].slot);
          assert (element_done[j].index[1:0] == 2'(j))
            else $error("lane %0d: element %0d in the wrong buffer", j, element_done[j].index);
          assert (!done_mask[element_done[j].slot][element_done[j].index])
            else $error("lane %0d: element %0d of slot %0d written twice or past the length", j, element_done[j].index, element_done[j].slot);
          assert (!(buf_ren && buf_raddr == {element_done[j].slot, element_done[j].index[5:2]}))
            else $error("lane %0d: row %0d read in the cycle it is written", j, buf_raddr);
        end
      end
    end
  end

endmodule
