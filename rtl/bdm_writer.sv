// Sample writer: registers the sample port, cuts spans into pieces and queues their records,
// packs five symbols per sample RAM word and guards each channel's protected region.
// A symbol taken at edge k is decoded at k+1, judged at k+2 (state and the scheduler's push
// register load then), and written to its packing register and the sample RAM at k+3. The
// region of its channel is read at k+1 from the scheduler's view after edge k, and the
// judgement of the symbol just before, if it was of the same channel, is forwarded onto it.
// A waiting idle record is left out of the region. Instead, a symbol that finds the write pointer
// at the start of that record's limit word sets the limit flag beside the push register at k+2,
// and the queue removes the record at that edge.

module bdm_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sample port
  input  logic         smp_valid,
  input  logic [31:0]  smp_data,

  // sample RAM writes, always granted
  output logic         wr_req,
  output logic [1:0]   wr_ram,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  // write registered at the next edge
  output logic         ahead_req,
  output logic [1:0]   ahead_ram,
  output logic [7:0]   ahead_addr,
  output logic [127:0] ahead_data,

  // records into the scheduler's queues, both of one channel, a before b
  output logic [1:0]   push_valid,
  output logic [1:0]   push_hold,
  output logic [29:0]  push_rec_a,
  output logic [29:0]  push_rec_b,
  output logic [5:0]   push_word_a,
  output logic [5:0]   push_word_b,
  output logic         push_kind_a,
  output logic         push_kind_b,
  output logic         push_limit,

  // unfinished records held by the scheduler
  input  logic         unf_active,
  input  logic [3:0]   unf_channel,
  input  logic [8:0]   unf_start,
  input  logic [5:0]   unf_word,
  input  logic [47:0]  queue_count,
  input  logic [143:0] queue_start,
  input  logic [95:0]  queue_word,
  input  logic [15:0]  queue_held,
  input  logic [15:0]  queue_burst,
  input  logic [15:0]  queue_idle,
  input  logic [95:0]  queue_idle_word,

  // counters
  output logic [15:0]  cnt_discarded,
  output logic [15:0]  cnt_dropped,
  output logic [15:0]  cnt_aborted
);

  // span states
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] BURST = 2'd2;
  localparam logic [1:0] DROP = 2'd3;

  // buffer sizes, the 20 history positions being four words
  localparam logic [8:0] LAST_POSITION = 9'd319;
  localparam logic [5:0] HISTORY_WORDS = 6'd4;
  localparam logic [5:0] LIMIT_WORDS = 6'd5;
  localparam int unsigned RECORD_BURST = 21;
  localparam logic [4:0] HISTORY_MAX = 5'd20;
  localparam logic [7:0] PIECE_MAX = 8'd128;

  // port register
  logic        port_valid;
  logic [31:0] port_data;

  // decoded symbol
  logic        sym_valid;
  logic [3:0]  sym_channel;
  logic        sym_gap;
  logic        sym_opener;
  logic        sym_burst;
  logic        sym_last;
  logic [23:0] sym_value;
  logic        sym_kind_bit;
  logic        sym_idle;

  // channel state
  logic [1:0]  span [16];
  logic [7:0]  length [16];
  logic        first_piece [16];
  logic [8:0]  piece_start [16];
  logic [4:0]  piece_history [16];
  logic [5:0]  piece_word [16];
  logic        piece_kind [16];
  logic [8:0]  wp [16];
  logic [5:0]  wp_word [16];
  logic [2:0]  wp_slot [16];
  logic [4:0]  written_count [16];
  logic [4:0]  idle_count [16];

  // region of the decoded symbol's channel
  logic [3:0]  port_channel;
  logic        region_active;
  logic [2:0]  region_queued;
  logic        region_idle;
  logic        region_burst;
  logic        region_open;
  logic [2:0]  region_count_now;
  logic [5:0]  region_word;
  logic [5:0]  region_next;
  logic        region_full_now;
  logic        region_near_now;
  logic [2:0]  region_slot;
  logic        region_full;
  logic        region_near;
  logic [2:0]  region_count;
  logic        region_held;
  logic [5:0]  region_limit;
  logic        region_pushed;
  logic        region_pushed_idle;
  logic [5:0]  region_pushed_word;
  logic [5:0]  region_idle_word;
  logic        limit_at;
  logic        limit_near;

  // previous judgement
  logic        forward_valid;
  logic [3:0]  forward_channel;
  logic        forward_wrote;
  logic [1:0]  forward_added;
  logic        forward_held;

  // selected state
  logic [1:0]  s_span;
  logic [7:0]  s_length;
  logic        s_first;
  logic [8:0]  s_start;
  logic [4:0]  s_history;
  logic [5:0]  s_piece_word;
  logic        s_piece_kind;
  logic [8:0]  s_wp;
  logic [5:0]  s_word;
  logic [2:0]  s_slot;
  logic [4:0]  s_count;
  logic [4:0]  s_idle_count;

  // judgement
  logic        same;
  logic        full;
  logic        held_in;
  logic [2:0]  unfinished;
  logic        member;
  logic        ending;
  logic        history;
  logic        end_idle_piece;
  logic        end_burst_piece;
  logic        end_burst_empty;
  logic        member_open;
  logic        member_discard;
  logic        member_written;
  logic [7:0]  member_length;
  logic        member_close;
  logic        member_cut;
  logic        member_idle_close;
  logic        drop_member;
  logic        need_b1;
  logic        b1_drop;
  logic        b1_hold;
  logic        b1_queue;
  logic        a1;
  logic [2:0]  unfinished_1;
  logic        held_1;
  logic        open_discard;
  logic        open_written;
  logic        a2;
  logic        need_b2;
  logic        b2_drop;
  logic        b2_hold;
  logic        b2_queue;
  logic        history_written;
  logic        written;
  logic        discarded;
  logic        piece_opened;
  logic        close_written;
  logic        close_prior;
  logic        ram_write;
  logic        limit_reached;
  logic [4:0]  member_history;
  logic [4:0]  opener_history;
  logic [7:0]  virtual_length;
  logic [29:0] rec_a;
  logic [29:0] rec_b;
  logic [29:0] rec_close;
  logic [29:0] rec_cut;
  logic [29:0] rec_empty;

  // next state of the channel
  logic [1:0]  n_span;
  logic [7:0]  n_length;
  logic        n_first;
  logic [8:0]  n_start;
  logic [4:0]  n_history;
  logic [5:0]  n_piece_word;
  logic        n_piece_kind;
  logic [8:0]  n_wp;
  logic [5:0]  n_word;
  logic [2:0]  n_slot;
  logic [4:0]  n_count;
  logic [4:0]  n_idle_count;

  // write stage
  logic        pack_store;
  logic        pack_write;
  logic        pack_fresh;
  logic [3:0]  pack_channel;
  logic [2:0]  pack_slot;
  logic [5:0]  pack_word;
  logic [23:0] pack_value;
  logic        pack_kind_bit;

  // counter increments
  logic        add_discarded;
  logic [1:0]  add_dropped;
  logic [1:0]  add_aborted;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= smp_valid;
      port_data <= smp_data;
    end
  end

  // decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_channel <= '0;
      sym_gap <= 1'b0;
      sym_opener <= 1'b0;
      sym_burst <= 1'b0;
      sym_last <= 1'b0;
      sym_value <= '0;
      sym_kind_bit <= 1'b0;
    end else begin
      sym_valid <= port_valid;
      sym_channel <= port_data[27:24];
      sym_gap <= port_data[29:28] == 2'd0;
      sym_opener <= port_data[30] && (port_data[29:28] != 2'd0);
      sym_burst <= port_data[29];
      sym_last <= port_data[31];
      sym_value <= port_data[23:0];
      sym_kind_bit <= port_data[28];
    end
  end
  assign sym_idle = !sym_burst && sym_kind_bit;

  // Region of the channel after this edge, excluding the judgement in progress. The region starts
  // at the first position of the word 20 positions before the oldest start, because a partial word
  // is written with zeros in its later slots and must never reach a protected position. A waiting
  // idle record counts towards the four records but is not protected.
  assign port_channel = port_data[27:24];
  assign region_active = unf_active && (unf_channel == port_channel);
  assign region_queued = queue_count[3 * port_channel +: 3];
  assign region_pushed = (push_rec_a[3:0] == port_channel) && ((push_valid & ~push_hold) != 2'b00);
  assign region_pushed_idle = (push_valid[1] && !push_hold[1]) ? !push_rec_b[RECORD_BURST] : !push_rec_a[RECORD_BURST];
  assign region_pushed_word = (push_valid[1] && !push_hold[1]) ? push_word_b : push_word_a;
  assign region_idle = region_pushed ? region_pushed_idle : queue_idle[port_channel];
  assign region_idle_word = region_pushed ? region_pushed_word : queue_idle_word[6 * port_channel +: 6];
  assign region_burst = queue_burst[port_channel];
  assign region_open = (span[port_channel] == IDLE || span[port_channel] == BURST) && (length[port_channel] != 8'd0);
  assign region_count_now = region_queued + {2'd0, region_active} + {2'd0, region_open};
  assign region_word = wp_word[port_channel] + HISTORY_WORDS;
  assign region_next = region_word + 6'd1;
  assign region_slot = wp_slot[port_channel];

  // The oldest record is chosen after the word compares, because its selects arrive late.
  always_comb begin
    if (region_active) begin
      region_full_now = region_word == unf_word;
      region_near_now = region_next == unf_word;
    end else if (region_burst) begin
      region_full_now = region_word == queue_word[6 * port_channel +: 6];
      region_near_now = region_next == queue_word[6 * port_channel +: 6];
    end else begin
      region_full_now = region_open && (region_word == piece_word[port_channel]);
      region_near_now = region_open && (region_next == piece_word[port_channel]);
    end
  end

  // start word of an idle record whose limit word holds the write pointer
  assign region_limit = wp_word[port_channel] + LIMIT_WORDS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_full <= 1'b0;
      region_near <= 1'b0;
      region_count <= '0;
      region_held <= 1'b0;
      limit_at <= 1'b0;
      limit_near <= 1'b0;
    end else begin
      region_full <= (region_slot == 3'd0) && region_full_now;
      region_near <= (region_slot == 3'd4) && region_near_now;
      region_count <= region_count_now;
      region_held <= queue_held[port_channel];
      limit_at <= region_idle && (region_slot == 3'd0) && (region_limit == region_idle_word);
      limit_near <= region_idle && (region_slot == 3'd4) && (region_limit + 6'd1 == region_idle_word);
    end
  end

  // state of the symbol's channel
  assign s_span = span[sym_channel];
  assign s_length = length[sym_channel];
  assign s_first = first_piece[sym_channel];
  assign s_start = piece_start[sym_channel];
  assign s_history = piece_history[sym_channel];
  assign s_piece_word = piece_word[sym_channel];
  assign s_piece_kind = piece_kind[sym_channel];
  assign s_wp = wp[sym_channel];
  assign s_word = wp_word[sym_channel];
  assign s_slot = wp_slot[sym_channel];
  assign s_count = written_count[sym_channel];
  assign s_idle_count = idle_count[sym_channel];

  // region with the previous symbol's judgement forwarded
  assign same = forward_valid && (forward_channel == sym_channel);
  assign full = (same && forward_wrote) ? region_near : region_full;
  assign held_in = region_held || (same && forward_held);
  assign unfinished = region_count + (same ? {1'b0, forward_added} : 3'd0);

  // symbol roles
  assign member = sym_valid && (s_span != NONE) && !sym_gap && !sym_opener;
  assign ending = sym_valid && (s_span != NONE) && (sym_gap || sym_opener);
  assign history = sym_valid && !member && !sym_opener;

  // open span ended by a gap or a first symbol
  assign end_idle_piece = ending && (s_span == IDLE) && (s_length != 8'd0);
  assign end_burst_piece = ending && (s_span == BURST) && (s_length != 8'd0);
  assign end_burst_empty = ending && (s_span == BURST) && (s_length == 8'd0);

  // symbol of the open span
  assign member_open = member && (s_span != DROP);
  assign member_discard = member_open && (full || ((s_length == 8'd0) && (unfinished == 3'd4)));
  assign member_written = member_open && !member_discard;
  assign member_length = s_length + 8'd1;
  assign member_close = member_written && ((member_length == PIECE_MAX) || sym_last);
  assign member_cut = member_discard && (s_span == BURST);
  assign member_idle_close = member_discard && (s_span == IDLE) && sym_last && (s_length != 8'd0);
  assign drop_member = member && (s_span == DROP);

  // first record: the piece that closes, or a length-0 aborted record
  assign need_b1 = end_burst_empty || (member_cut && (s_length == 8'd0));
  assign b1_drop = need_b1 && held_in;
  assign b1_hold = need_b1 && !held_in && (unfinished == 3'd4);
  assign b1_queue = need_b1 && !held_in && (unfinished != 3'd4);
  assign a1 = end_idle_piece || end_burst_piece || member_close || (member_cut && (s_length != 8'd0)) || member_idle_close;
  assign unfinished_1 = unfinished + {2'd0, b1_queue};
  assign held_1 = held_in || b1_hold;

  // symbol that opens a span
  assign open_discard = sym_valid && sym_opener && (full || (unfinished_1 == 3'd4) || held_1);
  assign open_written = sym_valid && sym_opener && !open_discard;
  assign a2 = open_written && sym_last;
  assign need_b2 = open_discard && sym_burst;
  assign b2_drop = need_b2 && held_1;
  assign b2_hold = need_b2 && !held_1 && (unfinished_1 == 3'd4);
  assign b2_queue = need_b2 && !held_1 && (unfinished_1 != 3'd4);

  // history symbol
  assign history_written = history && !full;

  // Waiting idle record at its limit. A record pushed at the last edge by the symbol before has
  // already removed the one seen at k, and it must not be taken in its place.
  assign limit_reached = sym_valid && ((same && forward_wrote) ? limit_near : limit_at)
                      && !(same && ((push_valid & ~push_hold) != 2'b00));

  assign written = member_written || open_written || history_written;
  assign discarded = member_discard || open_discard || (history && full);
  assign piece_opened = open_written || (member_written && (s_length == 8'd0));

  // a closed piece's last word goes to the RAM unless a full word already took it
  assign close_written = member_close || a2;
  assign close_prior = end_idle_piece || end_burst_piece || (member_cut && (s_length != 8'd0)) || member_idle_close;
  assign ram_write = (written && (s_slot == 3'd4)) || close_written || (close_prior && (s_slot != 3'd0));

  // idle pieces take the idle symbols just before them as history, burst pieces every written one
  assign member_history = (s_span == IDLE) ? s_idle_count : s_count;
  assign opener_history = sym_burst ? s_count : s_idle_count;

  // records: h, aborted, last, first, burst, length, start, channel
  assign rec_close = {(s_length == 8'd0) ? member_history : s_history, 1'b0, sym_last, s_first, s_span == BURST,
                      member_length, (s_length == 8'd0) ? s_wp : s_start, sym_channel};
  assign rec_cut = {s_history, s_span == BURST, member_idle_close, s_first, s_span == BURST,
                    s_length, s_start, sym_channel};
  assign rec_empty = {s_count, 1'b1, 1'b0, s_first, 1'b1, 8'd0, s_wp, sym_channel};

  always_comb begin
    if (member_close) begin
      rec_a = rec_close;
    end else if (a1) begin
      rec_a = rec_cut;
    end else begin
      rec_a = rec_empty;
    end
    if (a2) begin
      rec_b = {opener_history, 1'b0, 1'b1, 1'b1, sym_burst, 8'd1, s_wp, sym_channel};
    end else begin
      rec_b = {s_count, 1'b1, 1'b0, 1'b1, 1'b1, 8'd0, s_wp, sym_channel};
    end
  end

  // pieces of a cut burst keep counting, so dropped pieces fall where they would have opened
  assign virtual_length = (member_length == PIECE_MAX) ? 8'd0 : member_length;

  // next state of the channel
  always_comb begin
    n_span = s_span;
    n_length = s_length;
    n_first = s_first;
    n_start = s_start;
    n_piece_word = s_piece_word;
    n_piece_kind = s_piece_kind;
    n_history = s_history;

    if (sym_opener) begin
      n_first = 1'b1;
      n_start = s_wp;
      n_piece_word = s_word;
      n_piece_kind = sym_kind_bit;
      n_history = opener_history;
      n_length = 8'd1;
      if (sym_last) begin
        n_span = NONE;
        n_length = 8'd0;
      end else if (open_written) begin
        n_span = sym_burst ? BURST : IDLE;
      end else if (sym_burst) begin
        n_span = DROP;
      end else begin
        n_span = NONE;
        n_length = 8'd0;
      end
    end else if (ending) begin
      n_span = NONE;
      n_length = 8'd0;
    end else if (drop_member) begin
      n_length = virtual_length;
      if (sym_last) begin
        n_span = NONE;
        n_length = 8'd0;
      end
    end else if (member_written) begin
      if (s_length == 8'd0) begin
        n_start = s_wp;
        n_piece_word = s_word;
        n_piece_kind = sym_kind_bit;
        n_history = member_history;
      end
      n_length = member_length;
      if (sym_last) begin
        n_span = NONE;
        n_length = 8'd0;
      end else if (member_close) begin
        n_length = 8'd0;
        n_first = 1'b0;
      end
    end else if (member_cut) begin
      n_span = sym_last ? NONE : DROP;
      n_length = sym_last ? 8'd0 : virtual_length;
    end else if (member_discard && sym_last) begin
      n_span = NONE;
      n_length = 8'd0;
    end

    n_wp = s_wp;
    n_word = s_word;
    n_slot = s_slot;
    n_count = s_count;
    if (written) begin
      n_wp = (s_wp == LAST_POSITION) ? 9'd0 : s_wp + 9'd1;
      n_slot = (s_slot == 3'd4) ? 3'd0 : s_slot + 3'd1;
      n_word = (s_slot == 3'd4) ? s_word + 6'd1 : s_word;
      n_count = (s_count == HISTORY_MAX) ? HISTORY_MAX : s_count + 5'd1;
    end

    // idle symbols written in a row, a dropped symbol leaving the count as it is
    n_idle_count = s_idle_count;
    if (discarded || (written && !sym_idle)) begin
      n_idle_count = 5'd0;
    end else if (written && (s_idle_count != HISTORY_MAX)) begin
      n_idle_count = s_idle_count + 5'd1;
    end
  end

  // channel state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        span[c] <= NONE;
        length[c] <= '0;
        first_piece[c] <= 1'b0;
        piece_start[c] <= '0;
        piece_word[c] <= '0;
        piece_kind[c] <= 1'b0;
        piece_history[c] <= '0;
        wp[c] <= '0;
        wp_word[c] <= '0;
        wp_slot[c] <= '0;
        written_count[c] <= '0;
        idle_count[c] <= '0;
      end
    end else if (sym_valid) begin
      span[sym_channel] <= n_span;
      length[sym_channel] <= n_length;
      first_piece[sym_channel] <= n_first;
      piece_start[sym_channel] <= n_start;
      piece_word[sym_channel] <= n_piece_word;
      piece_kind[sym_channel] <= n_piece_kind;
      piece_history[sym_channel] <= n_history;
      wp[sym_channel] <= n_wp;
      wp_word[sym_channel] <= n_word;
      wp_slot[sym_channel] <= n_slot;
      written_count[sym_channel] <= n_count;
      idle_count[sym_channel] <= n_idle_count;
    end
  end

  // judgement forwarded to the next symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_channel <= '0;
      forward_wrote <= 1'b0;
      forward_added <= '0;
      forward_held <= 1'b0;
    end else begin
      forward_valid <= sym_valid;
      forward_channel <= sym_channel;
      forward_wrote <= written;
      forward_added <= {1'b0, b1_queue} + {1'b0, b2_queue} + {1'b0, piece_opened};
      forward_held <= b1_hold || b2_hold;
    end
  end

  // push register of the scheduler's queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
      push_hold <= '0;
      push_rec_a <= '0;
      push_rec_b <= '0;
      push_word_a <= '0;
      push_word_b <= '0;
      push_kind_a <= 1'b0;
      push_kind_b <= 1'b0;
      push_limit <= 1'b0;
    end else begin
      push_valid <= {a2 || b2_queue || b2_hold, a1 || b1_queue || b1_hold};
      push_hold <= {b2_hold, b1_hold};
      push_rec_a <= rec_a;
      push_rec_b <= rec_b;
      push_word_a <= ((member_close && (s_length == 8'd0)) || !a1) ? s_word : s_piece_word;
      push_word_b <= s_word;
      // kind bit of each record's first symbol, which decides the first slot of a continuation
      push_kind_a <= ((member_close && (s_length == 8'd0)) || !a1) ? sym_kind_bit : s_piece_kind;
      push_kind_b <= sym_kind_bit;
      push_limit <= limit_reached;
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_store <= 1'b0;
      pack_write <= 1'b0;
      pack_fresh <= 1'b0;
      pack_channel <= '0;
      pack_slot <= '0;
      pack_word <= '0;
      pack_value <= '0;
      pack_kind_bit <= 1'b0;
    end else begin
      pack_store <= written && (s_slot != 3'd4);
      pack_write <= ram_write;
      pack_fresh <= written;
      pack_channel <= sym_channel;
      pack_slot <= s_slot;
      pack_word <= s_word;
      pack_value <= sym_value;
      pack_kind_bit <= sym_kind_bit;
    end
  end

  bdm_writer_pack u_pack (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .store      (pack_store),
    .write      (pack_write),
    .fresh      (pack_fresh),
    .channel    (pack_channel),
    .slot       (pack_slot),
    .word       (pack_word),
    .value      (pack_value),
    .kind_bit   (pack_kind_bit),
    .wr_req     (wr_req),
    .wr_ram     (wr_ram),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .ahead_req  (ahead_req),
    .ahead_ram  (ahead_ram),
    .ahead_addr (ahead_addr),
    .ahead_data (ahead_data)
  );

  // counters, 16 bits saturating, one edge behind the judgement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_discarded <= 1'b0;
      add_dropped <= '0;
      add_aborted <= '0;
    end else begin
      add_discarded <= discarded;
      add_dropped <= {1'b0, drop_member && (s_length == 8'd0)} + {1'b0, b1_drop} + {1'b0, b2_drop};
      add_aborted <= {1'b0, end_burst_piece || (need_b1 && !b1_drop) || (member_cut && (s_length != 8'd0))}
                   + {1'b0, need_b2 && !b2_drop};
    end
  end

  bdm_writer_count u_discarded (
    .clk   (clk),
    .rst_n (rst_n),
    .add   ({1'b0, add_discarded}),
    .count (cnt_discarded)
  );

  bdm_writer_count u_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .add   (add_dropped),
    .count (cnt_dropped)
  );

  bdm_writer_count u_aborted (
    .clk   (clk),
    .rst_n (rst_n),
    .add   (add_aborted),
    .count (cnt_aborted)
  );

  // invariants
  // From a random start the synchronized reset can be high at the first edge, so the
  // checks wait for a reset to have acted. The flag is two-state so that it starts at 0
  // in simulation, also when the registers start random or at all ones.
  bit   reset_seen;
  logic in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  assign in_reset = !rst_n || !reset_seen;

  // Oldest protected record of the written channel, as the scheduler holds it when the write
  // leaves. A pointer that wraps round into the region meets its lowest four words first.
  logic       guard_active;
  logic       guard_burst;
  logic [5:0] guard_word;
  logic [5:0] guard_offset;

  assign guard_active = unf_active && (unf_channel == pack_channel);
  assign guard_burst = queue_burst[pack_channel];
  assign guard_word = guard_active ? unf_word : queue_word[6 * pack_channel +: 6];
  assign guard_offset = guard_word - pack_word;

  always_ff @(posedge clk) begin
    if (!in_reset) begin
      assert (!sym_valid || unfinished <= 3'd4)
        else $error("more than four unfinished records");
      assert (!(b1_hold && b2_hold))
        else $error("two length-0 records held");
      assert (!sym_valid || !(a1 && need_b1))
        else $error("closed piece and length-0 record from one span end");
      assert (!(sym_valid && held_in && piece_opened))
        else $error("piece opened while a record is held");
      assert (!sym_valid || s_length <= PIECE_MAX)
        else $error("piece over 128 symbols");
      assert (!(pack_write && (guard_active || guard_burst) && (guard_offset != 6'd0) && (guard_offset <= HISTORY_WORDS)))
        else $error("sample RAM write into the region of a record in progress or a waiting burst record");
    end
  end

endmodule
