// Element buffer: every lane that the drain reads was written after its slot's fill.
module drain_written_props
  import vmu_pkg::slot_desc_t;
  import vmu_pkg::element_done_t;
  import vmu_pkg::LANES;
  import vmu_pkg::SLOTS;
(
  input logic          clk,
  input logic          rst,
  input slot_desc_t    slot_desc,
  input element_done_t element_done [LANES],
  input logic [63:0]   buf_rdata [LANES],
  input logic          ld_ready,
  input logic [2:0]    slot,                 // watched element, fixed for a run
  input logic [3:0]    row,
  input logic [1:0]    lane
);

  localparam int BEATS = 16;

  logic         buf_ren;
  logic [6:0]   buf_raddr;
  logic         ld_valid;
  logic [255:0] ld_data;
  logic [1:0]   ld_tag;
  logic [3:0]   ld_mask;
  logic         ld_last;
  logic         ld_error;
  logic         slot_free;
  logic         load_stall;

  // DESIGN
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

  // SLOT IN USE
  // No descriptor arrives for a slot that still holds a load (proved for the
  // generator and the drain together by the slot_count task).
  always_comb begin
    if (checking) begin
      assume (!(u_elem_buffer.new_load.valid && u_elem_buffer.occupied[u_elem_buffer.fill_slot]));
    end
  end

  // WATCHED ELEMENT
  logic [5:0] element;
  logic       write;
  logic       written;                     // lane written since the slot's fill

  assign element = {row, lane};
  assign write = element_done[lane].valid && element_done[lane].slot == slot && element_done[lane].index[5:2] == row;

  // A write in the cycle of the fill reaches the mask after it, so it counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else if (write) begin
      written <= 1'b1;
    end else if (u_elem_buffer.fill[slot]) begin
      written <= 1'b0;
    end
  end

  // Elements that the watched slot's load never writes
  logic [BEATS-1:0] last_select;
  logic             beyond;
  logic             excluded;

  assign last_select = u_elem_buffer.descriptor[slot].last_select;
  assign beyond = (last_select & ((BEATS'(1) << row) - 1'b1)) != '0;
  assign excluded = u_elem_buffer.descriptor[slot].error | beyond
                  | (last_select[row] & ~u_elem_buffer.descriptor[slot].last_mask[lane]);

  logic read_here;
  logic current_here;

  assign read_here = u_elem_buffer.buf_ren && u_elem_buffer.buf_raddr == {slot, row} && u_elem_buffer.beat_need[lane];
  assign current_here = u_elem_buffer.current.occupied && u_elem_buffer.read_slot == slot && u_elem_buffer.read_beat == row;

  // PROPERTY
  always_ff @(posedge clk) begin
    if (checking) begin
      read_after_write: assert (!read_here || written);
    end
  end

  // HELPERS
  always_ff @(posedge clk) begin
    if (checking) begin
      completion_written: assert (!(u_elem_buffer.completion[lane].valid && u_elem_buffer.completion[lane].slot_select[slot]
                                    && u_elem_buffer.completion[lane].row_select[row]) || written);
      mask_written: assert (!u_elem_buffer.done_mask[slot][element] || written || excluded);
      current_written: assert (!(current_here && u_elem_buffer.current.done[lane] && !written)
                               || u_elem_buffer.current_load.error
                               || (u_elem_buffer.current.last && !u_elem_buffer.current_load.last_mask[lane]));
      current_occupied: assert (u_elem_buffer.current.occupied == u_elem_buffer.occupied[u_elem_buffer.read_slot]);
      idle_beat: assert (u_elem_buffer.current.occupied || u_elem_buffer.read_beat == '0);
      current_last: assert (!u_elem_buffer.current.occupied
                            || u_elem_buffer.current.last == u_elem_buffer.descriptor[u_elem_buffer.read_slot].last_select[u_elem_buffer.read_beat]);
      current_within: assert (!u_elem_buffer.current.occupied
                              || (u_elem_buffer.descriptor[u_elem_buffer.read_slot].last_select
                                  & ((BEATS'(1) << u_elem_buffer.read_beat) - 1'b1)) == '0);
      read_one_hot: assert (u_elem_buffer.read_slot_select == SLOTS'(1) << u_elem_buffer.read_slot
                            && u_elem_buffer.read_beat_select == BEATS'(1) << u_elem_buffer.read_beat);
      fill_one_hot: assert (u_elem_buffer.fill_slot_select == SLOTS'(1) << u_elem_buffer.fill_slot);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [BEATS-1:0] last_select;

    assign last_select = u_elem_buffer.descriptor[s].last_select;

    always_ff @(posedge clk) begin
      if (checking) begin
        last_one_hot: assert (!u_elem_buffer.occupied[s] || (last_select != '0 && (last_select & (last_select - 1'b1)) == '0));
      end
    end
  end

endmodule
