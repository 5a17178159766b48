// Lane sum: adds the selected lane accumulators at 32 bits into the ingress sum, the equalizer sum
// or the predictor partial, and forms the whitened sample and the rounded equalizer output.
// The lanes start their sums at 4095 (ingress) or 4096 (equalizer), so the rounding of rnd13 is
// already inside the held sums and the whitened sample is sat12(x - (ingress >>> 13)).

module bdm_lane_sum (
  input  logic         clk,
  input  logic         rst_n,

  // lane accumulators, lane i in 64i+63..64i
  input  logic [255:0] lane_acc,
  input  logic [3:0]   sum_mask,
  input  logic         load_ingress,
  input  logic         load_equalizer,
  input  logic         load_partial,
  input  logic         load_output,

  // sample operand and whitened sample
  input  logic         load_sample,
  input  logic [23:0]  sample_in,
  input  logic         load_whitened,

  output logic [23:0]  sample,
  output logic [23:0]  whitened,
  output logic [63:0]  partial,
  output logic [63:0]  equalized
);

  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [31:0] ingress_i;
  logic signed [31:0] ingress_q;
  logic signed [31:0] equalizer_i;
  logic signed [31:0] equalizer_q;
  logic signed [19:0] whitened_i;
  logic signed [19:0] whitened_q;

  // masked sum of the four lanes
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (sum_mask[lane]) begin
        sum_i = sum_i + lane_acc[64 * lane +: 32];
        sum_q = sum_q + lane_acc[64 * lane + 32 +: 32];
      end
    end
  end

  assign whitened_i = 20'(signed'(sample[11:0])) - 20'(ingress_i >>> 13);
  assign whitened_q = 20'(signed'(sample[23:12])) - 20'(ingress_q >>> 13);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_i <= '0;
      ingress_q <= '0;
      equalizer_i <= '0;
      equalizer_q <= '0;
      partial <= '0;
      equalized <= '0;
      sample <= '0;
      whitened <= '0;
    end else begin
      if (load_ingress) begin
        ingress_i <= sum_i;
        ingress_q <= sum_q;
      end
      if (load_equalizer) begin
        equalizer_i <= sum_i;
        equalizer_q <= sum_q;
      end
      if (load_partial) begin
        partial <= {sum_q, sum_i};
      end
      if (load_output) begin
        equalized[31:0] <= equalizer_i + lane_acc[31:0];
        equalized[63:32] <= equalizer_q + lane_acc[63:32];
      end
      if (load_sample) begin
        sample <= sample_in;
      end
      if (load_whitened) begin
        whitened <= {sat12(whitened_q), sat12(whitened_i)};
      end
    end
  end

  function automatic logic [11:0] sat12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'h7ff;
    end else if (value < -20'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
