// Decision loop: predictor first tap, slicer input, slicer, training sequence and the errors.
// The noise estimate v[n-1] arrives from the register file, is multiplied by b1 in three stages and
// added to the b2..b4 partial, and the difference to the rounded equalizer output is sliced. The
// slicer saturates z from the full-width difference, so z, its decision and the predictor error
// are all registered at the same edge. The new noise estimate leaves unregistered towards the
// register file, whose entry is its register.

module bdm_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  modulation,

  // predictor first tap
  input  logic        load_operand,
  input  logic [23:0] noise_in,
  input  logic [31:0] tap_b1,

  // sums, the equalizer output already carries the rounding constant
  input  logic        load_predictor,
  input  logic [63:0] partial,
  input  logic        load_difference,
  input  logic [63:0] equalized,

  // decisions
  input  logic        train,
  input  logic        slice,
  input  logic        lfsr_load,
  input  logic [6:0]  lfsr_value,

  output logic [6:0]  lfsr,
  output logic [23:0] noise,
  output logic [5:0]  symbol_bits,
  output logic [23:0] error_equalizer,
  output logic [23:0] error_predictor
);

  // operands
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [11:0] noise_i;
  logic signed [11:0] noise_q;

  // multiply stages
  logic signed [20:0] ii_high;
  logic signed [20:0] qq_high;
  logic signed [20:0] iq_high;
  logic signed [20:0] qi_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_low;
  logic signed [21:0] real_high;
  logic signed [24:0] real_low;
  logic signed [21:0] imag_high;
  logic signed [24:0] imag_low;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  // loop registers
  logic signed [31:0] predictor_i;
  logic signed [31:0] predictor_q;
  logic signed [32:0] difference_i;
  logic signed [32:0] difference_q;
  logic signed [11:0] decision_i;
  logic signed [11:0] decision_q;

  // combinational slicer and training
  logic signed [11:0] slicer_i;
  logic signed [11:0] slicer_q;
  logic signed [11:0] level_i;
  logic signed [11:0] level_q;
  logic [2:0]         index_i;
  logic [2:0]         index_q;
  logic               bit_i;
  logic               bit_q;
  logic signed [11:0] train_i;
  logic signed [11:0] train_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_i <= '0;
      tap_q <= '0;
      noise_i <= '0;
      noise_q <= '0;
    end else if (load_operand) begin
      tap_i <= tap_b1[15:0];
      tap_q <= tap_b1[31:16];
      noise_i <= noise_in[11:0];
      noise_q <= noise_in[23:12];
    end
  end

  // b1 * v, the noise split into a signed high part and seven low bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ii_high <= '0;
      qq_high <= '0;
      iq_high <= '0;
      qi_high <= '0;
      ii_low <= '0;
      qq_low <= '0;
      iq_low <= '0;
      qi_low <= '0;
      real_high <= '0;
      real_low <= '0;
      imag_high <= '0;
      imag_low <= '0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      ii_high <= tap_i * signed'(noise_i[11:7]);
      qq_high <= tap_q * signed'(noise_q[11:7]);
      iq_high <= tap_i * signed'(noise_q[11:7]);
      qi_high <= tap_q * signed'(noise_i[11:7]);
      ii_low <= tap_i * signed'({1'b0, noise_i[6:0]});
      qq_low <= tap_q * signed'({1'b0, noise_q[6:0]});
      iq_low <= tap_i * signed'({1'b0, noise_q[6:0]});
      qi_low <= tap_q * signed'({1'b0, noise_i[6:0]});

      real_high <= 22'(split_sum(25'(ii_high), ~25'(qq_high), 1'b1));
      real_low <= split_sum(25'(ii_low), ~25'(qq_low), 1'b1);
      imag_high <= 22'(split_sum(25'(iq_high), 25'(qi_high), 1'b0));
      imag_low <= split_sum(25'(iq_low), 25'(qi_low), 1'b0);

      product_i <= (32'(real_high) <<< 7) + 32'(real_low);
      product_q <= (32'(imag_high) <<< 7) + 32'(imag_low);
    end
  end

  // P = b1 v + partial, then the slicer input at full width
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predictor_i <= '0;
      predictor_q <= '0;
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      if (load_predictor) begin
        predictor_i <= product_i + partial[31:0];
        predictor_q <= product_q + partial[63:32];
      end
      if (load_difference) begin
        difference_i <= 33'(signed'(equalized[31:0])) - 33'(predictor_i);
        difference_q <= 33'(signed'(equalized[63:32])) - 33'(predictor_q);
      end
    end
  end

  // slicer
  assign slicer_i = sat12(20'(difference_i >>> 13));
  assign slicer_q = sat12(20'(difference_q >>> 13));

  always_comb begin
    index_i = '0;
    index_q = '0;
    level_i = '0;
    level_q = '0;
    case (modulation)
      2'd0: begin
        index_i = {2'b00, ~slicer_i[11]};
        index_q = {2'b00, ~slicer_q[11]};
        level_i = slicer_i[11] ? -12'sd1024 : 12'sd1024;
        level_q = slicer_q[11] ? -12'sd1024 : 12'sd1024;
      end
      2'd1: begin
        index_i = {1'b0, ~slicer_i[11], slicer_i[10]};
        index_q = {1'b0, ~slicer_q[11], slicer_q[10]};
        level_i = {slicer_i[11], slicer_i[10], 10'd512};
        level_q = {slicer_q[11], slicer_q[10], 10'd512};
      end
      default: begin
        index_i = {~slicer_i[11], slicer_i[10:9]};
        index_q = {~slicer_q[11], slicer_q[10:9]};
        level_i = {slicer_i[11], slicer_i[10:9], 9'd256};
        level_q = {slicer_q[11], slicer_q[10:9], 9'd256};
      end
    endcase
  end

  // training symbol from the next two LFSR bits
  assign bit_i = lfsr[6] ^ lfsr[5];
  assign bit_q = lfsr[5] ^ lfsr[4];
  assign train_i = bit_i ? -12'sd1024 : 12'sd1024;
  assign train_q = bit_q ? -12'sd1024 : 12'sd1024;
  assign rounded_i = 20'(signed'(equalized[31:0]) >>> 13);
  assign rounded_q = 20'(signed'(equalized[63:32]) >>> 13);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_i <= '0;
      decision_q <= '0;
      symbol_bits <= '0;
      error_equalizer <= '0;
      error_predictor <= '0;
      lfsr <= 7'h7f;
    end else begin
      if (train) begin
        decision_i <= train_i;
        decision_q <= train_q;
        error_equalizer <= {sat12(20'(train_q) - rounded_q), sat12(20'(train_i) - rounded_i)};
      end else if (slice) begin
        decision_i <= level_i;
        decision_q <= level_q;
        error_predictor <= {sat12(20'(slicer_q) - 20'(level_q)), sat12(20'(slicer_i) - 20'(level_i))};
        case (modulation)
          2'd0: symbol_bits <= {4'd0, index_q[0], index_i[0]};
          2'd1: symbol_bits <= {2'd0, index_q[1:0], index_i[1:0]};
          default: symbol_bits <= {index_q, index_i};
        endcase
      end
      if (lfsr_load) begin
        lfsr <= lfsr_value;
      end else if (train) begin
        lfsr <= {lfsr[4:0], bit_i, bit_q};
      end
    end
  end

  // v = sat12(rnd13(Y) - d), written by the register file at the next edge
  assign noise = {sat12(rounded_q - 20'(decision_q)), sat12(rounded_i - 20'(decision_i))};

  function automatic logic signed [11:0] sat12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'sh7ff;
    end else if (value < -20'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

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
