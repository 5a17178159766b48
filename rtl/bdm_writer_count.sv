// Event counter, 16 bits, saturating

module bdm_writer_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  add,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
