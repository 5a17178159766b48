// Engine: register file, tap bank, four lanes, lane sum, LMS path, loop and lag bank

module bdm_engine #(
  parameter int RF_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // record and sampled configuration
  input  logic        eng_start,
  input  logic        eng_cont,
  input  logic        eng_end,
  input  logic [29:0] eng_rec,
  input  logic [1:0]  eng_mod,
  input  logic [3:0]  eng_mu_a,
  input  logic [3:0]  eng_mu_w,
  input  logic [3:0]  eng_mu_b,
  input  logic        eng_adapt_ingress,
  input  logic        eng_adapt_eq,
  input  logic        eng_adapt_pred,
  input  logic        eng_first_pending,

  // slots
  input  logic        eng_slot,
  input  logic [1:0]  eng_slot_kind,
  input  logic        eng_slot_last,

  // history and slot symbols
  input  logic        hist_valid,
  input  logic [4:0]  hist_index,
  input  logic [23:0] hist_data,
  input  logic [23:0] sym_data,
  input  logic        sym_kind,
  input  logic        sym_ready,

  // decisions
  output logic        eng_dec_push,
  output logic [15:0] eng_dec_word,

  // filter-state RAM
  output logic        fs_ce,
  output logic        fs_we,
  output logic [7:0]  fs_addr,
  output logic [63:0] fs_wdata,
  input  logic [63:0] fs_rdata,

  // lag RAM
  output logic        lag_ce,
  output logic        lag_we,
  output logic [7:0]  lag_addr,
  output logic [63:0] lag_wdata,
  input  logic [63:0] lag_rdata,
  output logic        lag_hold,
  output logic [3:0]  lag_channel
);

  assign eng_dec_push = 1'b0;
  assign eng_dec_word = '0;
  assign fs_ce = 1'b0;
  assign fs_we = 1'b0;
  assign fs_addr = '0;
  assign fs_wdata = '0;
  assign lag_ce = 1'b0;
  assign lag_we = 1'b0;
  assign lag_addr = '0;
  assign lag_wdata = '0;
  assign lag_hold = 1'b0;
  assign lag_channel = '0;

endmodule
