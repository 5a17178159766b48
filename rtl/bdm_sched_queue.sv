// Span queue of one channel: four waiting records and one held length-0 aborted record.
// The writer's push register is folded into the queue combinationally, so the records it holds
// count as queued from the edge at which the push register takes them, and every reader of the
// queue sees that view. A pushed record first removes a waiting idle record at the tail, and so
// does the writer's limit flag when the write pointer has come round to that record's limit word.
// The queue itself takes the view at the next edge. A head that the scheduler picks leaves the
// view at once but the stored records only one edge later, which keeps the pick off the entry muxes.

module bdm_sched_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // writer's push register, already matched to this channel
  input  logic        push_here,
  input  logic [1:0]  push_valid,
  input  logic [1:0]  push_hold,
  input  logic [33:0] push_rec_a,
  input  logic [33:0] push_rec_b,
  input  logic        limit_here,

  // the record in progress is of this channel
  input  logic        active_here,

  // head taken at the next edge
  input  logic        pop,

  // view of the queue after this edge
  output logic [2:0]  count,
  output logic        nonempty,
  output logic [33:0] head,
  output logic        held,
  output logic [1:0]  removed,
  output logic        idle,
  output logic [5:0]  idle_word
);

  // record body bits, the first symbol's kind bit and the start word above the length-0 flag
  localparam int unsigned BURST = 17;
  localparam int unsigned EMPTY = 26;

  logic [33:0] entry [4];
  logic [2:0]  stored;
  logic        popped;
  logic [33:0] kept [4];
  logic [2:0]  kept_count;
  logic        held_stored;
  logic [33:0] held_rec;

  logic [33:0] tail;
  logic        tail_idle;
  logic        take_a;
  logic        take_b;
  logic        take_held;
  logic        take_any;
  logic        take_second;
  logic        remove_tail;
  logic        remove_a;
  logic [33:0] first_rec;
  logic [2:0]  base;
  logic [33:0] view [4];
  logic [2:0]  view_count;
  logic        hold_a;
  logic        hold_b;
  logic        entry_clk;
  logic        held_clk;

  // stored records less a head picked at the last edge
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      kept[i] = popped ? entry[i + 1] : entry[i];
    end
    kept[3] = popped ? '0 : entry[3];
  end
  assign kept_count = stored - {2'd0, popped};

  // A picked head leaves the tail where it is, so the tail is taken from the stored records to keep
  // the pick off its mux.
  always_comb begin
    tail = entry[0];
    case (stored)
      3'd2: tail = entry[1];
      3'd3: tail = entry[2];
      3'd4: tail = entry[3];
      default: tail = entry[0];
    endcase
  end
  assign tail_idle = (kept_count != 3'd0) && !tail[BURST];

  // records joining at this edge
  assign take_a = push_here && push_valid[0] && !push_hold[0];
  assign take_b = push_here && push_valid[1] && !push_hold[1];
  assign take_held = held_stored && !push_here && ({1'b0, kept_count} + {3'd0, active_here} <= 4'd3);
  assign take_any = take_a || take_b || take_held;

  // an idle record a is removed at once by record b behind it
  assign remove_a = take_a && take_b && !push_rec_a[BURST];
  assign take_second = take_a && take_b && push_rec_a[BURST];
  assign remove_tail = (take_any || limit_here) && tail_idle;

  always_comb begin
    if (take_a && !remove_a) begin
      first_rec = push_rec_a;
    end else if (take_b) begin
      first_rec = push_rec_b;
    end else begin
      first_rec = held_rec;
    end
  end

  // view in stored positions, the head written out for the pick
  assign base = kept_count - {2'd0, remove_tail};
  always_comb begin
    view[0] = kept[0];
    if (take_any && ((kept_count == 3'd0) || ((kept_count == 3'd1) && !kept[0][BURST]))) begin
      view[0] = first_rec;
    end
    for (int i = 1; i < 4; i++) begin
      view[i] = kept[i];
      if (take_any && base == 3'(i)) begin
        view[i] = first_rec;
      end
      if (take_second && base + 3'd1 == 3'(i)) begin
        view[i] = push_rec_b;
      end
    end
  end
  assign view_count = base + {2'd0, take_any} + {2'd0, take_second};

  assign count = view_count;
  // A sole idle record that the limit flag removes still counts here, so that the flag stays off the
  // pick. The scheduler masks its request instead.
  assign nonempty = (kept_count != 3'd0) || take_any;
  assign head = view[0];
  assign hold_a = push_here && push_valid[0] && push_hold[0];
  assign hold_b = push_here && push_valid[1] && push_hold[1];
  assign held = (held_stored && !take_held) || hold_a || hold_b;
  assign removed = {1'b0, remove_tail} + {1'b0, remove_a};

  // Stored idle record still waiting. A record joining at this edge removes it, and the writer
  // takes a pushed idle record from its own push register.
  assign idle = tail_idle && !take_any && !limit_here;
  assign idle_word = tail[32:27];

  // stored records
  // The view equals the stored records unless a head was picked or a record joins, so the entries
  // are clocked only then. The queues idle most of the time and were the largest ungated registers.
  clock_gate u_entry_cg (
    .clk         (clk),
    .enable      (popped || take_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= view[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      popped <= 1'b0;
    end else begin
      stored <= view_count;
      popped <= pop;
    end
  end

  // held record
  clock_gate u_held_cg (
    .clk         (clk),
    .enable      (hold_a || hold_b || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_rec <= '0;
    end else if (hold_a) begin
      held_rec <= push_rec_a;
    end else if (hold_b) begin
      held_rec <= push_rec_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_stored <= 1'b0;
    end else begin
      held_stored <= (held_stored && !take_held) || hold_a || hold_b;
    end
  end

  // invariants the writer and the scheduler keep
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
      assert (view_count <= 3'd4)
        else $error("queue over four records");
      assert (!(pop && view_count == 3'd0))
        else $error("pick from an empty queue");
      assert (!((hold_a || hold_b) && held_stored))
        else $error("second held record");
      assert (!(hold_a && hold_b))
        else $error("two records held at once");
      assert (!hold_a || push_rec_a[EMPTY])
        else $error("held record a is not of length 0");
      assert (!hold_b || push_rec_b[EMPTY])
        else $error("held record b is not of length 0");
      assert (!(held_stored && push_here))
        else $error("record pushed while another is held");
    end
  end

endmodule
