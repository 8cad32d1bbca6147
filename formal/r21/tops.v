module drain_written_top;
  wire       clk;
  wire [2:0] slot = $anyconst;
  wire [3:0] row = $anyconst;
  wire [1:0] lane = $anyconst;

  formal_clock u_clock (.clk(clk));
  drain_written_props u_props (.clk(clk), .slot(slot), .row(row), .lane(lane));
endmodule

module slot_count_top;
  wire clk;

  formal_clock u_clock (.clk(clk));
  slot_count_props u_props (.clk(clk));
endmodule

module return_payload_top;
  wire clk;

  formal_clock u_clock (.clk(clk));
  return_payload_props u_props (.clk(clk));
endmodule

module row_order_top;
  wire       clk;
  wire [2:0] slot = $anyconst;

  formal_clock u_clock (.clk(clk));
  row_order_props u_props (.clk(clk), .slot(slot));
endmodule
