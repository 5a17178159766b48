// Sample reader: streams a record's 20 history positions to the engine, then its slot symbols.
// Words of the record's channel are fetched in order into two word buffers, the one in use and the
// next. Reads always get their RAM, so every word arrives at a fixed edge. Writes the writer makes
// to a buffered word are copied into the buffer as well, so the buffers always hold the newest
// data, also for positions of a following piece that arrive after the word was read.

module bdm_reader (
  input  logic         clk,
  input  logic         rst_n,

  // scheduler
  input  logic         rd_start,
  input  logic         rd_cont,
  input  logic [29:0]  rd_rec,
  input  logic         eng_slot,

  // sample RAM read port, never refused
  output logic         rd_req,
  output logic [1:0]   rd_ram,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,

  // writer's RAM writes
  input  logic         wr_req,
  input  logic [1:0]   wr_ram,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  // the write the writer registers at this edge
  input  logic         ahead_req,
  input  logic [1:0]   ahead_ram,
  input  logic [7:0]   ahead_addr,
  input  logic [127:0] ahead_data,

  // history
  output logic         hist_valid,
  output logic [4:0]   hist_index,
  output logic [23:0]  hist_data,

  // slot symbols
  output logic [23:0]  sym_data,
  output logic         sym_kind,
  output logic         sym_ready
);

  localparam int unsigned HISTORY = 20;

  // record fields
  logic [3:0]   record_channel;
  logic [8:0]   record_start;
  logic [4:0]   record_history;
  logic [5:0]   high_word;
  logic [2:0]   high_rest;
  logic [5:0]   low_word;
  logic [2:0]   low_rest;
  logic [3:0]   rest_sum;
  logic [5:0]   history_word;
  logic [2:0]   start_slot;

  // word buffers
  logic [1:0]   buffer_valid;
  logic [1:0]   buffer_pending;
  logic [5:0]   buffer_word [2];
  logic [127:0] buffer_data [2];
  logic         head;
  logic         tail;
  logic         request_buffer;
  logic [5:0]   fetch_word;   // last word requested

  // read returns
  logic         return_live;
  logic         return_buffer;
  logic [5:0]   return_word;
  logic [127:0] return_data;
  logic [1:0]   returning;

  // writer copies
  logic         snoop_hit_ram;
  logic [1:0]   snooped;
  logic         ahead_hit;

  // position
  logic [2:0]   slot;
  logic [1:0]   lead;
  logic         history_active;
  logic [4:0]   history_count;
  logic [4:0]   history_valid_count;
  logic         symbol_active;

  logic         tail_free;
  logic         engaged;
  logic         head_available;
  logic [127:0] head_data;
  logic         advance;
  logic         step_word;
  logic         next_buffer;
  logic [2:0]   next_slot;
  logic         next_available;
  logic [127:0] next_data;
  logic [24:0]  next_symbol;
  logic [24:0]  head_symbol;

  // symbol of a word by slot, slot 4 standing for the unused codes as well
  function automatic logic [24:0] symbol_of(input logic [124:0] word, input logic [2:0] slot_index);
    case (slot_index)
      3'd0: symbol_of = {word[120], word[23:0]};
      3'd1: symbol_of = {word[121], word[47:24]};
      3'd2: symbol_of = {word[122], word[71:48]};
      3'd3: symbol_of = {word[123], word[95:72]};
      default: symbol_of = {word[124], word[119:96]};
    endcase
  endfunction

  assign record_channel = rd_rec[3:0];
  assign record_start = rd_rec[12:4];
  assign record_history = rd_rec[29:25];

  // Position to word and slot, split as 64 * high + low so that both parts come from small tables.
  // The history begins four words (20 positions) before the start, in the same slot.
  always_comb begin
    case (record_start[8:6])
      3'd0: begin
        high_word = 6'd60;
        high_rest = 3'd0;
      end
      3'd1: begin
        high_word = 6'd8;
        high_rest = 3'd4;
      end
      3'd2: begin
        high_word = 6'd21;
        high_rest = 3'd3;
      end
      3'd3: begin
        high_word = 6'd34;
        high_rest = 3'd2;
      end
      default: begin
        high_word = 6'd47;
        high_rest = 3'd1;
      end
    endcase
    low_word = 6'(record_start[5:0] / 6'd5);
    low_rest = 3'(record_start[5:0] % 6'd5);
    rest_sum = 4'(high_rest) + 4'(low_rest);
    history_word = high_word + low_word + 6'(rest_sum >= 4'd5);
    start_slot = (rest_sum >= 4'd5) ? 3'(rest_sum - 4'd5) : 3'(rest_sum);
  end

  assign return_data = rd_data;

  always_comb begin
    for (int b = 0; b < 2; b++)
      returning[b] = return_live && return_buffer == 1'(b) && buffer_pending[b] && buffer_word[b] == return_word;
  end

  assign snoop_hit_ram = wr_req && wr_ram == rd_ram && wr_addr[7:6] == rd_addr[7:6];

  always_comb begin
    for (int b = 0; b < 2; b++)
      snooped[b] = snoop_hit_ram && (buffer_valid[b] || buffer_pending[b]) && wr_addr[5:0] == buffer_word[b];
  end

  assign tail_free = !buffer_valid[tail] && !buffer_pending[tail];
  assign engaged = lead != 2'd0 || history_active || symbol_active;

  // word in use, with the read that returns in this cycle passed through
  assign head_available = buffer_valid[head] || returning[head];
  assign head_data = buffer_valid[head] ? buffer_data[head] : return_data;

  // requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_ram <= '0;
      rd_addr <= '0;
      request_buffer <= 1'b0;
      fetch_word <= '0;
      tail <= 1'b0;
      return_live <= 1'b0;
      return_buffer <= 1'b0;
      return_word <= '0;
    end else if (rd_start) begin
      rd_req <= 1'b1;
      rd_ram <= record_channel[3:2];
      rd_addr <= {record_channel[1:0], history_word};
      request_buffer <= 1'b0;
      fetch_word <= history_word;
      tail <= 1'b1;
      return_live <= 1'b0;
    end else begin
      return_live <= rd_req;
      return_buffer <= request_buffer;
      return_word <= rd_addr[5:0];
      if (tail_free && engaged) begin
        rd_req <= 1'b1;
        rd_addr <= {rd_addr[7:6], fetch_word + 6'd1};
        request_buffer <= tail;
        fetch_word <= fetch_word + 6'd1;
        tail <= !tail;
      end else begin
        rd_req <= 1'b0;
      end
    end
  end

  // position advance
  assign advance = history_active || (symbol_active && eng_slot);
  assign step_word = advance && slot == 3'd4;
  assign next_buffer = step_word ? !head : head;
  assign next_slot = !advance ? slot : (step_word ? 3'd0 : slot + 3'd1);
  assign next_available = buffer_valid[next_buffer] || returning[next_buffer];
  assign next_data = buffer_valid[next_buffer] ? buffer_data[next_buffer] : return_data;

  // The symbol in hand comes from the newest copy of its word: the write registered at this edge,
  // then the one registered at the last edge (the buffer copies it only now), then the buffer. A
  // piece closed at E-4 or E-3 therefore holds its own first symbol at E, in time for the engine to
  // load it for a continued first slot at E+1. Only the selected slot is built from each copy.
  assign ahead_hit = ahead_req && ahead_ram == rd_ram && ahead_addr[7:6] == rd_addr[7:6]
                  && ahead_addr[5:0] == buffer_word[next_buffer]
                  && (buffer_valid[next_buffer] || buffer_pending[next_buffer]);
  assign next_symbol = ahead_hit ? symbol_of(ahead_data[124:0], next_slot)
                     : (snooped[next_buffer] ? symbol_of(wr_data[124:0], next_slot)
                     : symbol_of(next_data[124:0], next_slot));
  assign head_symbol = symbol_of(head_data[124:0], slot);

  // word buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_pending <= '0;
      for (int b = 0; b < 2; b++) begin
        buffer_word[b] <= '0;
        buffer_data[b] <= '0;
      end
      head <= 1'b0;
    end else if (rd_start) begin
      buffer_valid <= '0;
      buffer_pending <= 2'b01;
      buffer_word[0] <= history_word;
      head <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        // a copied write is newer than a read returning at the same edge
        if (snooped[b]) begin
          buffer_valid[b] <= 1'b1;
          buffer_pending[b] <= 1'b0;
          buffer_data[b] <= wr_data;
        end else if (returning[b]) begin
          buffer_valid[b] <= 1'b1;
          buffer_pending[b] <= 1'b0;
          buffer_data[b] <= return_data;
        end

        if (tail_free && engaged && tail == 1'(b)) begin
          buffer_pending[b] <= 1'b1;
          buffer_word[b] <= fetch_word + 6'd1;
        end
      end

      if (step_word) begin
        buffer_valid[head] <= 1'b0;
        buffer_pending[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  // history stream, starting three edges after the start is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      lead <= '0;
      history_active <= 1'b0;
      history_count <= '0;
      history_valid_count <= '0;
      symbol_active <= 1'b0;
      hist_valid <= 1'b0;
      hist_index <= '0;
      hist_data <= '0;
    end else if (rd_start) begin
      slot <= start_slot;
      lead <= 2'd2;
      history_active <= 1'b0;
      history_count <= '0;
      history_valid_count <= record_history;
      symbol_active <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      slot <= next_slot;

      if (lead != 2'd0)
        lead <= lead - 2'd1;
      if (lead == 2'd1)
        history_active <= 1'b1;

      hist_valid <= history_active;
      if (history_active) begin
        hist_index <= history_count;
        // positions older than the symbols written since the core reset read as zero
        if (6'(history_count) + 6'(history_valid_count) < 6'(HISTORY))
          hist_data <= '0;
        else
          hist_data <= head_symbol[23:0];
        history_count <= history_count + 5'd1;
        if (history_count == 5'(HISTORY - 1)) begin
          history_active <= 1'b0;
          symbol_active <= 1'b1;
        end
      end
    end
  end

  // symbol in hand, refreshed every cycle so that copied writes show
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_data <= '0;
      sym_kind <= 1'b0;
      sym_ready <= 1'b0;
    end else if (rd_start) begin
      sym_ready <= 1'b0;
    end else begin
      if (next_available) begin
        sym_data <= next_symbol[23:0];
        sym_kind <= next_symbol[24];
      end
      sym_ready <= (symbol_active || (history_active && history_count == 5'(HISTORY - 1))) && next_available;
    end
  end

  // a slot without its symbol, or history before its word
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

  assert property (@(posedge clk) disable iff (in_reset) eng_slot |-> sym_ready);
  assert property (@(posedge clk) disable iff (in_reset) history_active |-> head_available);
  assert property (@(posedge clk) disable iff (in_reset) rd_cont |-> symbol_active);

endmodule
