// Reset synchronizer: asynchronous assert, release after two clock edges

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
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
