// Engine: register file, two tap banks, four lanes, lane sum, LMS path, decision loop and lag bank.
// Slot programs run the per-symbol work, the start sequence prepares a picked record and the end
// sequence writes the ending one back, overlapping the next start. A record works in one tap bank
// and the next record of another channel takes the other, so a write-back never waits for a load.
// A record of the same channel picked before the write-back is done keeps the bank instead, which
// forwards the final taps, and for the next piece of a burst also the noise line and the LFSR.

module bdm_engine #(
  parameter int RF_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // record and sampled configuration
  input  logic        eng_start,
  input  logic        eng_cont,
  input  logic        eng_end,
  // start position and history count serve the reader only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0] eng_rec,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        sym_kind,
  input  logic        sym_ready,
  /* verilator lint_on UNUSEDSIGNAL */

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
  output logic [15:0] lag_hold
);

  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] PREAMBLE = 2'd2;

  // record state, sampled at the pick
  logic        record_active;
  logic [3:0]  record_channel;
  logic        record_burst;
  logic [1:0]  record_mod;
  logic [3:0]  record_mu_a;
  logic [3:0]  record_mu_w;
  logic [3:0]  record_mu_b;
  logic        record_adapt_ingress;
  logic        record_adapt_eq;
  logic        record_adapt_pred;
  logic        first_pending;
  logic        bank;
  logic [7:0]  idle_symbols;

  // symbols left in the piece
  logic [7:0]  symbols_left;
  logic [7:0]  slot_symbols_left;
  logic        cut_piece;
  logic        cut_tail;

  // forwarding at the pick
  logic        ending;
  logic [3:0]  ending_channel;
  logic        ending_burst;
  logic        forward_taps;
  logic        forward_state;

  // register file ports
  logic [7:0]   read_load;
  logic [47:0]  read_addr;
  logic [191:0] read_data;
  logic [3:0]   write_en;
  logic [23:0]  write_addr;
  logic [95:0]  write_data;

  // lanes
  logic [3:0]   lane_valid;
  logic [2:0]   lane_group;
  logic         lane_bank;
  logic         lane_clear;
  logic [1:0]   lane_init;
  logic [255:0] lane_acc;
  logic [127:0] bank_taps [2];
  logic [31:0]  bank_w0 [2];
  logic [31:0]  bank_b1 [2];
  logic [31:0]  copy_w0;
  logic [31:0]  copy_b1;
  logic [31:0]  broadcast;

  // lane sum
  logic [23:0]  sample;
  logic [23:0]  whitened;
  logic [63:0]  partial;
  logic [63:0]  equalized;

  // loop
  logic [6:0]   lfsr;
  logic [23:0]  noise;
  logic [5:0]   symbol_bits;
  logic [23:0]  error_equalizer;
  logic [23:0]  error_predictor;

  // LMS
  logic [1:0]   error_kind;
  logic [23:0]  lms_error;
  logic [4:0]   lms_read_index;
  logic         lms_read_bank;
  logic         lms_write_en;
  logic         lms_write_bank;
  logic [4:0]   lms_write_index;
  logic [31:0]  lms_write_tap;
  logic [31:0]  bank_read_tap [2];
  logic [63:0]  bank_store [2];

  // slot programs
  logic [3:0]   slot_lane_valid;
  logic [2:0]   slot_lane_group;
  logic         slot_lane_bank;
  logic         slot_lane_tap_r5;
  logic         slot_lane_tap_w0;
  logic         slot_lane_sample_whitened;
  logic         slot_lane_conj;
  logic         slot_lane_clear;
  logic [1:0]   slot_lane_init;
  logic [6:0]   slot_read_load;
  logic [41:0]  slot_read_addr;
  logic [2:0]   slot_write_en;
  logic [17:0]  slot_write_addr;
  logic [3:0]   slot_sum_mask;
  logic         slot_load_ingress;
  logic         slot_load_equalizer;
  logic         slot_load_partial;
  logic         slot_load_output;
  logic         slot_load_whitened;
  logic         load_operand;
  logic         load_predictor;
  logic         load_difference;
  logic         train;
  logic         slice;
  logic         slot_capture_w0;
  logic         slot_capture_b1;
  logic         slot_capture_bank;
  logic         lms_valid;
  logic [4:0]   lms_index;
  logic         lms_bank;
  logic [3:0]   lms_mu;
  logic [1:0]   lms_kind;
  logic         lag_add;
  logic [1:0]   lag_group;
  logic         lag_first;
  logic         dec_push;
  logic         dec_last;
  logic         idle_slot;
  logic [1:0]   noise_position;

  // start sequence
  logic         start_fs_req;
  logic [3:0]   start_fs_word;
  logic         bank_load;
  logic [3:0]   bank_word;
  logic         lfsr_load;
  logic [6:0]   lfsr_value;
  logic [3:0]   start_lane_valid;
  logic [2:0]   start_lane_group;
  logic         start_lane_clear;
  logic [1:0]   start_lane_init;
  logic [3:0]   start_read_load;
  logic [23:0]  start_read_addr;
  logic         start_r5_load;
  logic [5:0]   start_r5_addr;
  logic [3:0]   start_write_en;
  logic [23:0]  start_write_addr;
  logic [23:0]  start_noise;
  logic [3:0]   start_sum_mask;
  logic         start_load_ingress;
  logic         start_load_equalizer;
  logic         start_load_partial;
  logic         start_load_sample;
  logic         start_load_whitened;
  logic         start_capture_w0;
  logic         start_capture_b1;

  // end sequence
  logic         end_active;
  logic [3:0]   end_channel;
  logic         end_burst;
  logic         end_bank;
  logic         r7_load;
  logic [5:0]   r7_addr;
  logic [95:0]  saved_noise;
  logic         end_fs_req;
  logic         end_fs_write;
  logic [3:0]   end_fs_word;
  logic [63:0]  end_fs_data;
  logic [3:0]   store_word;
  logic         lag_request;
  logic         lag_write;
  logic [3:0]   lag_word;
  logic         lag_sum_en;
  logic [3:0]   lag_sum_index;
  logic [63:0]  lag_sum_data;

  // decision word fields
  logic         word_last;
  logic         word_first;
  logic [3:0]   word_channel;
  logic [1:0]   word_mod;

  // record picked: the ending record is the one in hand when eng_end comes with the pick
  assign ending = eng_end || end_active;
  assign ending_channel = eng_end ? record_channel : end_channel;
  assign ending_burst = eng_end ? record_burst : end_burst;
  assign forward_taps = ending && ending_channel == eng_rec[3:0];
  assign forward_state = forward_taps && ending_burst && eng_rec[21] && !eng_rec[22];

  // A cut piece writes no tap updates for its last two symbols. The count finds the first of them,
  // because eng_slot_last marks only the last slot, and that slot can wait for a credit until after
  // the updates of the slot before it would have landed.
  assign slot_symbols_left = eng_cont ? eng_rec[20:13] : symbols_left;
  assign cut_piece = eng_rec[21] && !eng_rec[23] && !eng_rec[24];
  assign cut_tail = cut_piece && (slot_symbols_left == 8'd1 || slot_symbols_left == 8'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      record_channel <= '0;
      record_burst <= 1'b0;
      record_mod <= '0;
      record_mu_a <= '0;
      record_mu_w <= '0;
      record_mu_b <= '0;
      record_adapt_ingress <= 1'b0;
      record_adapt_eq <= 1'b0;
      record_adapt_pred <= 1'b0;
      first_pending <= 1'b0;
      bank <= 1'b0;
      idle_symbols <= '0;
      symbols_left <= '0;
    end else begin
      if (eng_start) begin
        record_active <= 1'b1;
        record_channel <= eng_rec[3:0];
        record_burst <= eng_rec[21];
        record_mod <= eng_mod;
        record_mu_a <= eng_mu_a;
        record_mu_w <= eng_mu_w;
        record_mu_b <= eng_mu_b;
        record_adapt_ingress <= eng_adapt_ingress;
        record_adapt_eq <= eng_adapt_eq;
        record_adapt_pred <= eng_adapt_pred;
        bank <= forward_taps ? bank : !bank;
      end else if (eng_end) begin
        record_active <= 1'b0;
      end
      if (eng_start) begin
        first_pending <= eng_first_pending;
      end else if (dec_push) begin
        first_pending <= 1'b0;
      end
      if (eng_start) begin
        idle_symbols <= '0;
      end else if (idle_slot) begin
        idle_symbols <= idle_symbols + 8'd1;
      end
      if (eng_slot) begin
        symbols_left <= slot_symbols_left - 8'd1;
      end else if (eng_start || eng_cont) begin
        symbols_left <= eng_rec[20:13];
      end
    end
  end

  // symbol count against the scheduler's last slot
  // Checks wait for a reset to have acted, because the synchronized reset itself can start high in
  // simulation. The flag is two-state and starts at 0 from any initial state.
  bit   reset_seen;
  logic in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  assign in_reset = !rst_n || !reset_seen;

  always_ff @(posedge clk) begin
    if (!in_reset) begin
      assert (!eng_slot || eng_slot_last == (slot_symbols_left == 8'd1))
        else $error("symbols left in the piece out of step with the last slot");
    end
  end

  bdm_engine_slot u_slot (
    .clk                  (clk),
    .rst_n                (rst_n),
    .eng_slot             (eng_slot),
    .eng_slot_kind        (eng_slot_kind),
    .eng_slot_last        (eng_slot_last),
    .record_last          (eng_rec[23]),
    .cut_tail             (cut_tail),
    .bank                 (bank),
    .pointer_reset        (eng_start),
    .noise_position       (noise_position),
    .mu_a                 (record_mu_a),
    .mu_w                 (record_mu_w),
    .mu_b                 (record_mu_b),
    .adapt_ingress        (record_adapt_ingress),
    .adapt_eq             (record_adapt_eq),
    .adapt_pred           (record_adapt_pred),
    .lane_valid           (slot_lane_valid),
    .lane_group           (slot_lane_group),
    .lane_bank            (slot_lane_bank),
    .lane_tap_r5          (slot_lane_tap_r5),
    .lane_tap_w0          (slot_lane_tap_w0),
    .lane_sample_whitened (slot_lane_sample_whitened),
    .lane_conj            (slot_lane_conj),
    .lane_clear           (slot_lane_clear),
    .lane_init            (slot_lane_init),
    .read_load            (slot_read_load),
    .read_addr            (slot_read_addr),
    .write_en             (slot_write_en),
    .write_addr           (slot_write_addr),
    .sum_mask             (slot_sum_mask),
    .load_ingress         (slot_load_ingress),
    .load_equalizer       (slot_load_equalizer),
    .load_partial         (slot_load_partial),
    .load_output          (slot_load_output),
    .load_whitened        (slot_load_whitened),
    .load_operand         (load_operand),
    .load_predictor       (load_predictor),
    .load_difference      (load_difference),
    .train                (train),
    .slice                (slice),
    .capture_w0           (slot_capture_w0),
    .capture_b1           (slot_capture_b1),
    .capture_bank         (slot_capture_bank),
    .lms_valid            (lms_valid),
    .lms_index            (lms_index),
    .lms_bank             (lms_bank),
    .lms_mu               (lms_mu),
    .lms_kind             (lms_kind),
    .lag_add              (lag_add),
    .lag_group            (lag_group),
    .lag_first            (lag_first),
    .dec_push             (dec_push),
    .dec_last             (dec_last),
    .idle_slot            (idle_slot)
  );

  bdm_engine_start #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_start (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng_start      (eng_start),
    .burst          (eng_rec[21]),
    .first_piece    (eng_rec[22]),
    .forward_taps   (forward_taps),
    .forward_state  (forward_state),
    .hist_valid     (hist_valid),
    .hist_index     (hist_index),
    .fs_req         (start_fs_req),
    .fs_word        (start_fs_word),
    .state_rdata    ({fs_rdata[55:32], fs_rdata[23:0]}),
    .bank_load      (bank_load),
    .bank_word      (bank_word),
    .saved_noise    (saved_noise),
    .lfsr_load      (lfsr_load),
    .lfsr_value     (lfsr_value),
    .lane_valid     (start_lane_valid),
    .lane_group     (start_lane_group),
    .lane_clear     (start_lane_clear),
    .lane_init      (start_lane_init),
    .read_load      (start_read_load),
    .read_addr      (start_read_addr),
    .r5_load        (start_r5_load),
    .r5_addr        (start_r5_addr),
    .write_en       (start_write_en),
    .write_addr     (start_write_addr),
    .noise_data     (start_noise),
    .sum_mask       (start_sum_mask),
    .load_ingress   (start_load_ingress),
    .load_equalizer (start_load_equalizer),
    .load_partial   (start_load_partial),
    .load_sample    (start_load_sample),
    .load_whitened  (start_load_whitened),
    .capture_w0     (start_capture_w0),
    .capture_b1     (start_capture_b1)
  );

  bdm_engine_end u_end (
    .clk           (clk),
    .rst_n         (rst_n),
    .eng_end       (eng_end),
    .channel       (record_channel),
    .burst         (record_burst),
    .bank          (bank),
    .noise_next    (noise_position),
    .lfsr          (lfsr),
    .symbols       (idle_symbols),
    .active        (end_active),
    .end_channel   (end_channel),
    .end_burst     (end_burst),
    .end_bank      (end_bank),
    .r7_load       (r7_load),
    .r7_addr       (r7_addr),
    .r7_data       (read_data[168 +: 24]),
    .saved_noise   (saved_noise),
    .fs_req        (end_fs_req),
    .fs_write      (end_fs_write),
    .fs_word       (end_fs_word),
    .fs_data       (end_fs_data),
    .fs_grant      (!start_fs_req),
    .fs_rdata      (fs_rdata[31:0]),
    .store_word    (store_word),
    .store_data    (bank_store[end_bank]),
    .lag_ce        (lag_request),
    .lag_we        (lag_write),
    .lag_word      (lag_word),
    .lag_sum_en    (lag_sum_en),
    .lag_sum_index (lag_sum_index)
  );

  // register file ports: R0..R3 lanes, R4 regressor, R5 broadcast, R6 loop, R7 end sequence
  always_comb begin
    read_load = {r7_load, slot_read_load[6:4], 4'h0};
    read_addr = {r7_addr, slot_read_addr[41:24], 24'd0};
    for (int port = 0; port < 4; port++) begin
      read_load[port] = slot_read_load[port] || start_read_load[port];
      read_addr[6 * port +: 6] = slot_read_load[port] ? slot_read_addr[6 * port +: 6] : start_read_addr[6 * port +: 6];
    end
    if (start_r5_load) begin
      read_load[5] = 1'b1;
      read_addr[30 +: 6] = start_r5_addr;
    end

    // W0 samples and history, W1 whitened, W2 noise, W3 history into the spare entries
    write_en = {start_write_en[3], slot_write_en | start_write_en[2:0]};
    write_addr[0 +: 6] = start_write_en[0] ? start_write_addr[0 +: 6] : slot_write_addr[0 +: 6];
    write_addr[6 +: 6] = start_write_en[1] ? start_write_addr[6 +: 6] : slot_write_addr[6 +: 6];
    write_addr[12 +: 6] = start_write_en[2] ? start_write_addr[12 +: 6] : slot_write_addr[12 +: 6];
    write_addr[18 +: 6] = start_write_addr[18 +: 6];
    write_data[0 +: 24] = start_write_en[0] ? hist_data : sample;
    write_data[24 +: 24] = whitened;
    write_data[48 +: 24] = start_write_en[2] ? start_noise : noise;
    write_data[72 +: 24] = hist_data;
  end

  bdm_regfile #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_regfile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_load  (read_load),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // tap banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    bdm_tap_bank u_taps (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .group_code  (lane_group),
      .lane_taps   (bank_taps[b]),
      .tap_w0      (bank_w0[b]),
      .tap_b1      (bank_b1[b]),
      .read_index  (lms_read_index),
      .read_tap    (bank_read_tap[b]),
      .write_en    (lms_write_en && lms_write_bank == 1'(b)),
      .write_index (lms_write_index),
      .write_tap   (lms_write_tap),
      .load_en     (bank_load && bank == 1'(b)),
      .load_word   (bank_word),
      .load_data   (fs_rdata),
      .store_word  (store_word),
      .store_data  (bank_store[b])
    );
  end

  // tap copies for the next symbol's w0 * u[n] and b1 * v[n-1]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_w0 <= '0;
      copy_b1 <= '0;
    end else begin
      if (slot_capture_w0) begin
        copy_w0 <= bank_w0[slot_capture_bank];
      end else if (start_capture_w0) begin
        copy_w0 <= bank_w0[bank];
      end
      if (slot_capture_b1) begin
        copy_b1 <= bank_b1[slot_capture_bank];
      end else if (start_capture_b1) begin
        copy_b1 <= bank_b1[bank];
      end
    end
  end

  // lanes
  assign lane_valid = slot_lane_valid | start_lane_valid;
  assign lane_group = (slot_lane_valid != 4'd0) ? slot_lane_group : start_lane_group;
  assign lane_bank = (slot_lane_valid != 4'd0) ? slot_lane_bank : bank;
  assign lane_clear = slot_lane_clear || start_lane_clear;
  assign lane_init = slot_lane_init | start_lane_init;
  assign broadcast = {{4{read_data[143]}}, read_data[143:132], {4{read_data[131]}}, read_data[131:120]};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [31:0] tap;
    logic [23:0] operand;

    always_comb begin
      if (slot_lane_tap_r5) begin
        tap = broadcast;
      end else if (slot_lane_tap_w0 && l == 0) begin
        tap = copy_w0;
      end else begin
        tap = bank_taps[lane_bank][32 * l +: 32];
      end
      operand = (slot_lane_sample_whitened && l == 0) ? whitened : read_data[24 * l +: 24];
    end

    bdm_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .op_valid  (lane_valid[l]),
      .op_tap    (tap),
      .op_sample (operand),
      .op_conj   (slot_lane_conj),
      .op_clear  (lane_clear),
      .op_init   ((l == 0) ? lane_init : 2'd0),
      .acc       (lane_acc[64 * l +: 64])
    );
  end

  bdm_lane_sum u_lane_sum (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_acc       (lane_acc),
    .sum_mask       (slot_sum_mask | start_sum_mask),
    .load_ingress   (slot_load_ingress || start_load_ingress),
    .load_equalizer (slot_load_equalizer || start_load_equalizer),
    .load_partial   (slot_load_partial || start_load_partial),
    .load_output    (slot_load_output),
    .load_sample    (eng_slot || start_load_sample),
    .sample_in      (start_load_sample ? read_data[120 +: 24] : sym_data),
    .load_whitened  (slot_load_whitened || start_load_whitened),
    .sample         (sample),
    .whitened       (whitened),
    .partial        (partial),
    .equalized      (equalized)
  );

  bdm_loop u_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .modulation      (record_mod),
    .load_operand    (load_operand),
    .noise_in        (read_data[144 +: 24]),
    .tap_b1          (copy_b1),
    .load_predictor  (load_predictor),
    .partial         (partial),
    .load_difference (load_difference),
    .equalized       (equalized),
    .train           (train),
    .slice           (slice),
    .lfsr_load       (lfsr_load),
    .lfsr_value      (lfsr_value),
    .lfsr            (lfsr),
    .noise           (noise),
    .symbol_bits     (symbol_bits),
    .error_equalizer (error_equalizer),
    .error_predictor (error_predictor)
  );

  // LMS error follows its operation into the product stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_kind <= '0;
    end else if (lms_valid) begin
      error_kind <= lms_kind;
    end
  end

  always_comb begin
    case (error_kind)
      IDLE: lms_error = whitened;
      PREAMBLE: lms_error = error_equalizer;
      default: lms_error = error_predictor;
    endcase
  end

  bdm_lms u_lms (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_valid     (lms_valid),
    .op_index     (lms_index),
    .op_bank      (lms_bank),
    .op_mu        (lms_mu),
    .op_regressor (read_data[96 +: 24]),
    .error        (lms_error),
    .read_index   (lms_read_index),
    .read_bank    (lms_read_bank),
    .read_tap     (bank_read_tap[lms_read_bank]),
    .write_en     (lms_write_en),
    .write_bank   (lms_write_bank),
    .write_index  (lms_write_index),
    .write_tap    (lms_write_tap)
  );

  bdm_lag_bank u_lag_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .add_en    (lag_add),
    .add_group (lag_group),
    .add_first (lag_first),
    .lane_acc  (lane_acc),
    .sum_en    (lag_sum_en),
    .sum_index (lag_sum_index),
    .ram_data  (lag_rdata),
    .sum_data  (lag_sum_data)
  );

  // filter-state and lag RAM requests, the start sequence first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_ce <= 1'b0;
      fs_we <= 1'b0;
      fs_addr <= '0;
      fs_wdata <= '0;
      lag_ce <= 1'b0;
      lag_we <= 1'b0;
      lag_addr <= '0;
      lag_wdata <= '0;
    end else begin
      fs_ce <= start_fs_req || end_fs_req;
      fs_we <= !start_fs_req && end_fs_req && end_fs_write;
      if (start_fs_req) begin
        fs_addr <= {record_channel, start_fs_word};
      end else if (end_fs_req) begin
        fs_addr <= {end_channel, end_fs_word};
        fs_wdata <= end_fs_data;
      end
      lag_ce <= lag_request;
      lag_we <= lag_write;
      if (lag_request) begin
        lag_addr <= {end_channel, lag_word};
        lag_wdata <= lag_sum_data;
      end
    end
  end

  // decision word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_dec_push <= 1'b0;
      word_last <= 1'b0;
      word_first <= 1'b0;
      word_channel <= '0;
      word_mod <= '0;
    end else begin
      eng_dec_push <= dec_push;
      if (dec_push) begin
        word_last <= dec_last;
        word_first <= first_pending;
        word_channel <= record_channel;
        word_mod <= record_mod;
      end
    end
  end

  assign eng_dec_word = {2'b00, word_last, word_first, word_channel, word_mod, symbol_bits};

  // The idle record in progress and an idle end sequence can be of two channels at once, and a
  // lag clear of either must wait for that channel's addition.
  always_comb begin
    lag_hold = '0;
    if (record_active && !record_burst)
      lag_hold[record_channel] = 1'b1;
    if (end_active && !end_burst)
      lag_hold[end_channel] = 1'b1;
  end

endmodule
