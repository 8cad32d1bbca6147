// Address generator that turns accepted requests into groups of bank requests.
module vmu_addr_gen
  import vmu_pkg::request_t;
  import vmu_pkg::bank_request_t;
  import vmu_pkg::slot_desc_t;
  import vmu_pkg::error_info_t;
  import vmu_pkg::BANKS;
  import vmu_pkg::LANES;
  import vmu_pkg::SLOTS;
  import vmu_pkg::QUEUE_DEPTH;
  import vmu_pkg::WORDS;
  import vmu_pkg::CAUSE_NONE;
  import vmu_pkg::CAUSE_RANGE;
  import vmu_pkg::CAUSE_LENGTH;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               request_valid,
  input  request_t           request,
  output logic               request_ready,
  input  logic               beat_valid,
  input  logic [255:0]       beat_data,
  output logic               beat_ready,

  output bank_request_t      bank_request [BANKS],
  input  logic [BANKS-1:0]   queue_credit,

  output slot_desc_t         slot_desc,
  input  logic               slot_free,

  output logic               bank_stall,
  output logic               store_stall,
  output logic               error_valid,
  output error_info_t        error_info
);

  localparam int FREE_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_WIDTH = $clog2(SLOTS + 1);
  localparam logic [FREE_WIDTH-1:0] FREE_RESET = FREE_WIDTH'(QUEUE_DEPTH);
  localparam logic [SLOT_WIDTH-1:0] SLOT_RESET = SLOT_WIDTH'(SLOTS);
  localparam logic signed [17:0] LAST_WORD = 18'(WORDS - 1);

  // Sum of two residues mod 7
  function automatic logic [2:0] add_residue(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  // Twice a residue is a rotation, because 8 is 1 mod 7
  function automatic logic [2:0] double_residue(input logic [2:0] value);
    return {value[1:0], value[2]};
  endfunction

  // RESIDUE TABLES
  // Built at elaboration, so that each residue step is a small table
  // rather than a chain of adders.
  typedef logic [2:0] digit_table_t [32];
  typedef logic [2:0] pair_table_t [64];

  function automatic digit_table_t digit_sum_table();
    digit_table_t table_value;
    for (int sum = 0; sum < 32; sum++) begin
      table_value[sum] = 3'(sum % 7);
    end
    return table_value;
  endfunction

  // (base + lane x stride) mod 7, indexed by {base residue, stride residue}
  function automatic pair_table_t lane_table(input int lane);
    pair_table_t table_value;
    for (int base = 0; base < 8; base++) begin
      for (int stride = 0; stride < 8; stride++) begin
        table_value[8 * base + stride] = 3'((base + lane * stride) % 7);
      end
    end
    return table_value;
  endfunction

  localparam digit_table_t DIGIT_SUM_RESIDUE = digit_sum_table();
  localparam pair_table_t  LANE_1_RESIDUE    = lane_table(1);
  localparam pair_table_t  LANE_2_RESIDUE    = lane_table(2);
  localparam pair_table_t  LANE_3_RESIDUE    = lane_table(3);

  // Group state, shared by the decode and current registers
  typedef struct packed {
    logic       store;
    logic       discard;                // erroneous store, takes its beats only
    logic       fast;                   // four elements a cycle
    logic [2:0] slot;
    logic [7:0] step_address;
    logic [2:0] step_residue;
    logic [6:0] last_index;             // length minus one
  } group_t;

  // DECODE
  logic               take;
  logic               take_load;
  logic               decode_load;
  logic               length_error;
  logic               range_error;
  // Only its beat number, bits 5:2, goes on to the slot descriptor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]         length_minus_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] base_less_stride;
  logic signed [17:0] last_address;
  logic               base_outside;
  logic               last_outside;
  logic [4:0]         base_digit_sum;
  logic [4:0]         stride_digit_sum;
  logic [2:0]         base_residue;
  logic [2:0]         stride_residue;
  logic [7:0]         stride_row;
  logic [7:0]         lane_offset [LANES];
  group_t             decode_group;
  logic [7:0]         decode_address [LANES];
  logic [2:0]         decode_residue [LANES];
  logic [3:0]         last_mask;
  logic               decode_fast;

  // Length error wins over a range error, and the range is checked only for legal lengths
  assign length_error = (request.len == 7'd0) | (request.len > 7'd64);

  // A 64-element request has 63 in the low six bits of its length minus one
  assign length_minus_one = request.len[5:0] - 6'd1;

  // The last address is taken as (base - stride) + len x stride, which keeps
  // the length's decrement off the multiplier's inputs. A length of 64 uses
  // bit 6 of the length here.
  assign base_less_stride = $signed({7'b0000000, request.base}) - 18'($signed(request.stride));
  assign last_address     = base_less_stride + $signed({1'b0, request.len}) * $signed(request.stride);

  assign base_outside = request.base > 11'(WORDS - 1);
  assign last_outside = (last_address < 18'sd0) | (last_address > LAST_WORD);
  assign range_error  = ~length_error & (base_outside | last_outside);

  // Residues by octal digit sums. The stride's sign bit weighs -1024,
  // which is 5 mod 7, and bit 9 weighs 512, which is 1 mod 7.
  assign base_digit_sum = {2'b00, request.base[2:0]}
                        + {2'b00, request.base[5:3]}
                        + {2'b00, request.base[8:6]}
                        + {3'b000, request.base[10:9]};

  assign stride_digit_sum = {2'b00, request.stride[2:0]}
                          + {2'b00, request.stride[5:3]}
                          + {2'b00, request.stride[8:6]}
                          + {4'b0000, request.stride[9]}
                          + (request.stride[10] ? 5'd5 : 5'd0);

  assign base_residue   = DIGIT_SUM_RESIDUE[base_digit_sum];
  assign stride_residue = DIGIT_SUM_RESIDUE[stride_digit_sum];

  // first group
  assign stride_row     = request.stride[7:0];
  assign lane_offset[0] = 8'd0;
  assign lane_offset[1] = stride_row;
  assign lane_offset[2] = {stride_row[6:0], 1'b0};
  assign lane_offset[3] = stride_row + {stride_row[6:0], 1'b0};

  assign decode_residue[0] = base_residue;
  assign decode_residue[1] = LANE_1_RESIDUE[{base_residue, stride_residue}];
  assign decode_residue[2] = LANE_2_RESIDUE[{base_residue, stride_residue}];
  assign decode_residue[3] = LANE_3_RESIDUE[{base_residue, stride_residue}];

  for (genvar lane = 0; lane < LANES; lane++) begin : decode_lane
    assign decode_address[lane] = request.base[7:0] + lane_offset[lane];
  end

  // A multiple of 7 sends every element to one bank, so it goes one element a cycle
  assign decode_group.store        = request.store;
  assign decode_group.discard      = length_error | range_error;
  assign decode_fast               = stride_residue != 3'd0;
  assign decode_group.fast         = decode_fast;
  assign decode_group.slot         = 3'd0;
  assign decode_group.step_address = decode_fast ? {stride_row[5:0], 2'b00} : stride_row;
  assign decode_group.step_residue = decode_fast ? double_residue(double_residue(stride_residue)) : 3'd0;
  assign decode_group.last_index   = request.len - 7'd1;

  // SOURCE GROUP
  logic               decode_valid_q;
  group_t             decode_group_q;
  logic [2:0]         decode_slot_q;
  logic [7:0]         decode_address_q [LANES];
  logic [2:0]         decode_residue_q [LANES];
  logic               current_valid_q;
  group_t             current_group_q;
  logic [6:0]         current_index_q;
  logic [7:0]         current_address_q [LANES];
  logic [2:0]         current_residue_q [LANES];

  logic               source_valid;
  group_t             source_group;
  logic [2:0]         source_slot;
  logic [6:0]         source_index;
  logic [7:0]         source_address [LANES];
  logic [2:0]         source_residue [LANES];
  logic               source_last;
  logic               source_beat_last;
  logic [LANES-1:0]   lane_valid;

  // The current request has priority, and the decode register feeds
  // its first group in the cycle after the current one ends.
  assign source_valid = current_valid_q | decode_valid_q;
  assign source_group = current_valid_q ? current_group_q : decode_group_q;
  assign source_slot  = current_valid_q ? current_group_q.slot : decode_slot_q;
  assign source_index = current_valid_q ? current_index_q : 7'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : source_lane
    assign source_address[lane] = current_valid_q ? current_address_q[lane] : decode_address_q[lane];
    assign source_residue[lane] = current_valid_q ? current_residue_q[lane] : decode_residue_q[lane];
  end

  // last group and last element of a beat
  always_comb begin
    if (source_group.fast | source_group.discard) begin
      source_last = source_index[6:2] == source_group.last_index[6:2];
    end else begin
      source_last = source_index == source_group.last_index;
    end
  end

  assign source_beat_last = source_group.fast
                          | source_group.discard
                          | (source_index[1:0] == 2'd3)
                          | source_last;

  always_comb begin
    lane_valid = '0;
    if (!source_group.discard) begin
      if (!source_group.fast) begin
        lane_valid[0] = 1'b1;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_valid[lane] = ~source_last | (2'(lane) <= source_group.last_index[1:0]);
        end
      end
    end
  end

  // CREDIT CHECK
  logic [FREE_WIDTH-1:0] free_count_q [BANKS];
  logic [LANES-1:0]      lane_hit [BANKS];
  logic [BANKS-1:0]      target;
  logic [BANKS-1:0]      credit_available;
  logic                  credit_ok;
  logic                  beat_ok;
  logic                  send;
  logic                  decode_taken;

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_target
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_match
      assign lane_hit[bank][lane] = lane_valid[lane] & (source_residue[lane] == 3'(bank));
    end
    assign target[bank]           = |lane_hit[bank];
    assign credit_available[bank] = free_count_q[bank] != '0;
  end

  assign credit_ok    = &(~target | credit_available);
  assign beat_ok      = ~source_group.store | beat_valid;
  assign send         = source_valid & credit_ok & beat_ok;
  assign beat_ready   = send & source_group.store & source_beat_last;
  assign decode_taken = send & ~current_valid_q;

  // REQUEST ACCEPTANCE
  // A load is taken only with a free slot, and error loads too, because
  // they return zero beats in order.
  logic [SLOT_WIDTH-1:0] free_slots_q;
  logic                  slot_available_q;  // free_slots_q is not zero
  logic [2:0]            slot_pointer_q;

  assign request_ready = (~decode_valid_q | decode_taken) & (request.store | slot_available_q);
  assign take          = request_valid & request_ready;
  assign take_load     = take & ~request.store;

  // Error loads end at the slot descriptor, and stores of length 0 have no beat
  assign decode_load = take & (request.store ? (request.len != 7'd0) : ~(length_error | range_error));

  // The free test at decode reads a flop. Its next value is chosen by the
  // late take_load among values known early in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots_q     <= SLOT_RESET;
      slot_available_q <= 1'b1;
      slot_pointer_q   <= 3'd0;
    end else begin
      if (take_load & ~slot_free) begin
        free_slots_q     <= free_slots_q - 1'b1;
        slot_available_q <= free_slots_q > SLOT_WIDTH'(1);
      end else if (~take_load & slot_free) begin
        free_slots_q     <= free_slots_q + 1'b1;
        slot_available_q <= 1'b1;
      end
      if (take_load) begin
        slot_pointer_q <= slot_pointer_q + 3'd1;
      end
    end
  end

  // DECODE REGISTER
  // The register takes every request, so that only its valid bit waits for
  // the range check.
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid_q <= 1'b0;
      decode_group_q <= '0;
      decode_slot_q  <= 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        decode_address_q[lane] <= 8'd0;
        decode_residue_q[lane] <= 3'd0;
      end
    end else begin
      if (decode_load) begin
        decode_valid_q <= 1'b1;
      end else if (decode_taken) begin
        decode_valid_q <= 1'b0;
      end
      if (take) begin
        decode_group_q <= decode_group;
        decode_slot_q  <= slot_pointer_q;
        for (int lane = 0; lane < LANES; lane++) begin
          decode_address_q[lane] <= decode_address[lane];
          decode_residue_q[lane] <= decode_residue[lane];
        end
      end
    end
  end

  // CURRENT REQUEST
  group_t next_group;

  always_comb begin
    next_group      = source_group;
    next_group.slot = source_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      current_group_q <= '0;
      current_index_q <= 7'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        current_address_q[lane] <= 8'd0;
        current_residue_q[lane] <= 3'd0;
      end
    end else if (send) begin
      current_valid_q <= ~source_last;
      current_group_q <= next_group;
      if (source_group.fast | source_group.discard) begin
        current_index_q <= source_index + 7'd4;
      end else begin
        current_index_q <= source_index + 7'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        current_address_q[lane] <= source_address[lane] + source_group.step_address;
        current_residue_q[lane] <= add_residue(source_residue[lane], source_group.step_residue);
      end
    end
  end

  // CROSSBAR
  logic [63:0] lane_data [LANES];
  logic [5:0]  lane_index [LANES];

  // One element a cycle takes its element from the current beat
  assign lane_data[0] = source_group.fast ? beat_data[63:0] : beat_data[64 * source_index[1:0] +: 64];

  for (genvar lane = 1; lane < LANES; lane++) begin : lane_payload
    assign lane_data[lane] = beat_data[64 * lane +: 64];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_element
    assign lane_index[lane] = source_group.fast ? {source_index[5:2], 2'(lane)} : source_index[5:0];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_bus
    logic [7:0]  selected_row;
    logic [5:0]  selected_index;
    logic [63:0] selected_data;
    logic        request_clk;

    always_comb begin
      selected_row   = 8'd0;
      selected_index = 6'd0;
      selected_data  = 64'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_hit[bank][lane]) begin
          selected_row   = selected_row | source_address[lane];
          selected_index = selected_index | lane_index[lane];
          selected_data  = selected_data | lane_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_request[bank].valid <= 1'b0;
      end else begin
        bank_request[bank].valid <= send & target[bank];
      end
    end

    // The payload loads only with its valid, because the queue reads it only then.
    vmu_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (send & target[bank]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      bank_request[bank].store <= source_group.store;
      bank_request[bank].row   <= selected_row;
      bank_request[bank].slot  <= source_slot;
      bank_request[bank].index <= selected_index;
      bank_request[bank].data  <= selected_data;
    end
  end

  // QUEUE CREDITS
  for (genvar bank = 0; bank < BANKS; bank++) begin : queue_free
    logic spend;

    assign spend = send & target[bank];

    always_ff @(posedge clk) begin
      if (rst) begin
        free_count_q[bank] <= FREE_RESET;
      end else if (spend & ~queue_credit[bank]) begin
        free_count_q[bank] <= free_count_q[bank] - 1'b1;
      end else if (~spend & queue_credit[bank]) begin
        free_count_q[bank] <= free_count_q[bank] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (free_count_q[bank] <= FREE_RESET)
          else $error("queue %0d free count above its depth", bank);
        assert (!(spend && !queue_credit[bank] && free_count_q[bank] == '0))
          else $error("queue %0d free count below zero", bank);
        assert (!(queue_credit[bank] && !spend && free_count_q[bank] == FREE_RESET))
          else $error("queue %0d credit beyond its depth", bank);
      end
    end
  end

  // SLOT DESCRIPTOR AND ERRORS
  always_comb begin
    case (request.len[1:0])
      2'd1:    last_mask = 4'b0001;
      2'd2:    last_mask = 4'b0011;
      2'd3:    last_mask = 4'b0111;
      default: last_mask = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_desc   <= '0;
      error_valid <= 1'b0;
      error_info  <= '0;
      bank_stall  <= 1'b0;
      store_stall <= 1'b0;
    end else begin
      slot_desc.valid <= take_load;
      slot_desc.tag   <= request.tag;
      if (length_error) begin
        slot_desc.last_beat <= 4'd0;
        slot_desc.last_mask <= 4'b0000;
        slot_desc.error     <= 1'b1;
      end else begin
        slot_desc.last_beat <= length_minus_one[5:2];
        slot_desc.last_mask <= last_mask;
        slot_desc.error     <= range_error;
      end

      error_valid       <= take & (length_error | range_error);
      error_info.store  <= request.store;
      error_info.tag    <= request.tag;
      error_info.len    <= request.len;
      error_info.base   <= request.base;
      error_info.stride <= request.stride;
      if (length_error) begin
        error_info.cause <= CAUSE_LENGTH;
      end else if (range_error) begin
        error_info.cause <= CAUSE_RANGE;
      end else begin
        error_info.cause <= CAUSE_NONE;
      end

      bank_stall  <= source_valid & ~credit_ok;
      store_stall <= source_valid & source_group.store & ~beat_valid;
    end
  end

  // SLOT COUNT CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (free_slots_q <= SLOT_RESET)
        else $error("free slot count above the slot count");
      assert (!(take_load && !slot_free && free_slots_q == '0))
        else $error("free slot count below zero");
      assert (!(slot_free && !take_load && free_slots_q == SLOT_RESET))
        else $error("slot freed beyond the slot count");
      assert (slot_available_q == (free_slots_q != '0))
        else $error("slot flag %b with %0d free slots", slot_available_q, free_slots_q);
    end
  end

endmodule
