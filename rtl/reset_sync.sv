// Reset synchronizer: the port is sampled on the clock for assertion and release alike

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  // No asynchronous clear: a falling port would otherwise reach the synchronous resets of the
  // whole domain as an untimed change, and flops of one register could disagree at that edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The raw port drives the resets in scan mode so that every other flop is controllable. The
  // select is built from kit cells because synthesis otherwise folds it into the logic after it,
  // where case analysis on scan_mode no longer cuts the raw port from the domain's registers.
  INVx1_ASAP7_75t_L u_scan_mode_n (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
