// Round-robin pick over the 16 queue heads, bursts before idle spans

module bdm_sched_pick (
  input  logic [15:0] burst_request,
  input  logic [15:0] idle_request,
  input  logic [15:0] after_last,
  output logic [15:0] grant,
  output logic        any_burst,
  output logic        any_request
);

  logic [15:0] request;
  logic [15:0] masked;
  logic [15:0] chosen;
  logic [15:0] lower_masked;
  logic [15:0] lower_request;

  assign any_burst = |burst_request;
  assign any_request = any_burst || (|idle_request);
  assign request = any_burst ? burst_request : idle_request;
  assign masked = request & after_last;

  // first set bit of each, from channel 0 up
  for (genvar i = 0; i < 16; i++) begin : g_lower
    if (i == 0) begin : g_none
      assign lower_masked[i] = 1'b0;
      assign lower_request[i] = 1'b0;
    end else begin : g_some
      assign lower_masked[i] = |masked[i - 1:0];
      assign lower_request[i] = |request[i - 1:0];
    end
  end

  assign chosen = (|masked) ? (masked & ~lower_masked) : (request & ~lower_request);
  assign grant = chosen;

endmodule
