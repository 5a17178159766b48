// Sandfly-BDM upstream burst demodulator for 16 SC-QAM channels.
// The top holds the units, the six RAMs, the reset synchronizers and the sample-RAM arbitration,
// where the reader always wins a RAM and a write it meets waits in a holding stage.

module bdm #(
  parameter int RF_ENTRIES = 24
) (
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,

  // samples
  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  // decisions
  output logic        dec_valid,
  output logic [15:0] dec_data,
  input  logic        dec_ready,

  // configuration
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [12:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [12:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic ctl_rst_sync_n;

  // configuration and status
  logic        cfg_enable;
  logic        cfg_adapt_ingress;
  logic        cfg_adapt_eq;
  logic        cfg_adapt_pred;
  logic [3:0]  cfg_mu_a;
  logic [3:0]  cfg_mu_w;
  logic [3:0]  cfg_mu_b;
  logic [31:0] cfg_mod;
  logic        core_in_reset;
  logic        stat_busy;
  logic        stat_waiting;
  logic [15:0] cnt_discarded;
  logic [15:0] cnt_dropped;
  logic [15:0] cnt_aborted;
  logic [15:0] cnt_skipped;

  // window requests
  logic        win_wr_req;
  logic        win_wr_lag;
  logic [7:0]  win_wr_addr;
  logic [63:0] win_wr_data;
  logic        win_wr_ack;
  logic        win_rd_req;
  logic        win_rd_lag;
  logic [7:0]  win_rd_addr;
  logic        win_rd_ack;
  logic [63:0] win_rd_data;
  logic [15:0] lag_clear_req;
  logic [15:0] lag_clear_ack;

  // sample RAM requests
  logic         wr_req;
  logic [1:0]   wr_ram;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         ahead_req;
  logic [1:0]   ahead_ram;
  logic [7:0]   ahead_addr;
  logic [127:0] ahead_data;
  logic         rd_req;
  logic [1:0]   rd_ram;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;
  logic [3:0]   smp_ram_ce;
  logic [3:0]   smp_ram_we;
  logic [31:0]  smp_ram_addr;
  logic [511:0] smp_ram_wdata;
  logic [511:0] smp_ram_rdata;

  // writer and scheduler
  logic [1:0]   push_valid;
  logic [1:0]   push_hold;
  logic [29:0]  push_rec_a;
  logic [29:0]  push_rec_b;
  logic [5:0]   push_word_a;
  logic [5:0]   push_word_b;
  logic         push_kind_a;
  logic         push_kind_b;
  logic         push_limit;
  logic         unf_active;
  logic [3:0]   unf_channel;
  logic [8:0]   unf_start;
  logic [5:0]   unf_word;
  logic [47:0]  queue_count;
  logic [143:0] queue_start;
  logic [95:0]  queue_word;
  logic [15:0]  queue_held;
  logic [15:0]  queue_burst;
  logic [15:0]  queue_idle;
  logic [95:0]  queue_idle_word;

  // scheduler to engine and reader
  logic        eng_start;
  logic        eng_cont;
  logic        eng_end;
  logic [29:0] eng_rec;
  logic [1:0]  eng_mod;
  logic [3:0]  eng_mu_a;
  logic [3:0]  eng_mu_w;
  logic [3:0]  eng_mu_b;
  logic        eng_adapt_ingress;
  logic        eng_adapt_eq;
  logic        eng_adapt_pred;
  logic        eng_first_pending;
  logic        eng_slot;
  logic [1:0]  eng_slot_kind;
  logic        eng_slot_last;
  logic        rd_start;
  logic        rd_cont;
  logic [29:0] rd_rec;

  // reader to engine
  logic        hist_valid;
  logic [4:0]  hist_index;
  logic [23:0] hist_data;
  logic [23:0] sym_data;
  logic        sym_kind;
  logic        sym_ready;

  // decisions
  logic        eng_dec_push;
  logic [15:0] eng_dec_word;
  logic        out_push;
  logic [15:0] out_word;
  logic        out_xfer;

  // filter-state and lag RAMs
  logic        eng_fs_ce;
  logic        eng_fs_we;
  logic [7:0]  eng_fs_addr;
  logic [63:0] eng_fs_wdata;
  logic        eng_lag_ce;
  logic        eng_lag_we;
  logic [7:0]  eng_lag_addr;
  logic [63:0] eng_lag_wdata;
  logic [15:0] lag_hold;
  logic        fs_ram_ce;
  logic        fs_ram_we;
  logic [7:0]  fs_ram_addr;
  logic [63:0] fs_ram_wdata;
  logic [63:0] fs_ram_rdata;
  logic        lag_ram_ce;
  logic        lag_ram_we;
  logic [7:0]  lag_ram_addr;
  logic [63:0] lag_ram_wdata;
  logic [63:0] lag_ram_rdata;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------- resets

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_ctl_rst_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_rst_sync_n)
  );

  // ---------------------------------------------------------------- units

  bdm_writer u_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .wr_req        (wr_req),
    .wr_ram        (wr_ram),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .ahead_req     (ahead_req),
    .ahead_ram     (ahead_ram),
    .ahead_addr    (ahead_addr),
    .ahead_data    (ahead_data),
    .push_valid    (push_valid),
    .push_hold     (push_hold),
    .push_rec_a    (push_rec_a),
    .push_rec_b    (push_rec_b),
    .push_word_a   (push_word_a),
    .push_word_b   (push_word_b),
    .push_kind_a   (push_kind_a),
    .push_kind_b   (push_kind_b),
    .push_limit    (push_limit),
    .unf_active    (unf_active),
    .unf_channel   (unf_channel),
    .unf_start     (unf_start),
    .unf_word      (unf_word),
    .queue_count   (queue_count),
    .queue_start   (queue_start),
    .queue_word    (queue_word),
    .queue_held    (queue_held),
    .queue_burst   (queue_burst),
    .queue_idle    (queue_idle),
    .queue_idle_word (queue_idle_word),
    .cnt_discarded (cnt_discarded),
    .cnt_dropped   (cnt_dropped),
    .cnt_aborted   (cnt_aborted)
  );

  bdm_sched u_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid),
    .push_hold         (push_hold),
    .push_rec_a        (push_rec_a),
    .push_rec_b        (push_rec_b),
    .push_word_a       (push_word_a),
    .push_word_b       (push_word_b),
    .push_kind_a       (push_kind_a),
    .push_kind_b       (push_kind_b),
    .push_limit        (push_limit),
    .unf_active        (unf_active),
    .unf_channel       (unf_channel),
    .unf_start         (unf_start),
    .unf_word          (unf_word),
    .queue_count       (queue_count),
    .queue_start       (queue_start),
    .queue_word        (queue_word),
    .queue_held        (queue_held),
    .queue_burst       (queue_burst),
    .queue_idle        (queue_idle),
    .queue_idle_word   (queue_idle_word),
    .cfg_enable        (cfg_enable),
    .cfg_adapt_ingress (cfg_adapt_ingress),
    .cfg_adapt_eq      (cfg_adapt_eq),
    .cfg_adapt_pred    (cfg_adapt_pred),
    .cfg_mu_a          (cfg_mu_a),
    .cfg_mu_w          (cfg_mu_w),
    .cfg_mu_b          (cfg_mu_b),
    .cfg_mod           (cfg_mod),
    .eng_start         (eng_start),
    .eng_cont          (eng_cont),
    .eng_end           (eng_end),
    .eng_rec           (eng_rec),
    .eng_mod           (eng_mod),
    .eng_mu_a          (eng_mu_a),
    .eng_mu_w          (eng_mu_w),
    .eng_mu_b          (eng_mu_b),
    .eng_adapt_ingress (eng_adapt_ingress),
    .eng_adapt_eq      (eng_adapt_eq),
    .eng_adapt_pred    (eng_adapt_pred),
    .eng_first_pending (eng_first_pending),
    .eng_slot          (eng_slot),
    .eng_slot_kind     (eng_slot_kind),
    .eng_slot_last     (eng_slot_last),
    .eng_dec_push      (eng_dec_push),
    .eng_dec_word      (eng_dec_word),
    .rd_start          (rd_start),
    .rd_cont           (rd_cont),
    .rd_rec            (rd_rec),
    .sym_kind          (sym_kind),
    .sym_ready         (sym_ready),
    .out_push          (out_push),
    .out_word          (out_word),
    .out_xfer          (out_xfer),
    .stat_busy         (stat_busy),
    .stat_waiting      (stat_waiting),
    .cnt_skipped       (cnt_skipped)
  );

  bdm_reader u_reader (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .rd_start   (rd_start),
    .rd_cont    (rd_cont),
    .rd_rec     (rd_rec),
    .eng_slot   (eng_slot),
    .rd_req     (rd_req),
    .rd_ram     (rd_ram),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_req     (wr_req),
    .wr_ram     (wr_ram),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .ahead_req  (ahead_req),
    .ahead_ram  (ahead_ram),
    .ahead_addr (ahead_addr),
    .ahead_data (ahead_data),
    .hist_valid (hist_valid),
    .hist_index (hist_index),
    .hist_data  (hist_data),
    .sym_data   (sym_data),
    .sym_kind   (sym_kind),
    .sym_ready  (sym_ready)
  );

  bdm_engine #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .eng_start         (eng_start),
    .eng_cont          (eng_cont),
    .eng_end           (eng_end),
    .eng_rec           (eng_rec),
    .eng_mod           (eng_mod),
    .eng_mu_a          (eng_mu_a),
    .eng_mu_w          (eng_mu_w),
    .eng_mu_b          (eng_mu_b),
    .eng_adapt_ingress (eng_adapt_ingress),
    .eng_adapt_eq      (eng_adapt_eq),
    .eng_adapt_pred    (eng_adapt_pred),
    .eng_first_pending (eng_first_pending),
    .eng_slot          (eng_slot),
    .eng_slot_kind     (eng_slot_kind),
    .eng_slot_last     (eng_slot_last),
    .hist_valid        (hist_valid),
    .hist_index        (hist_index),
    .hist_data         (hist_data),
    .sym_data          (sym_data),
    .sym_kind          (sym_kind),
    .sym_ready         (sym_ready),
    .eng_dec_push      (eng_dec_push),
    .eng_dec_word      (eng_dec_word),
    .fs_ce             (eng_fs_ce),
    .fs_we             (eng_fs_we),
    .fs_addr           (eng_fs_addr),
    .fs_wdata          (eng_fs_wdata),
    .fs_rdata          (fs_ram_rdata),
    .lag_ce            (eng_lag_ce),
    .lag_we            (eng_lag_we),
    .lag_addr          (eng_lag_addr),
    .lag_wdata         (eng_lag_wdata),
    .lag_rdata         (lag_ram_rdata),
    .lag_hold          (lag_hold)
  );

  bdm_dec_out u_dec_out (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .out_push  (out_push),
    .out_word  (out_word),
    .out_xfer  (out_xfer),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_ready (dec_ready)
  );

  bdm_cfg u_cfg (
    .clk               (ctl_clk),
    .rst_n             (ctl_rst_sync_n),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_adapt_ingress (cfg_adapt_ingress),
    .cfg_adapt_eq      (cfg_adapt_eq),
    .cfg_adapt_pred    (cfg_adapt_pred),
    .cfg_mu_a          (cfg_mu_a),
    .cfg_mu_w          (cfg_mu_w),
    .cfg_mu_b          (cfg_mu_b),
    .cfg_mod           (cfg_mod),
    .core_in_reset     (core_in_reset),
    .stat_busy         (stat_busy),
    .stat_waiting      (stat_waiting),
    .cnt_discarded     (cnt_discarded),
    .cnt_dropped       (cnt_dropped),
    .cnt_aborted       (cnt_aborted),
    .cnt_skipped       (cnt_skipped),
    .win_wr_req        (win_wr_req),
    .win_wr_lag        (win_wr_lag),
    .win_wr_addr       (win_wr_addr),
    .win_wr_data       (win_wr_data),
    .win_wr_ack        (win_wr_ack),
    .win_rd_req        (win_rd_req),
    .win_rd_lag        (win_rd_lag),
    .win_rd_addr       (win_rd_addr),
    .win_rd_ack        (win_rd_ack),
    .win_rd_data       (win_rd_data),
    .lag_clear_req     (lag_clear_req),
    .lag_clear_ack     (lag_clear_ack)
  );

  bdm_window u_window (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .eng_fs_ce     (eng_fs_ce),
    .eng_fs_we     (eng_fs_we),
    .eng_fs_addr   (eng_fs_addr),
    .eng_fs_wdata  (eng_fs_wdata),
    .eng_lag_ce    (eng_lag_ce),
    .eng_lag_we    (eng_lag_we),
    .eng_lag_addr  (eng_lag_addr),
    .eng_lag_wdata (eng_lag_wdata),
    .lag_hold      (lag_hold),
    .fs_ram_ce     (fs_ram_ce),
    .fs_ram_we     (fs_ram_we),
    .fs_ram_addr   (fs_ram_addr),
    .fs_ram_wdata  (fs_ram_wdata),
    .fs_ram_rdata  (fs_ram_rdata),
    .lag_ram_ce    (lag_ram_ce),
    .lag_ram_we    (lag_ram_we),
    .lag_ram_addr  (lag_ram_addr),
    .lag_ram_wdata (lag_ram_wdata),
    .lag_ram_rdata (lag_ram_rdata),
    .win_wr_req    (win_wr_req),
    .win_wr_lag    (win_wr_lag),
    .win_wr_addr   (win_wr_addr),
    .win_wr_data   (win_wr_data),
    .win_wr_ack    (win_wr_ack),
    .win_rd_req    (win_rd_req),
    .win_rd_lag    (win_rd_lag),
    .win_rd_addr   (win_rd_addr),
    .win_rd_ack    (win_rd_ack),
    .win_rd_data   (win_rd_data),
    .lag_clear_req (lag_clear_req),
    .lag_clear_ack (lag_clear_ack),
    .core_in_reset (core_in_reset)
  );

  // ---------------------------------------------------------------- sample RAMs

  bdm_ram_arb u_ram_arb (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .wr_req    (wr_req),
    .wr_ram    (wr_ram),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_req    (rd_req),
    .rd_ram    (rd_ram),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .ram_ce    (smp_ram_ce),
    .ram_we    (smp_ram_we),
    .ram_addr  (smp_ram_addr),
    .ram_wdata (smp_ram_wdata),
    .ram_rdata (smp_ram_rdata)
  );

  sram_256x128 u_smp_ram0 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (smp_ram_ce[0]),
    .we    (smp_ram_we[0]),
    .addr  (smp_ram_addr[7:0]),
    .wdata (smp_ram_wdata[127:0]),
    .rdata (smp_ram_rdata[127:0])
  );

  sram_256x128 u_smp_ram1 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (smp_ram_ce[1]),
    .we    (smp_ram_we[1]),
    .addr  (smp_ram_addr[15:8]),
    .wdata (smp_ram_wdata[255:128]),
    .rdata (smp_ram_rdata[255:128])
  );

  sram_256x128 u_smp_ram2 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (smp_ram_ce[2]),
    .we    (smp_ram_we[2]),
    .addr  (smp_ram_addr[23:16]),
    .wdata (smp_ram_wdata[383:256]),
    .rdata (smp_ram_rdata[383:256])
  );

  sram_256x128 u_smp_ram3 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (smp_ram_ce[3]),
    .we    (smp_ram_we[3]),
    .addr  (smp_ram_addr[31:24]),
    .wdata (smp_ram_wdata[511:384]),
    .rdata (smp_ram_rdata[511:384])
  );

  // ---------------------------------------------------------------- filter-state and lag RAMs

  sram_256x64 u_fs_ram (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (fs_ram_ce),
    .we    (fs_ram_we),
    .addr  (fs_ram_addr),
    .wdata (fs_ram_wdata),
    .rdata (fs_ram_rdata)
  );

  sram_256x64 u_lag_ram (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (lag_ram_ce),
    .we    (lag_ram_we),
    .addr  (lag_ram_addr),
    .wdata (lag_ram_wdata),
    .rdata (lag_ram_rdata)
  );

endmodule
