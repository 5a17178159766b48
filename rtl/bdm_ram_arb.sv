// Sample RAM arbitration. The reader always gets its RAM, because the engine takes history symbol j
// at exactly t+4+j and a refused read could make it late. A write that meets a read of its RAM, or
// finds earlier writes of that RAM still waiting, waits in the RAM's holding stage and goes in the
// next cycle the reader leaves the RAM free. A read of a word that is still held returns the newest
// held data in place of the RAM's, and the reader copies later writes itself, so no read sees a
// word older than the writer's last write.

module bdm_ram_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // writer
  input  logic         wr_req,
  input  logic [1:0]   wr_ram,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  // reader, never refused
  input  logic         rd_req,
  input  logic [1:0]   rd_ram,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,

  // sample RAMs
  output logic [3:0]   ram_ce,
  output logic [3:0]   ram_we,
  output logic [31:0]  ram_addr,
  output logic [511:0] ram_wdata,
  input  logic [511:0] ram_rdata
);

  // Two entries per RAM. A sample makes at most one write, and with the samples of one channel at
  // least five cycles apart the four channels of a RAM write it at most L - floor(L/5) times in any
  // L cycles. The reader takes a RAM twice in a row at t+1 and t+2, next at t+5 or later and then
  // at least five cycles apart, and its last read for the record before is at E-6 or earlier, so at
  // most 2 + floor(L/5) times in L cycles. The stage grows only in a cycle with both and shrinks in
  // a cycle with neither, so it holds at most (L - floor(L/5)) + (2 + floor(L/5)) - L = 2 writes.

  // holding stages, entry head the oldest
  logic [1:0]   hold_valid [4];
  logic         hold_head [4];
  logic [7:0]   hold_addr [4][2];
  logic [127:0] hold_data [4][2];

  // per RAM this cycle
  logic [3:0]   reading;
  logic [3:0]   writing;
  logic [3:0]   drain;
  logic [3:0]   direct;
  logic [3:0]   enter;
  logic [3:0]   fill;

  // read return
  logic [1:0]   match;
  logic         hit;
  logic         hit_entry;
  logic         forward;
  logic [127:0] forward_data;
  logic [1:0]   return_ram;
  logic         forward_clk;

  // Checks wait for a reset to have acted, because the synchronized reset itself can start high in
  // simulation. The flag is two-state and starts at 0 from any initial state.
  bit           reset_seen;
  logic         in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  assign in_reset = !rst_n || !reset_seen;

  for (genvar r = 0; r < 4; r++) begin : g_ram
    logic [1:0]   valid;
    logic         head;
    logic [7:0]   addr [2];
    logic [127:0] data [2];

    assign reading[r] = rd_req && rd_ram == 2'(r);
    assign writing[r] = wr_req && wr_ram == 2'(r);
    assign drain[r] = valid[head] && !reading[r];
    assign direct[r] = writing[r] && !reading[r] && !valid[head];
    assign enter[r] = writing[r] && !direct[r];

    // the free entry, or the head when it leaves at this edge
    assign fill[r] = (valid[head] && !valid[!head]) ? !head : head;

    // RAM port
    assign ram_ce[r] = reading[r] || drain[r] || direct[r];
    assign ram_we[r] = drain[r] || direct[r];
    assign ram_addr[8 * r +: 8] = reading[r] ? rd_addr : (valid[head] ? addr[head] : wr_addr);
    assign ram_wdata[128 * r +: 128] = valid[head] ? data[head] : wr_data;

    // entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        head <= 1'b0;
        addr[0] <= '0;
        addr[1] <= '0;
      end else begin
        if (drain[r]) begin
          valid[head] <= 1'b0;
          head <= !head;
        end
        if (enter[r]) begin
          valid[fill[r]] <= 1'b1;
          addr[fill[r]] <= wr_addr;
        end
      end
    end

    // entry data, clocked only when a write enters
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         entry_clk;
      logic [127:0] entry_data;

      clock_gate u_cg (
        .clk         (clk),
        .enable      ((enter[r] && fill[r] == 1'(e)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry_data <= '0;
        end else begin
          entry_data <= wr_data;
        end
      end

      assign data[e] = entry_data;
    end

    assign hold_valid[r] = valid;
    assign hold_head[r] = head;
    assign hold_addr[r] = addr;
    assign hold_data[r] = data;

    // A full stage has no room for a write that the reader refuses. The arrival limit of the
    // specification rules it out.
    always_ff @(posedge clk) begin
      if (!in_reset) begin
        assert (!(enter[r] && !drain[r] && valid == 2'b11))
          else $error("sample RAM %0d: holding stage overflow", r);
        assert (!valid[!head] || valid[head])
          else $error("sample RAM %0d: holding stage out of order", r);
      end
    end
  end

  // Newest held write to the word read, taken in the read's cycle. A write of the same cycle is
  // left to the reader's own copy.
  always_comb begin
    for (int e = 0; e < 2; e++)
      match[e] = hold_valid[rd_ram][e] && hold_addr[rd_ram][e] == rd_addr;
    hit = rd_req && (match != 2'b00);
    hit_entry = match[!hold_head[rd_ram]] ? !hold_head[rd_ram] : hold_head[rd_ram];
  end

  clock_gate u_forward_cg (
    .clk         (clk),
    .enable      (hit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (!rst_n) begin
      forward_data <= '0;
    end else begin
      forward_data <= hold_data[rd_ram][hit_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
      return_ram <= '0;
    end else begin
      forward <= hit;
      return_ram <= rd_ram;
    end
  end

  assign rd_data = forward ? forward_data : ram_rdata[128 * return_ram +: 128];

endmodule
