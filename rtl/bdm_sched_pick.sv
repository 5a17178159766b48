// Round-robin pick over the 16 queue heads, bursts before idle spans

module bdm_sched_pick (
  input  logic [15:0] burst_request,
  input  logic [15:0] idle_request,
  input  logic [15:0] after_last,
  output logic [15:0] grant,
  output logic [15:0] above,
  output logic        any_burst,
  output logic        any_request
);

  logic [15:0] burst_grant;
  logic [15:0] idle_grant;
  logic [15:0] burst_above;
  logic [15:0] idle_above;

  // both classes are arbitrated at once and the burst class wins at the end
  bdm_sched_pick_class u_burst (
    .request    (burst_request),
    .after_last (after_last),
    .grant      (burst_grant),
    .above      (burst_above)
  );

  bdm_sched_pick_class u_idle (
    .request    (idle_request),
    .after_last (after_last),
    .grant      (idle_grant),
    .above      (idle_above)
  );

  assign any_burst = |burst_request;
  assign any_request = any_burst || (|idle_request);
  assign grant = any_burst ? burst_grant : idle_grant;
  assign above = any_burst ? burst_above : idle_above;

endmodule
