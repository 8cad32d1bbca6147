// Scan capture testbench: loads each pattern through the chains, captures one clk edge and shifts the state out.
`timescale 1ns/1ps

module scan_counters_tb;

  localparam int CHAINS = 26;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_PATTERNS = 8;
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

  // STIMULUS
  // A PATTERN line, then one line a chain: its number, length and the bits
  // to apply at scan_in, first bit first.
  string labels [MAX_PATTERNS];
  string shift_in [MAX_PATTERNS][CHAINS];
  int length [CHAINS];
  int patterns;
  int longest;

  task automatic read_stimulus();
    string path;
    string word;
    string bits;
    int file;
    int chain;
    int flops;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("ERROR no +stimulus=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    patterns = 0;
    longest = 0;
    while ($fscanf(file, "%s", word) == 1) begin
      if (word != "PATTERN" || patterns == MAX_PATTERNS) begin
        $display("ERROR unexpected %s in %s", word, path);
        $finish;
      end
      void'($fscanf(file, "%s", labels[patterns]));
      for (int i = 0; i < CHAINS; i++) begin
        if ($fscanf(file, "%d %d %s", chain, flops, bits) != 3 || chain != i || flops < 1 || flops > MAX_LENGTH
            || bits.len() != flops) begin
          $display("ERROR chain %0d of pattern %s in %s is unreadable", i, labels[patterns], path);
          $finish;
        end
        length[i] = flops;
        shift_in[patterns][i] = bits;
        longest = flops > longest ? flops : longest;
      end
      patterns++;
    end
    $fclose(file);
    if (patterns == 0) begin
      $display("ERROR no pattern in %s", path);
      $finish;
    end
  endtask

  // One rising and falling edge of the clocks named
  task automatic pulse(input bit with_cfg);
    #(PERIOD_NS / 2);
    clk = 1'b1;
    cfg_clk = with_cfg;
    #(PERIOD_NS / 2);
    clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  // LOAD, CAPTURE, UNLOAD
  // Inputs change and outputs are sampled with both clocks low, so that
  // the zero-delay cells leave no race at the rising edge. A chain shorter
  // than the longest starts late, and its leading bits are don't-cares.
  initial begin
    string seen [CHAINS];
    int start;
    read_stimulus();
    for (int pattern = 0; pattern < patterns; pattern++) begin
      scan_en = 1'b1;
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          start = longest - length[chain];
          scan_in[chain] = cycle < start ? 1'b0 : (shift_in[pattern][chain][cycle - start] == "1");
        end
        pulse(1'b1);
      end

      scan_en = 1'b0;
      pulse(1'b0);
      scan_en = 1'b1;
      scan_in = '0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = "";
      end
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < length[chain]) begin
            seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
          end
        end
        pulse(1'b1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SEEN %s %0d %s", labels[pattern], chain, seen[chain]);
      end
    end
    $display("SCAN COUNTERS DONE patterns %0d cycles %0d", patterns, patterns * (2 * longest + 1));
    $finish;
  end

endmodule
