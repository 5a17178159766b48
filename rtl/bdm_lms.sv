// LMS update path: one tap per cycle, tap = sat16(tap + ((e * conj(x)) >>> mu)).
// The regressor x and the tap index are registered at the operand stage, the first stage forms
// the four 12x12 products with the error taken from a held full-width register, the second sums
// and shifts them and fetches the tap, and the bank is written at the edge after.

module bdm_lms (
  input  logic        clk,
  input  logic        rst_n,

  // operation with its regressor from the register file
  input  logic        op_valid,
  input  logic [4:0]  op_index,
  input  logic        op_bank,
  input  logic [3:0]  op_mu,
  input  logic [23:0] op_regressor,
  input  logic [23:0] error,

  // tap read for the sum
  output logic [4:0]  read_index,
  output logic        read_bank,
  input  logic [31:0] read_tap,

  // tap write
  output logic        write_en,
  output logic        write_bank,
  output logic [4:0]  write_index,
  output logic [31:0] write_tap
);

  // operand stage
  logic        operand_valid;
  logic [4:0]  operand_index;
  logic        operand_bank;
  logic [3:0]  operand_mu;
  logic signed [11:0] regressor_i;
  logic signed [11:0] regressor_q;

  // product stage
  logic        product_valid;
  logic [4:0]  product_index;
  logic        product_bank;
  logic [3:0]  product_mu;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;

  // delta stage
  logic        delta_valid;
  logic [4:0]  delta_index;
  logic        delta_bank;
  logic signed [24:0] delta_i;
  logic signed [24:0] delta_q;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;

  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [25:0] update_i;
  logic signed [25:0] update_q;

  assign error_i = error[11:0];
  assign error_q = error[23:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      operand_bank <= 1'b0;
      operand_mu <= '0;
      regressor_i <= '0;
      regressor_q <= '0;
    end else begin
      operand_valid <= op_valid;
      if (op_valid) begin
        operand_index <= op_index;
        operand_bank <= op_bank;
        operand_mu <= op_mu;
        regressor_i <= op_regressor[11:0];
        regressor_q <= op_regressor[23:12];
      end
    end
  end

  // e * conj(x): real eI*xI + eQ*xQ, imaginary eQ*xI - eI*xQ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= '0;
      product_bank <= 1'b0;
      product_mu <= '0;
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
    end else begin
      product_valid <= operand_valid;
      product_index <= operand_index;
      product_bank <= operand_bank;
      product_mu <= operand_mu;
      product_ii <= error_i * regressor_i;
      product_qq <= error_q * regressor_q;
      product_qi <= error_q * regressor_i;
      product_iq <= error_i * regressor_q;
    end
  end

  assign sum_i = 25'(product_ii) + 25'(product_qq);
  assign sum_q = 25'(product_qi) - 25'(product_iq);
  assign read_index = product_index;
  assign read_bank = product_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_index <= '0;
      delta_bank <= 1'b0;
      delta_i <= '0;
      delta_q <= '0;
      tap_i <= '0;
      tap_q <= '0;
    end else begin
      delta_valid <= product_valid;
      delta_index <= product_index;
      delta_bank <= product_bank;
      delta_i <= sum_i >>> product_mu;
      delta_q <= sum_q >>> product_mu;
      tap_i <= read_tap[15:0];
      tap_q <= read_tap[31:16];
    end
  end

  // tap plus delta, saturated
  assign update_i = 26'(tap_i) + 26'(delta_i);
  assign update_q = 26'(tap_q) + 26'(delta_q);
  assign write_en = delta_valid;
  assign write_bank = delta_bank;
  assign write_index = delta_index;
  assign write_tap = {sat16(update_q), sat16(update_i)};

  function automatic logic [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'h7fff;
    end else if (value < -26'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
