// Tap bank: the 24 complex 16-bit taps of one channel (a1..a8, w0..w11, b1..b4 at 0..23).
// Each cycle the lanes see one group of four consecutive taps, chosen by the group code, which
// steps the taps past the lanes four at a time. Taps are loaded two per filter-state word, written
// back the same way, and updated one at a time by the LMS path.

module bdm_tap_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // group of four taps for the lanes
  input  logic [2:0]   group_code,
  output logic [127:0] lane_taps,
  output logic [31:0]  tap_w0,
  output logic [31:0]  tap_b1,

  // LMS path
  input  logic [4:0]   read_index,
  output logic [31:0]  read_tap,
  input  logic         write_en,
  input  logic [4:0]   write_index,
  input  logic [31:0]  write_tap,

  // filter-state words
  input  logic         load_en,
  input  logic [3:0]   load_word,
  input  logic [63:0]  load_data,
  input  logic [3:0]   store_word,
  output logic [63:0]  store_data
);

  localparam int unsigned TAPS = 24;

  logic [32*TAPS-1:0] taps;
  logic               gated_clk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (write_en || load_en || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // storage
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [31:0] value;

    assign taps[32 * t +: 32] = value;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load_en && load_word == 4'(t / 2)) begin
        value <= load_data[32 * (t % 2) +: 32];
      end else if (write_en && write_index == 5'(t)) begin
        value <= write_tap;
      end
    end
  end

  // lane groups: a1-a4, a5-a8, w1-w4, w5-w8, w9-w11 and b1, b1-b4
  always_comb begin
    case (group_code)
      3'd1: lane_taps = taps[32 * 4 +: 128];
      3'd2: lane_taps = taps[32 * 9 +: 128];
      3'd3: lane_taps = taps[32 * 13 +: 128];
      3'd4: lane_taps = taps[32 * 17 +: 128];
      3'd5: lane_taps = taps[32 * 20 +: 128];
      default: lane_taps = taps[0 +: 128];
    endcase
  end

  assign tap_w0 = taps[32 * 8 +: 32];
  assign tap_b1 = taps[32 * 20 +: 32];

  // single taps and words
  always_comb begin
    read_tap = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (read_index == 5'(t)) begin
        read_tap = taps[32 * t +: 32];
      end
    end
  end

  always_comb begin
    store_data = '0;
    for (int w = 0; w < TAPS / 2; w++) begin
      if (store_word == 4'(w)) begin
        store_data = taps[64 * w +: 64];
      end
    end
  end

endmodule
