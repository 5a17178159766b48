// First request after the channel picked last, wrapping round to channel 0

module bdm_sched_pick_class (
  input  logic [15:0] request,
  input  logic [15:0] after_last,
  output logic [15:0] grant,
  output logic [15:0] above
);

  logic [15:0] masked;
  logic [15:0] lower_masked;
  logic [15:0] lower_request;

  assign masked = request & after_last;

  for (genvar i = 0; i < 16; i++) begin : g_lower
    if (i == 0) begin : g_none
      assign lower_masked[i] = 1'b0;
      assign lower_request[i] = 1'b0;
    end else begin : g_some
      assign lower_masked[i] = |masked[i - 1:0];
      assign lower_request[i] = |request[i - 1:0];
    end
  end

  // the bits below each request also mark the channels after the granted one
  assign grant = (|masked) ? (masked & ~lower_masked) : (request & ~lower_request);
  assign above = (|masked) ? lower_masked : lower_request;

endmodule
