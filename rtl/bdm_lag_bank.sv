// Lag bank: 16 complex 32-bit autocorrelation sums of the idle span in progress.
// Each add takes the four lane accumulators into lags 4g..4g+3, starting the sums over on the
// span's first symbol. At span end the sums are added one word at a time to the lag RAM words
// with saturation at 32 bits.

module bdm_lag_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // products from the lanes
  input  logic         add_en,
  input  logic [1:0]   add_group,
  input  logic         add_first,
  input  logic [255:0] lane_acc,

  // addition into the lag RAM
  input  logic         sum_en,
  input  logic [3:0]   sum_index,
  input  logic [63:0]  ram_data,
  output logic [63:0]  sum_data
);

  localparam int unsigned LAGS = 16;

  logic [64*LAGS-1:0] lags;
  logic               gated_clk;
  logic signed [31:0] bank_i;
  logic signed [31:0] bank_q;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (add_en || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic [31:0] base_i;
    logic [31:0] base_q;

    assign lags[64 * k +: 64] = {sum_q, sum_i};
    assign base_i = add_first ? 32'd0 : sum_i;
    assign base_q = add_first ? 32'd0 : sum_q;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        sum_i <= '0;
        sum_q <= '0;
      end else if (add_en && add_group == 2'(k / 4)) begin
        sum_i <= base_i + lane_acc[64 * (k % 4) +: 32];
        sum_q <= base_q + lane_acc[64 * (k % 4) + 32 +: 32];
      end
    end
  end

  // saturating addition of one lag into its RAM word
  always_comb begin
    bank_i = '0;
    bank_q = '0;
    for (int k = 0; k < LAGS; k++) begin
      if (sum_index == 4'(k)) begin
        bank_i = lags[64 * k +: 32];
        bank_q = lags[64 * k + 32 +: 32];
      end
    end
  end

  assign total_i = 33'(signed'(ram_data[31:0])) + 33'(bank_i);
  assign total_q = 33'(signed'(ram_data[63:32])) + 33'(bank_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else if (sum_en) begin
      sum_data <= {sat32(total_q), sat32(total_i)};
    end
  end

  function automatic logic [31:0] sat32(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      return value[31:0];
    end
  endfunction

endmodule
