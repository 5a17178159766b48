// Shifts a pattern through every scan chain of the netlist and compares it at scan_out

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int ALTERNATING = 64;
  localparam int WALKING = 64;
  localparam int PATTERN = ALTERNATING + WALKING;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // both clocks run the 100 MHz shift clock, edge-aligned
  always #5 clk = ~clk;

  bdm dut (
    .core_clk     (clk),
    .ctl_clk      (clk),
    .core_rst_n   (1'b1),
    .ctl_rst_n    (1'b1),
    .smp_valid    (1'b0),
    .smp_data     (32'd0),
    .dec_valid    (),
    .dec_data     (),
    .dec_ready    (1'b0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  (13'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  (13'd0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   (),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // alternating bits, then a single one in zeros
  function automatic logic pattern_bit(int index);
    if (index < ALTERNATING)
      return index[0];
    return index == ALTERNATING + WALKING / 2;
  endfunction

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  int walking_seen [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      errors[chain] = 0;
      checked[chain] = 0;
      walking_seen[chain] = -1;
    end

    // Inputs change on the falling edge and outputs are read just before it, so that neither
    // meets the rising edge at which the flops shift.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN) begin
          expected = pattern_bit(index) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (index >= ALTERNATING && scan_out[chain] === ~CHAIN_INVERTS[chain])
            walking_seen[chain] = index;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < PATTERN) ? pattern_bit(cycle) : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, walking one at bit %0d (sent at %0d)",
               chain, CHAIN_LENGTH[chain], checked[chain], errors[chain], walking_seen[chain],
               ALTERNATING + WALKING / 2);
      if (errors[chain] || checked[chain] != PATTERN) begin
        $error("chain %0d fails the shift", chain);
        failed++;
      end
    end
    if (!failed)
      $display("scan_shift: passed, %0d chains", CHAINS);
    $finish;
  end

endmodule
