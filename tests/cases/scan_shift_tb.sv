// Shift testbench: a pseudo-random pattern through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 26;
  localparam int MARGIN = 256;          // cycles compared beyond the longest chain
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  // PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         req_ready;
  wire         st_ready;
  wire         ld_valid;
  wire [255:0] ld_data;
  wire [1:0]   ld_tag;
  wire [3:0]   ld_mask;
  wire         ld_last;
  wire         ld_error;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  orne_vmu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_store  (1'b0),
    .req_tag    (2'd0),
    .req_base   (11'd0),
    .req_stride (11'd0),
    .req_len    (7'd0),
    .st_valid   (1'b0),
    .st_ready   (st_ready),
    .st_data    (256'd0),
    .ld_valid   (ld_valid),
    .ld_ready   (1'b0),
    .ld_data    (ld_data),
    .ld_tag     (ld_tag),
    .ld_mask    (ld_mask),
    .ld_last    (ld_last),
    .ld_error   (ld_error),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  int inverting [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES+1];
  logic seen [CHAINS][MAX_CYCLES+1];
  int cycles;

  task automatic read_table();
    string path;
    int file;
    int chain;
    int flops;
    int stages;
    int rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d\n", chain, flops, stages) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || length[chain] != 0) begin
        $display("ERROR bad row %0d %0d %0d in %s", chain, flops, stages, path);
        $finish;
      end
      length[chain] = flops;
      inverting[chain] = stages;
      rows++;
    end
    if (!$feof(file) || rows != CHAINS) begin
      $display("ERROR %s holds %0d readable rows, not %0d", path, rows, CHAINS);
      $finish;
    end
    $fclose(file);
  endtask

  // PATTERN
  // One xorshift generator a chain, each from its own seed, so that two
  // chains never carry the same sequence.
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end
  endtask

  // Chain and lag whose pattern the output matched, for the log of a failed chain
  function automatic string seen_lag(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 1; lag <= cycles - 64; lag++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1'b1;
          for (int cycle = lag; cycle <= cycles && match; cycle++) begin
            match = seen[chain][cycle] === (pattern[source][cycle - lag + 1] ^ polarity[0]);
          end
          if (match) begin
            return $sformatf("shows the pattern of scan_in[%0d] after %0d cycles, %0s",
                             source, lag, polarity ? "inverted" : "not inverted");
          end
        end
      end
    end
    return "shows no shifted pattern";
  endfunction

  // SHIFT
  // Inputs change at the falling edge and outputs are sampled before it,
  // so that the zero-delay cells leave no race at the rising edge.
  initial begin
    int longest;
    int compared;
    int mismatches;
    int first;
    read_table();
    longest = 0;
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    make_patterns();

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS / 4);
      clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // CHECK
    // After its rising edge n, a chain of length L shows the bit applied
    // before edge n - L + 1, inverted once for each inverting stage.
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      mismatches = 0;
      first = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        compared++;
        if (seen[chain][cycle] !== (pattern[chain][cycle - length[chain] + 1] ^ inverting[chain][0])) begin
          mismatches++;
          first = first == 0 ? cycle : first;
        end
      end
      $display("CHAIN %0d length %0d inverting %0d compared %0d mismatches %0d first %0d",
               chain, length[chain], inverting[chain], compared, mismatches, first);
      if (mismatches != 0) begin
        $display("  chain %0d: %s", chain, seen_lag(chain));
      end
    end
    $display("SHIFT DONE cycles %0d period %0.1f ns", cycles, PERIOD_NS);
    $finish;
  end

endmodule
