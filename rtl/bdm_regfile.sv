// Engine register file of 12-bit complex entries, eight read ports and four write ports.
// Each read port registers its address and returns the addressed entry in the following cycle,
// straight from the entry flops, so a value written at an edge is read through any port whose
// address is registered at the same edge. Every entry sits behind its own clock gate, opened only
// by a write to it. Addresses beyond the file read as zero and write nothing.

module bdm_regfile #(
  parameter int RF_ENTRIES = 24
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // read ports R0..R7
  input  logic [7:0]      read_load,
  input  logic [47:0]     read_addr,
  output logic [191:0]    read_data,

  // write ports W0..W3, lowest number first on a clash
  input  logic [3:0]      write_en,
  input  logic [23:0]     write_addr,
  input  logic [95:0]     write_data
);

  localparam int unsigned READ_PORTS = 8;
  localparam int unsigned WRITE_PORTS = 4;

  logic [24*RF_ENTRIES-1:0] entries;
  logic [5:0]               address [READ_PORTS];

  // entries
  for (genvar e = 0; e < RF_ENTRIES; e++) begin : g_entry
    logic        hit;
    logic [23:0] value;
    logic [23:0] next_value;
    logic        gated_clk;

    assign entries[24 * e +: 24] = value;

    always_comb begin
      hit = 1'b0;
      next_value = value;
      for (int w = WRITE_PORTS - 1; w >= 0; w--) begin
        if (write_en[w] && write_addr[6 * w +: 6] == 6'(e)) begin
          hit = 1'b1;
          next_value = write_data[24 * w +: 24];
        end
      end
    end

    clock_gate u_cg (
      .clk         (clk),
      .enable      (hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next_value;
      end
    end
  end

  // read ports
  for (genvar r = 0; r < READ_PORTS; r++) begin : g_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address[r] <= '0;
      end else if (read_load[r]) begin
        address[r] <= read_addr[6 * r +: 6];
      end
    end

    always_comb begin
      read_data[24 * r +: 24] = '0;
      for (int e = 0; e < RF_ENTRIES; e++) begin
        if (address[r] == 6'(e)) begin
          read_data[24 * r +: 24] = entries[24 * e +: 24];
        end
      end
    end
  end

endmodule
