// Reset synchronizer that gives a domain one synchronous reset for both edges.
module vmu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage_q;

  // The reset input is sampled as data, so that every register of the
  // domain sees assertion and release at the same edge.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_n_in};
  end

  // scan bypass
  assign rst = scan_mode ? ~rst_n_in : ~stage_q[1];

endmodule
