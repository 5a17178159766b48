// Scheduler: span queues, round-robin pick, slot sequencer, output credits and the aborted words.
// While the engine is free and enabled, a record is picked at every edge from the queue heads,
// bursts first. A picked record starts its first slot 48 edges later and then runs one slot per
// symbol, 8 edges for idle and payload symbols and 16 for preamble ones; the edge that ends the
// last slot frees the engine and picks, or directly continues the next piece of the burst when no
// other channel has a burst record to pick.

module bdm_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // records from the writer, both of one channel, a before b
  input  logic [1:0]   push_valid,
  input  logic [1:0]   push_hold,
  input  logic [29:0]  push_rec_a,
  input  logic [29:0]  push_rec_b,
  input  logic [5:0]   push_word_a,
  input  logic [5:0]   push_word_b,
  input  logic         push_kind_a,
  input  logic         push_kind_b,
  input  logic         push_limit,

  // unfinished records for the writer's protected region
  output logic         unf_active,
  output logic [3:0]   unf_channel,
  output logic [8:0]   unf_start,
  output logic [5:0]   unf_word,
  output logic [47:0]  queue_count,
  output logic [143:0] queue_start,
  output logic [95:0]  queue_word,
  output logic [15:0]  queue_held,
  output logic [15:0]  queue_burst,
  output logic [15:0]  queue_idle,
  output logic [95:0]  queue_idle_word,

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

  // record fields
  localparam int unsigned START = 4;
  localparam int unsigned LENGTH = 13;
  localparam int unsigned BURST = 21;
  localparam int unsigned FIRST = 22;
  localparam int unsigned LAST = 23;
  localparam int unsigned ABORTED = 24;
  localparam int unsigned EMPTY = 30;

  // span change and slot lengths in edges
  localparam logic [5:0] START_DELAY = 6'd48;

  // Once the reader has passed the history to the engine (edge t+24), the record in progress no
  // longer needs its 20 history positions in the RAM, so its region moves up by four words. Only a
  // record of 24 symbols or more does so, because then the next record's own history region
  // cannot start before it.
  localparam logic [5:0] HISTORY_READ = 6'd25;
  localparam logic [5:0] HISTORY_WORDS = 6'd4;
  localparam logic [7:0] LONG_RECORD = 8'd24;
  localparam logic [5:0] EMPTY_DELAY = 6'd8;
  localparam logic [5:0] SHORT_SLOT = 6'd8;
  localparam logic [5:0] LONG_SLOT = 6'd16;
  localparam logic [3:0] CREDITS = 4'd8;

  // queues
  logic [33:0] push_body_a;
  logic [33:0] push_body_b;
  logic [15:0] push_here;
  logic [15:0] limit_here;
  logic [15:0] limit_alone;
  logic [15:0] active_here;
  logic [15:0] pop;
  logic [2:0]  count [16];
  logic [33:0] head_body [16];
  logic [30:0] head [16];
  logic [15:0] held;
  logic [1:0]  removed [16];
  logic [15:0] nonempty;

  // pick
  logic [15:0] burst_request;
  logic [15:0] idle_request;
  logic [15:0] after_last;
  logic [15:0] grant;
  logic [15:0] above;
  logic        any_burst;
  logic        any_request;
  logic [30:0] picked;
  logic [5:0]  picked_word;
  logic [1:0]  picked_mod;
  logic [3:0]  picked_channel;
  logic        picked_sent;

  // engine state
  logic        busy;
  logic        empty_run;
  logic [5:0]  timer;
  logic [7:0]  remaining;
  logic        started;
  logic [3:0]  credits;
  logic [15:0] sent;
  logic [3:0]  current_channel;

  // edge decisions
  logic        boundary;
  logic        last_done;
  logic        preempt;
  logic [30:0] next_piece;
  logic [5:0]  next_word;
  logic        next_kind;
  logic        other_burst;
  logic        cont;
  logic        empty_done;
  logic        free;
  logic        take;
  logic        pick;
  logic        pick_empty;
  logic        slot_try;
  logic [7:0]  try_length;
  logic        try_aborted;
  logic        try_idle;
  logic        try_kind;
  logic        try_payload;
  logic        try_last;
  logic [1:0]  need;
  logic [4:0]  available;
  logic        available_1;
  logic        available_2;
  logic [3:0]  credits_less_0;
  logic [3:0]  credits_less_1;
  logic [3:0]  credits_less_2;
  logic [7:0]  next_length_less;
  logic        slot_go;
  logic [5:0]  slot_length;
  logic [1:0]  take_slot;
  logic        take_empty;
  logic        current_sent;

  // aborted words
  logic [2:0]  abort_stage;
  logic [15:0] abort_word;
  logic [2:0]  empty_stage;
  logic        empty_late;
  logic [15:0] empty_word;
  logic        abort_out;
  logic        empty_out;

  // skipped spans
  logic [31:0] removed_seen;
  logic        preempt_seen;
  logic [5:0]  skip_sum;
  logic [5:0]  skip_add;
  logic [16:0] skip_next;

  // queue record bodies carry a length-0 flag, the start word and the first symbol's kind bit on top
  assign push_body_a = {push_kind_a, push_word_a, (push_rec_a[LENGTH +: 8] == 8'd0), push_rec_a[29:4]};
  assign push_body_b = {push_kind_b, push_word_b, (push_rec_b[LENGTH +: 8] == 8'd0), push_rec_b[29:4]};

  for (genvar c = 0; c < 16; c++) begin : g_queue
    assign push_here[c] = (push_valid != 2'b00) && (push_rec_a[3:0] == 4'(c));
    // the push register carries the symbol's channel also when it holds no record
    assign limit_here[c] = push_limit && (push_rec_a[3:0] == 4'(c));
    assign limit_alone[c] = limit_here[c] && ((push_valid & ~push_hold) == 2'b00);

    bdm_sched_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push_here   (push_here[c]),
      .push_valid  (push_valid),
      .push_hold   (push_hold),
      .push_rec_a  (push_body_a),
      .push_rec_b  (push_body_b),
      .limit_here  (limit_here[c]),
      .active_here (active_here[c]),
      .pop         (pop[c]),
      .count       (count[c]),
      .nonempty    (nonempty[c]),
      .head        (head_body[c]),
      .held        (held[c]),
      .removed     (removed[c]),
      .idle        (queue_idle[c]),
      .idle_word   (queue_idle_word[6 * c +: 6])
    );

    assign head[c] = {head_body[c][26], head_body[c][25:0], 4'(c)};
    assign queue_count[3 * c +: 3] = count[c];
    assign queue_start[9 * c +: 9] = head_body[c][8:0];
    assign queue_word[6 * c +: 6] = head_body[c][32:27];
    assign queue_held[c] = held[c];
    // only the tail can be idle, so any waiting burst record is at the head
    assign queue_burst[c] = nonempty[c] && head[c][BURST];

    // a length-0 record needs a free credit for its word
    assign burst_request[c] = nonempty[c] && head[c][BURST] && (!head[c][EMPTY] || (credits != 4'd0) || out_xfer);
    // an idle head that the limit flag removes at this edge is its channel's only record
    assign idle_request[c] = nonempty[c] && !head[c][BURST] && !limit_alone[c];
  end

  bdm_sched_pick u_pick (
    .burst_request (burst_request),
    .idle_request  (idle_request),
    .after_last    (after_last),
    .grant         (grant),
    .above         (above),
    .any_burst     (any_burst),
    .any_request   (any_request)
  );

  // picked record and its channel's modulation
  always_comb begin
    picked = '0;
    picked_word = '0;
    picked_mod = '0;
    picked_channel = '0;
    picked_sent = 1'b0;
    for (int c = 0; c < 16; c++) begin
      if (grant[c]) begin
        picked = picked | head[c];
        picked_word = picked_word | head_body[c][32:27];
        picked_mod = picked_mod | cfg_mod[2 * c +: 2];
        picked_channel = picked_channel | 4'(c);
        picked_sent = picked_sent | sent[c];
      end
    end
  end

  // head of the current channel for a direct continuation
  always_comb begin
    next_piece = '0;
    next_word = '0;
    next_kind = 1'b0;
    current_sent = 1'b0;
    for (int c = 0; c < 16; c++) begin
      if (current_channel == 4'(c)) begin
        next_piece = nonempty[c] ? head[c] : '0;
        next_word = head_body[c][32:27];
        next_kind = head_body[c][33];
        current_sent = sent[c];
      end
    end
  end

  // edge decisions
  assign current_channel = eng_rec[3:0];
  assign boundary = busy && !empty_run && (timer == 6'd1);
  assign last_done = boundary && (remaining == 8'd0);
  // An idle span is cut only for a burst that can be picked at the same edge.
  assign preempt = boundary && !eng_rec[BURST] && started && (remaining != 8'd0) && any_burst && cfg_enable;
  // A continuation would overtake every channel waiting for its turn, so it is taken only when no
  // other channel has a burst record that can be picked here. Otherwise the piece ends and the pick
  // cannot return to this channel, since round robin resumes after it.
  assign other_burst = |(burst_request & ~active_here);
  assign cont = last_done && eng_rec[BURST] && !eng_rec[LAST] && !eng_rec[ABORTED] && cfg_enable
             && next_piece[BURST] && !next_piece[FIRST] && !next_piece[EMPTY] && !other_burst;
  assign empty_done = busy && empty_run && (timer == 6'd1);
  assign free = !busy || (last_done && !cont) || preempt || empty_done;
  assign pick = free && cfg_enable && any_request;

  // At a continuation the round robin grants the continuing channel, whose next piece is then the
  // only burst record to pick. The record registers load the picked record on either, which keeps
  // cont off their data path.
  assign take = (!busy || last_done || preempt || empty_done) && cfg_enable && any_request;
  assign pick_empty = pick && picked[EMPTY];

  // Slot start and its credits. At the edge that ends a piece only a continued first slot can
  // start, so the slot fields select on last_done, which settles well before cont.
  assign slot_try = (boundary && (remaining != 8'd0) && !preempt) || cont;
  assign try_length = last_done ? next_piece[LENGTH +: 8] : remaining;
  assign next_length_less = next_piece[LENGTH +: 8] - 8'd1;
  assign try_aborted = last_done ? next_piece[ABORTED] : eng_rec[ABORTED];
  assign try_idle = !last_done && !eng_rec[BURST];
  // A piece closed at E-3 reaches the reader's symbol register only at E, too late for a slot that
  // starts at E, so a continued first slot takes its kind from the record.
  assign try_kind = last_done ? next_kind : sym_kind;
  assign try_payload = !try_idle && try_kind;
  assign try_last = try_length == 8'd1;
  assign need = (try_aborted && try_last) ? 2'd2 : {1'b0, try_payload};
  assign available = {1'b0, credits} + {4'd0, out_xfer};
  assign available_1 = (credits != 4'd0) || out_xfer;
  assign available_2 = (credits > 4'd1) || ((credits == 4'd1) && out_xfer);
  assign slot_go = slot_try && ((need == 2'd0) || ((need == 2'd1) && available_1) || ((need == 2'd2) && available_2));
  assign slot_length = (try_idle || try_kind) ? SHORT_SLOT : LONG_SLOT;
  assign take_slot = slot_go ? ({1'b0, try_payload} + {1'b0, try_aborted && try_last}) : 2'd0;
  assign take_empty = empty_stage[0];

  for (genvar c = 0; c < 16; c++) begin : g_pop
    assign pop[c] = take && grant[c];
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      empty_run <= 1'b0;
      timer <= '0;
      remaining <= '0;
      started <= 1'b0;
    end else begin
      if (pick) begin
        busy <= 1'b1;
        empty_run <= picked[EMPTY];
        timer <= picked[EMPTY] ? EMPTY_DELAY : START_DELAY;
        remaining <= picked[LENGTH +: 8];
        started <= 1'b0;
      end else if (cont) begin
        remaining <= slot_go ? next_length_less : next_piece[LENGTH +: 8];
        started <= slot_go;
        timer <= slot_go ? slot_length : 6'd1;
      end else if (free) begin
        busy <= 1'b0;
        empty_run <= 1'b0;
        timer <= '0;
      end else if (slot_go) begin
        remaining <= remaining - 8'd1;
        started <= 1'b1;
        timer <= slot_length;
      end else if (busy && !boundary) begin
        timer <= timer - 6'd1;
      end
    end
  end

  // record in progress, also a length-0 one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unf_channel <= '0;
      unf_start <= '0;
      unf_word <= '0;
      active_here <= '0;
    end else if (pick) begin
      unf_channel <= picked[3:0];
      unf_start <= picked[START +: 9];
      unf_word <= picked_word;
      active_here <= grant;
    end else if (cont) begin
      unf_start <= next_piece[START +: 9];
      unf_word <= (next_piece[LENGTH +: 8] >= LONG_RECORD) ? next_word + HISTORY_WORDS : next_word;
    end else if (free) begin
      active_here <= '0;
    end else if (busy && !empty_run && !started && (timer == HISTORY_READ) && (eng_rec[LENGTH +: 8] >= LONG_RECORD)) begin
      unf_word <= unf_word + HISTORY_WORDS;
    end
  end
  assign unf_active = busy;

  // engine record and the configuration sampled with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_rec <= '0;
      eng_mod <= '0;
      eng_mu_a <= '0;
      eng_mu_w <= '0;
      eng_mu_b <= '0;
      eng_adapt_ingress <= 1'b0;
      eng_adapt_eq <= 1'b0;
      eng_adapt_pred <= 1'b0;
      eng_first_pending <= 1'b0;
    end else begin
      if (take && !picked[EMPTY]) begin
        eng_rec <= picked[29:0];
        eng_first_pending <= picked[FIRST] || !picked_sent;
      end
      // a continued piece keeps the configuration of the first
      if (pick && !picked[EMPTY]) begin
        eng_mod <= picked_mod;
        eng_mu_a <= cfg_mu_a;
        eng_mu_w <= cfg_mu_w;
        eng_mu_b <= cfg_mu_b;
        eng_adapt_ingress <= cfg_adapt_ingress;
        eng_adapt_eq <= cfg_adapt_eq;
        eng_adapt_pred <= cfg_adapt_pred;
      end
    end
  end
  assign rd_rec = eng_rec;

  // strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_start <= 1'b0;
      eng_cont <= 1'b0;
      eng_end <= 1'b0;
      eng_slot <= 1'b0;
      eng_slot_kind <= '0;
      eng_slot_last <= 1'b0;
    end else begin
      eng_start <= pick && !picked[EMPTY];
      eng_cont <= cont;
      eng_end <= (last_done && !cont) || preempt;
      eng_slot <= slot_go;
      if (slot_go) begin
        eng_slot_kind <= try_idle ? 2'd1 : (try_kind ? 2'd3 : 2'd2);
        eng_slot_last <= try_last;
      end
    end
  end
  assign rd_start = eng_start;
  assign rd_cont = eng_cont;

  // round robin after the channel picked last, channel 0 first after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (pick) begin
      after_last <= above;
    end
  end

  // Credits, returned the edge after the transfer is seen. A length-0 record takes its credit the
  // edge after its pick, when no slot can start.
  assign credits_less_0 = 4'(available);
  assign credits_less_1 = 4'(available - 5'd1);
  assign credits_less_2 = 4'(available - 5'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else if (take_slot == 2'd2) begin
      credits <= credits_less_2;
    end else if ((take_slot == 2'd1) || take_empty) begin
      credits <= credits_less_1;
    end else begin
      credits <= credits_less_0;
    end
  end

  // word-sent flags for the first bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (slot_go && try_payload && current_channel == 4'(c)) begin
          sent[c] <= 1'b1;
        end else if (pick && grant[c] && head[c][BURST] && head[c][FIRST]) begin
          sent[c] <= 1'b0;
        end
      end
    end
  end

  // aborted word of a piece, loaded by the output three edges after the piece ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_stage <= '0;
      abort_word <= '0;
    end else begin
      abort_stage <= {abort_stage[1:0], last_done && eng_rec[ABORTED]};
      if (last_done && eng_rec[ABORTED]) begin
        abort_word <= {1'b0, 1'b1, 1'b1, !current_sent, current_channel, eng_mod, 6'd0};
      end
    end
  end

  // word of a length-0 record, one edge later when an aborted word takes the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_stage <= '0;
      empty_late <= 1'b0;
      empty_word <= '0;
    end else begin
      empty_stage <= {empty_stage[1:0], pick_empty};
      empty_late <= empty_stage[2] && abort_stage[2];
      if (pick_empty) begin
        empty_word <= {1'b0, 1'b1, 1'b1, picked[FIRST] || !picked_sent, picked_channel, picked_mod, 6'd0};
      end
    end
  end

  assign abort_out = abort_stage[2];
  assign empty_out = (empty_stage[2] && !abort_stage[2]) || empty_late;
  assign out_push = eng_dec_push || abort_out || empty_out;
  assign out_word = abort_out ? abort_word : (empty_out ? empty_word : eng_dec_word);

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_waiting <= 1'b0;
    end else begin
      stat_busy <= busy;
      stat_waiting <= queue_count != 48'd0;
    end
  end

  // skipped spans: removed idle records and preempted idle spans, added two edges later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removed_seen <= '0;
      preempt_seen <= 1'b0;
      skip_add <= '0;
      cnt_skipped <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        removed_seen[2 * c +: 2] <= removed[c];
      end
      preempt_seen <= preempt;
      skip_add <= skip_sum;
      cnt_skipped <= skip_next[16] ? 16'hffff : skip_next[15:0];
    end
  end

  always_comb begin
    skip_sum = {5'd0, preempt_seen};
    for (int c = 0; c < 16; c++) begin
      skip_sum = skip_sum + {4'd0, removed_seen[2 * c +: 2]};
    end
  end
  assign skip_next = {1'b0, cnt_skipped} + {11'd0, skip_add};

  // timing invariants
  // Checks wait for a reset to have acted, because the synchronized reset itself can start high in
  // simulation. The flag is two-state and starts at 0 from any initial state.
  bit       reset_seen;
  logic     in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  assign in_reset = !rst_n || !reset_seen;

  // The disable condition cannot cancel a $past look-back that reaches into a reset or the state
  // before the first one. Each property below waits for its own depth of edges out of reset.
  bit [5:0] edges_out_of_reset;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      edges_out_of_reset <= '0;
    end else if (edges_out_of_reset != 6'h3f) begin
      edges_out_of_reset <= edges_out_of_reset + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_reset) begin
      assert (!slot_try || sym_ready)
        else $error("slot boundary without a symbol from the reader");
      assert (credits <= CREDITS)
        else $error("more than eight credits");
      assert (available >= {3'd0, take_slot} + {4'd0, take_empty})
        else $error("credit taken that is not free");
      assert (!(eng_dec_push && (abort_out || empty_out)))
        else $error("decision and aborted word on one edge");
      assert (!(empty_stage[2] && abort_stage[2] && empty_late))
        else $error("three words on one edge");
      assert (!(pick && cont))
        else $error("pick and continuation on one edge");
      assert (!cont || (take && (grant == active_here)))
        else $error("continuation not granted to its own channel");
      assert (!(eng_cont && eng_slot) || ((eng_slot_kind == 2'd3) == sym_kind))
        else $error("first slot of a continuation of another kind than the reader's symbol");
      assert (!(pick && (grant == 16'd0)))
        else $error("pick without a grant");
      assert (!(slot_go && free && !cont))
        else $error("slot start on a free edge");
      assert (active_here == (busy ? (16'd1 << unf_channel) : 16'd0))
        else $error("record in progress out of step");
    end
  end

  // first slot 48 edges after the pick, slots of 8 and 16 edges, aborted word three edges after the end
  property first_slot_boundary;
    @(posedge clk) disable iff (in_reset) (edges_out_of_reset >= 6'd47 && $past(eng_start, 47)) |-> boundary;
  endproperty
  assert property (first_slot_boundary)
    else $error("first slot boundary not 48 edges after the pick");

  property short_slot_boundary;
    @(posedge clk) disable iff (in_reset)
      (edges_out_of_reset >= 6'd7 && $past(eng_slot, 7) && $past(eng_slot_kind, 7) != 2'd2) |-> boundary;
  endproperty
  assert property (short_slot_boundary)
    else $error("8-edge slot did not end on time");

  property long_slot_boundary;
    @(posedge clk) disable iff (in_reset)
      (edges_out_of_reset >= 6'd15 && $past(eng_slot, 15) && $past(eng_slot_kind, 15) == 2'd2) |-> boundary;
  endproperty
  assert property (long_slot_boundary)
    else $error("16-edge slot did not end on time");

  property aborted_word_time;
    @(posedge clk) disable iff (in_reset)
      (edges_out_of_reset >= 6'd3 && $past(last_done, 3) && $past(eng_rec[ABORTED], 3)) |-> abort_out;
  endproperty
  assert property (aborted_word_time)
    else $error("aborted word not at the third edge after the piece ends");

  property empty_free_time;
    @(posedge clk) disable iff (in_reset) (edges_out_of_reset >= 6'd8 && $past(pick_empty, 8)) |-> empty_done;
  endproperty
  assert property (empty_free_time)
    else $error("length-0 record not done 8 edges after its pick");

endmodule
