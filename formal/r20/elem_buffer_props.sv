// Element buffer: what the drain reads from the buffer SRAMs and from the completion masks.
module elem_buffer_props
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
  input logic          ld_ready
);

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

  // READ DATA
  // SRAM read data enters the output register or the skid buffer only in the
  // cycle after an issued read, and its lanes only after a read of the SRAMs.
  logic read_before;

  always_ff @(posedge clk) begin
    read_before <= buf_ren;
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      data_taken_after_issue: assert (!(u_elem_buffer.skid_push || (u_elem_buffer.output_load && u_elem_buffer.skid_empty))
                                      || u_elem_buffer.inflight_valid);
      lanes_after_read: assert (!(u_elem_buffer.inflight_valid && u_elem_buffer.inflight_lanes != '0) || read_before);
    end
  end

  // FILLS SINCE RESET
  // The completion mask of a slot is read into the drain only once the slot
  // holds a load, and a load reaches a slot only by a fill, which rewrites
  // the whole mask.
  logic [SLOTS-1:0] filled = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      filled <= filled | u_elem_buffer.fill;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      occupied_after_fill: assert ((u_elem_buffer.occupied & ~filled) == '0);
      current_after_fill: assert (!u_elem_buffer.current.occupied || (filled & u_elem_buffer.read_slot_select) != '0);
    end
  end

endmodule
