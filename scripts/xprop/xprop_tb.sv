// Four-state run of the RTL from X through both resets; outputs must be known once a reset has acted

`timescale 1ns/1ps

module xprop_tb;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ctl_rst_n = 1'bx;

  logic        dec_valid;
  logic [15:0] dec_data;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [7:0]  scan_out;

  // 1 GHz core clock and the 500 MHz control clock, edge-aligned
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) ctl_clk <= ~ctl_clk;

  bdm dut (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .smp_valid    (1'b0),
    .smp_data     (32'd0),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_ready    (1'b1),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (13'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (13'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

`ifdef XPROP_FORCE_X
  // a deliberately unknown register, to see the check fail
  initial begin
    #40;
    force `XPROP_FORCE_X = 'x;
  end
`endif

  // Each domain is judged from the first falling edge of its clock after the third rising edge that
  // has seen its reset port low, because the synchronizers pass the port on after two edges and the
  // synchronous resets act at the third.
  logic core_checked = 1'b0;
  logic ctl_checked = 1'b0;
  int core_low_edges = 0;
  int ctl_low_edges = 0;
  int core_samples = 0;
  int ctl_samples = 0;
  int unknown = 0;

  always @(posedge core_clk) begin
    core_low_edges = (core_rst_n === 1'b0) ? core_low_edges + 1 : 0;
    if (core_low_edges >= 3)
      core_checked <= 1'b1;
  end

  always @(posedge ctl_clk) begin
    ctl_low_edges = (ctl_rst_n === 1'b0) ? ctl_low_edges + 1 : 0;
    if (ctl_low_edges >= 3)
      ctl_checked <= 1'b1;
  end

  task automatic judge(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("%t: %s is %0b", $realtime, name, value);
      unknown++;
    end
  endtask

  always @(negedge core_clk) if (core_checked) begin
    core_samples++;
    judge("dec_valid", dec_valid);
    judge("dec_data", dec_data);
  end

  always @(negedge ctl_clk) if (ctl_checked) begin
    ctl_samples++;
    judge("axil_awready", axil_awready);
    judge("axil_wready", axil_wready);
    judge("axil_bvalid", axil_bvalid);
    judge("axil_bresp", axil_bresp);
    judge("axil_arready", axil_arready);
    judge("axil_rvalid", axil_rvalid);
    judge("axil_rresp", axil_rresp);
    judge("axil_rdata", axil_rdata);
  end

  // The reset ports start unknown, as at power-up, so that their fall reaches the synchronizers.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #0.1;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;

    // both resets, then each alone
    #16.1;
    ctl_rst_n = 1'b1;
    #4;
    core_rst_n = 1'b1;
    #100;
    core_rst_n = 1'b0;
    #8;
    core_rst_n = 1'b1;
    #60;
    ctl_rst_n = 1'b0;
    #8;
    ctl_rst_n = 1'b1;
    #60;

    $display("xprop: %0d core_clk and %0d ctl_clk samples, %0d unknown", core_samples, ctl_samples, unknown);
    if (unknown || core_samples == 0 || ctl_samples == 0)
      $error("xprop: outputs unknown after reset");
    else
      $display("xprop: passed");
    $finish;
  end

endmodule
