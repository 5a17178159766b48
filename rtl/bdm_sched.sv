// Scheduler: span queues, round-robin pick, slot sequencer, credits and the aborted words

module bdm_sched (
  input  logic         clk,
  input  logic         rst_n,

  // records from the writer, both of one channel, a before b
  input  logic [1:0]   push_valid,
  input  logic [1:0]   push_hold,
  input  logic [29:0]  push_rec_a,
  input  logic [29:0]  push_rec_b,

  // unfinished records for the writer's protected region
  output logic         unf_active,
  output logic [3:0]   unf_channel,
  output logic [8:0]   unf_start,
  output logic [47:0]  queue_count,
  output logic [143:0] queue_start,
  output logic [15:0]  queue_held,

  // configuration
  input  logic         cfg_enable,
  input  logic         cfg_adapt_ingress,
  input  logic         cfg_adapt_eq,
  input  logic         cfg_adapt_pred,
  input  logic [3:0]   cfg_mu_a,
  input  logic [3:0]   cfg_mu_w,
  input  logic [3:0]   cfg_mu_b,
  input  logic [31:0]  cfg_mod,

  // engine
  output logic         eng_start,
  output logic         eng_cont,
  output logic         eng_end,
  output logic [29:0]  eng_rec,
  output logic [1:0]   eng_mod,
  output logic [3:0]   eng_mu_a,
  output logic [3:0]   eng_mu_w,
  output logic [3:0]   eng_mu_b,
  output logic         eng_adapt_ingress,
  output logic         eng_adapt_eq,
  output logic         eng_adapt_pred,
  output logic         eng_first_pending,
  output logic         eng_slot,
  output logic [1:0]   eng_slot_kind,
  output logic         eng_slot_last,
  input  logic         eng_dec_push,
  input  logic [15:0]  eng_dec_word,

  // reader
  output logic         rd_start,
  output logic         rd_cont,
  output logic [29:0]  rd_rec,
  input  logic         sym_kind,
  input  logic         sym_ready,

  // decision output
  output logic         out_push,
  output logic [15:0]  out_word,
  input  logic         out_xfer,

  // status
  output logic         stat_busy,
  output logic         stat_waiting,
  output logic [15:0]  cnt_skipped
);

  assign unf_active = 1'b0;
  assign unf_channel = '0;
  assign unf_start = '0;
  assign queue_count = '0;
  assign queue_start = '0;
  assign queue_held = '0;
  assign eng_start = 1'b0;
  assign eng_cont = 1'b0;
  assign eng_end = 1'b0;
  assign eng_rec = '0;
  assign eng_mod = '0;
  assign eng_mu_a = '0;
  assign eng_mu_w = '0;
  assign eng_mu_b = '0;
  assign eng_adapt_ingress = 1'b0;
  assign eng_adapt_eq = 1'b0;
  assign eng_adapt_pred = 1'b0;
  assign eng_first_pending = 1'b0;
  assign eng_slot = 1'b0;
  assign eng_slot_kind = '0;
  assign eng_slot_last = 1'b0;
  assign rd_start = 1'b0;
  assign rd_cont = 1'b0;
  assign rd_rec = '0;
  assign out_push = eng_dec_push;
  assign out_word = eng_dec_word;
  assign stat_busy = 1'b0;
  assign stat_waiting = 1'b0;
  assign cnt_skipped = '0;

endmodule
