// Formal clock for the property modules, one edge every step.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule

module queue_return_top;
  wire clk;

  formal_clock u_clock (.clk(clk));
  queue_return_props u_props (.clk(clk));
endmodule

module elem_buffer_top;
  wire clk;

  formal_clock u_clock (.clk(clk));
  elem_buffer_props u_props (.clk(clk));
endmodule

module generator_top;
  wire clk;

  formal_clock u_clock (.clk(clk));
  generator_props u_props (.clk(clk));
endmodule
