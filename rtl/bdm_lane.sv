// Complex multiply-accumulate lane: 16-bit tap times 12-bit sample, 32-bit accumulators that wrap.
// The operands are registered, the first multiply stage forms eight partial products with the
// sample split at bit 7, the second folds them into a high and a low part per component, and the
// accumulate stage adds both to the running sum or to a start value. The accumulator holds between
// sums because the whole lane stops its clock when no operation is in flight.

module bdm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // operation, sampled at the edge
  input  logic        op_valid,
  input  logic [31:0] op_tap,
  input  logic [23:0] op_sample,
  input  logic        op_conj,
  input  logic        op_clear,
  input  logic [1:0]  op_init,

  // Q in 63:32, I in 31:0
  output logic [63:0] acc
);

  logic        gated_clk;
  logic        busy;

  // operand stage
  logic        operand_valid;
  logic        operand_clear;
  logic [1:0]  operand_init;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;

  // first multiply stage
  logic        product_valid;
  logic        product_clear;
  logic [1:0]  product_init;
  logic signed [21:0] ii_high;
  logic signed [21:0] qq_high;
  logic signed [21:0] iq_high;
  logic signed [21:0] qi_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_low;

  // second multiply stage
  logic        sum_valid;
  logic        sum_clear;
  logic [1:0]  sum_init;
  logic signed [22:0] real_high;
  logic signed [24:0] real_low;
  logic signed [22:0] imag_high;
  logic signed [24:0] imag_low;

  // accumulate stage
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;
  logic signed [31:0] start_value;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;

  assign busy = op_valid || operand_valid || product_valid || sum_valid;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // operands, conjugate applied to the sample
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_clear <= 1'b0;
      operand_init <= '0;
      tap_i <= '0;
      tap_q <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      operand_valid <= op_valid;
      operand_clear <= op_clear;
      operand_init <= op_init;
      if (op_valid) begin
        tap_i <= op_tap[15:0];
        tap_q <= op_tap[31:16];
        sample_i <= 13'(signed'(op_sample[11:0]));
        sample_q <= op_conj ? -13'(signed'(op_sample[23:12])) : 13'(signed'(op_sample[23:12]));
      end
    end
  end

  // partial products, sample = 128 * high + low with the low seven bits unsigned
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_clear <= 1'b0;
      product_init <= '0;
      ii_high <= '0;
      qq_high <= '0;
      iq_high <= '0;
      qi_high <= '0;
      ii_low <= '0;
      qq_low <= '0;
      iq_low <= '0;
      qi_low <= '0;
    end else begin
      product_valid <= operand_valid;
      product_clear <= operand_clear;
      product_init <= operand_init;
      ii_high <= tap_i * signed'(sample_i[12:7]);
      qq_high <= tap_q * signed'(sample_q[12:7]);
      iq_high <= tap_i * signed'(sample_q[12:7]);
      qi_high <= tap_q * signed'(sample_i[12:7]);
      ii_low <= tap_i * signed'({1'b0, sample_i[6:0]});
      qq_low <= tap_q * signed'({1'b0, sample_q[6:0]});
      iq_low <= tap_i * signed'({1'b0, sample_q[6:0]});
      qi_low <= tap_q * signed'({1'b0, sample_i[6:0]});
    end
  end

  // real part I*I - Q*Q, imaginary part I*Q + Q*I
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_clear <= 1'b0;
      sum_init <= '0;
      real_high <= '0;
      real_low <= '0;
      imag_high <= '0;
      imag_low <= '0;
    end else begin
      sum_valid <= product_valid;
      sum_clear <= product_clear;
      sum_init <= product_init;
      real_high <= 23'(split_sum(25'(ii_high), ~25'(qq_high), 1'b1));
      real_low <= split_sum(25'(ii_low), ~25'(qq_low), 1'b1);
      imag_high <= 23'(split_sum(25'(iq_high), 25'(qi_high), 1'b0));
      imag_low <= split_sum(25'(iq_low), 25'(qi_low), 1'b0);
    end
  end

  // accumulate
  always_comb begin
    case (sum_init)
      2'd1: start_value = 32'sd4095;
      2'd2: start_value = 32'sd4096;
      default: start_value = 32'sd0;
    endcase
    base_i = sum_clear ? start_value : acc_i;
    base_q = sum_clear ? start_value : acc_q;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (sum_valid) begin
      acc_i <= base_i + (32'(real_high) <<< 7) + 32'(real_low);
      acc_q <= base_q + (32'(imag_high) <<< 7) + 32'(imag_low);
    end
  end

  assign acc = {acc_q, acc_i};

  // Sum split at bit 13 with both upper halves formed at once, to keep the stage short;
  // a difference is passed as the inverted operand with a carry in
  function automatic logic [24:0] split_sum(input logic [24:0] a, input logic [24:0] b,
                                            input logic carry);
    logic [13:0] lower;
    logic [11:0] upper;
    logic [11:0] upper_carry;
    lower = {1'b0, a[12:0]} + {1'b0, b[12:0]} + {13'd0, carry};
    upper = a[24:13] + b[24:13];
    upper_carry = a[24:13] + b[24:13] + 12'd1;
    return {lower[13] ? upper_carry : upper, lower[12:0]};
  endfunction

endmodule
