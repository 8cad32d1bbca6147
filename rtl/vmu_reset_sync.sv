// Reset synchronizer that gives a domain one synchronous reset for both edges.
module vmu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage_q;
  logic       scan_mode_n;
  logic       reset_n;

  // The reset input is sampled as data, so that every register of the
  // domain sees assertion and release at the same edge.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_n_in};
  end

  // SCAN BYPASS
  // A kit cell keeps the bypass as two gated terms. Left to synthesis, the
  // mux became one gate with a consensus term in which the raw reset input
  // stays live with scan_mode low, which breaks the reset crossing.
  assign scan_mode_n = ~scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stage_q[1]),
    .Y  (reset_n)
  );

  assign rst = ~reset_n;

endmodule
