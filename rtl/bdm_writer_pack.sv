// Packing registers of the 16 channels and the sample RAM word built from them

module bdm_writer_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // symbol judged at the previous stage
  input  logic         store,
  input  logic         write,
  input  logic         fresh,
  input  logic [3:0]   channel,
  input  logic [2:0]   slot,
  input  logic [5:0]   word,
  input  logic [23:0]  value,
  input  logic         kind_bit,

  // sample RAM write
  output logic         wr_req,
  output logic [1:0]   wr_ram,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  // the same write one edge ahead, for the reader
  output logic         ahead_req,
  output logic [1:0]   ahead_ram,
  output logic [7:0]   ahead_addr,
  output logic [127:0] ahead_data
);

  logic [24:0]  held [64];
  logic [63:0]  slot_enable;
  logic [63:0]  slot_clk;
  logic [23:0]  packed_value [4];
  logic [3:0]   packed_kind;
  logic [127:0] data;

  // one clock gate per slot of each packing register
  for (genvar c = 0; c < 16; c++) begin : g_channel
    for (genvar i = 0; i < 4; i++) begin : g_slot
      assign slot_enable[4 * c + i] = !rst_n || (store && channel == 4'(c) && slot == 3'(i));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable[4 * c + i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[4 * c + i])
      );

      logic [24:0] slot_reg;

      always_ff @(posedge slot_clk[4 * c + i]) begin
        if (!rst_n) begin
          slot_reg <= '0;
        end else begin
          slot_reg <= {kind_bit, value};
        end
      end

      assign held[4 * c + i] = slot_reg;
    end
  end

  // slots before the new symbol come from the packing register, later ones are zero
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      packed_value[i] = held[{channel, 2'(i)}][23:0];
      packed_kind[i] = held[{channel, 2'(i)}][24];
    end
    data = '0;
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < slot) begin
        data[24 * i +: 24] = packed_value[i % 4];
        data[120 + i] = packed_kind[i % 4];
      end else if (3'(i) == slot && fresh) begin
        data[24 * i +: 24] = value;
        data[120 + i] = kind_bit;
      end
    end
  end

  assign ahead_req = write;
  assign ahead_ram = channel[3:2];
  assign ahead_addr = {channel[1:0], word};
  assign ahead_data = data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
      wr_ram <= '0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_req <= write;
      wr_ram <= channel[3:2];
      wr_addr <= {channel[1:0], word};
      wr_data <= data;
    end
  end

endmodule
