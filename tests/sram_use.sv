// SRAM use on a bench run: enabled cycles, writes, and reads whose data no logic takes, printed as
// SRAM_USE lines when the run ends. Bound into the testbench top beside the locked bench files.

module sram_use;

  localparam int MAX_READS = 1 << 18;

  wire clk = bdm_tb.dut.core_clk;
  wire rst_n = bdm_tb.dut.core_rst_sync_n;

  // cycles out of reset, and per SRAM (sample RAMs 0..3, filter-state 4, lag 5) the enabled cycles
  longint cycles;
  longint enabled [6];
  longint writes [6];
  longint reads [6];

  wire [3:0] smp_ce = bdm_tb.dut.u_ram_arb.ram_ce;
  wire [3:0] smp_we = bdm_tb.dut.u_ram_arb.ram_we;
  wire [5:0] ce = {bdm_tb.dut.lag_ram_ce, bdm_tb.dut.fs_ram_ce, smp_ce};
  wire [5:0] we = {bdm_tb.dut.lag_ram_we, bdm_tb.dut.fs_ram_we, smp_we};

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      for (int r = 0; r < 6; r++) begin
        enabled[r] <= enabled[r] + longint'(ce[r]);
        writes[r] <= writes[r] + longint'(ce[r] && we[r]);
        reads[r] <= reads[r] + longint'(ce[r] && !we[r]);
      end
    end
  end

  // ---------------------------------------------------------------- sample RAM reads
  // Each read of the reader gets an id. Its data is returned in the next cycle, where the arbiter may
  // replace it with held write data, the reader may drop it (a new record started, or the buffer no
  // longer waits for that word) or store it in a word buffer, whose data reaches the engine only as
  // history positions that the start sequence writes or as symbols of slots the engine takes.

  wire       rd_req = bdm_tb.dut.u_reader.rd_req;
  wire [1:0] rd_ram = bdm_tb.dut.u_reader.rd_ram;
  wire       arb_hit = bdm_tb.dut.u_ram_arb.hit;
  wire       return_live = bdm_tb.dut.u_reader.return_live;
  wire [1:0] returning = bdm_tb.dut.u_reader.returning;
  wire [1:0] snooped = bdm_tb.dut.u_reader.snooped;
  wire [1:0] buffer_valid = bdm_tb.dut.u_reader.buffer_valid;
  wire       head = bdm_tb.dut.u_reader.head;
  wire       next_buffer = bdm_tb.dut.u_reader.next_buffer;
  wire       next_available = bdm_tb.dut.u_reader.next_available;
  wire       rd_start = bdm_tb.dut.u_reader.rd_start;
  wire       step_word = bdm_tb.dut.u_reader.step_word;
  wire       history_active = bdm_tb.dut.u_reader.history_active;
  wire [4:0] history_count = bdm_tb.dut.u_reader.history_count;
  wire [4:0] history_valid_count = bdm_tb.dut.u_reader.history_valid_count;
  wire       hist_valid = bdm_tb.dut.u_reader.hist_valid;
  wire [4:0] hist_index = bdm_tb.dut.u_reader.hist_index;
  wire       eng_slot = bdm_tb.dut.u_reader.eng_slot;
  wire       start_active = bdm_tb.dut.u_engine.u_start.active;
  wire       start_burst = bdm_tb.dut.u_engine.u_start.record_burst;

  // A stored word that never reaches the engine is told apart by where its read stands in the record:
  // before the first read the engine takes from, after the last, or between.
  typedef enum int {USED, FORWARDED, DROPPED, STALE, COPIED, UNDELIVERED, BEFORE, AFTER, BETWEEN, UNTAKEN,
                    FATES} fate_t;

  bit [1:0] read_ram [MAX_READS];
  bit       read_forwarded [MAX_READS];
  bit       read_used [MAX_READS];
  int       read_fate [MAX_READS];
  int       read_record [MAX_READS];
  int       read_count;
  int       record_count;

  int       last_read;        // read made in the cycle before, or -1
  int       buffer_read [2];  // read whose data the buffer holds, -1 for a copied write
  int       hist_source;      // read behind the history position captured in the cycle before
  int       sym_source;       // read behind the symbol captured in the cycle before
  int       history_used;     // history positions and slot symbols that reached the engine
  int       symbols_used;
  int       overflow;

  function automatic int source_of(input bit buffer);
    if (buffer_valid[buffer])
      return buffer_read[buffer];
    return returning[buffer] ? last_read : -1;
  endfunction

  function automatic void mark(input int id);
    if (id >= 0)
      read_used[id] = 1'b1;
  endfunction

  initial begin
    last_read = -1;
    buffer_read[0] = -1;
    buffer_read[1] = -1;
    hist_source = -1;
    sym_source = -1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_read = -1;
      buffer_read[0] = -1;
      buffer_read[1] = -1;
      hist_source = -1;
      sym_source = -1;
    end else begin
      // positions and symbols the engine takes in this cycle
      if (start_active && hist_valid && (start_burst || hist_index >= 5'd4)) begin
        history_used++;
        mark(hist_source);
      end
      if (eng_slot) begin
        symbols_used++;
        mark(sym_source);
      end

      // captures at this edge
      hist_source = -1;
      if (history_active && 6'(history_count) + 6'(history_valid_count) >= 6'd20)
        hist_source = source_of(head);
      sym_source = next_available ? source_of(next_buffer) : -1;

      // the read returning in this cycle
      if (last_read >= 0) begin
        if (!return_live)
          read_fate[last_read] = DROPPED;
        else if (returning == 2'b00)
          read_fate[last_read] = STALE;
        else if ((returning & snooped) != 2'b00)
          read_fate[last_read] = COPIED;
        else
          read_fate[last_read] = UNDELIVERED;
      end

      // word buffers after this edge
      if (rd_start)
        record_count++;
      if (rd_start) begin
        buffer_read[0] = -1;
        buffer_read[1] = -1;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (snooped[b])
            buffer_read[b] = -1;
          else if (returning[b])
            buffer_read[b] = last_read;
        end
        if (step_word)
          buffer_read[head] = -1;
      end

      // a read made in this cycle
      last_read = -1;
      if (rd_req) begin
        if (read_count < MAX_READS) begin
          read_ram[read_count] = rd_ram;
          read_forwarded[read_count] = arb_hit;
          read_fate[read_count] = UNDELIVERED;
          read_record[read_count] = record_count;
          last_read = read_count;
        end else begin
          overflow++;
        end
        read_count++;
      end
    end
  end

  // ---------------------------------------------------------------- filter-state and lag RAM reads
  // A read's data is taken in the next cycle by the consumer that asked for it: the tap banks' load and
  // the saved burst state of the start sequence, the idle count of the end sequence, the lag bank's sum,
  // and a configuration window read.

  wire       fs_read = bdm_tb.dut.fs_ram_ce && !bdm_tb.dut.fs_ram_we;
  wire       lag_read = bdm_tb.dut.lag_ram_ce && !bdm_tb.dut.lag_ram_we;
  wire [5:0] start_count = bdm_tb.dut.u_engine.u_start.count;
  wire       start_state = bdm_tb.dut.u_engine.u_start.read_state;
  wire       window_read = bdm_tb.dut.u_window.state == 2'd2;
  wire       window_lag = bdm_tb.dut.u_window.access_lag;
  wire       fs_taken = bdm_tb.dut.u_engine.u_start.bank_load
                        || (start_active && start_state && start_count >= 6'd15 && start_count <= 6'd17)
                        || bdm_tb.dut.u_engine.u_end.count_read[1]
                        || (window_read && !window_lag);
  wire       lag_taken = bdm_tb.dut.u_engine.u_end.lag_sum_en || (window_read && window_lag);

  bit        fs_read_before;
  bit        lag_read_before;
  longint    fs_used;
  longint    lag_used;
  longint    fs_taken_alone;
  longint    lag_taken_alone;

  always @(posedge clk) begin
    if (!rst_n) begin
      fs_read_before <= 1'b0;
      lag_read_before <= 1'b0;
    end else begin
      fs_used <= fs_used + longint'(fs_read_before && fs_taken);
      lag_used <= lag_used + longint'(lag_read_before && lag_taken);
      fs_taken_alone <= fs_taken_alone + longint'(!fs_read_before && fs_taken);
      lag_taken_alone <= lag_taken_alone + longint'(!lag_read_before && lag_taken);
      fs_read_before <= fs_read;
      lag_read_before <= lag_read;
    end
  end

  // ---------------------------------------------------------------- report

  final begin
    longint fates [4][FATES];
    string  names [6] = '{"u_smp_ram0", "u_smp_ram1", "u_smp_ram2", "u_smp_ram3", "u_fs_ram", "u_lag_ram"};
    int     first_used [int];
    int     last_used [int];
    int     reads_kept;

    reads_kept = read_count < MAX_READS ? read_count : MAX_READS;
    for (int r = 0; r < 4; r++)
      for (int f = 0; f < FATES; f++)
        fates[r][f] = 0;
    for (int id = 0; id < reads_kept; id++) begin
      if (read_used[id] && !read_forwarded[id]) begin
        if (!first_used.exists(read_record[id]))
          first_used[read_record[id]] = id;
        last_used[read_record[id]] = id;
      end
    end
    for (int id = 0; id < reads_kept; id++) begin
      if (read_forwarded[id])
        fates[read_ram[id]][FORWARDED]++;
      else if (read_used[id])
        fates[read_ram[id]][USED]++;
      else if (read_fate[id] != UNDELIVERED)
        fates[read_ram[id]][read_fate[id]]++;
      else if (!first_used.exists(read_record[id]))
        fates[read_ram[id]][UNTAKEN]++;
      else if (id < first_used[read_record[id]])
        fates[read_ram[id]][BEFORE]++;
      else if (id > last_used[read_record[id]])
        fates[read_ram[id]][AFTER]++;
      else
        fates[read_ram[id]][BETWEEN]++;
    end

    $display("SRAM_USE cycles %0d", cycles);
    for (int r = 0; r < 6; r++)
      $display("SRAM_USE %s enabled %0d writes %0d reads %0d", names[r], enabled[r], writes[r], reads[r]);
    for (int r = 0; r < 4; r++)
      $display("SRAM_USE %s used %0d forwarded %0d dropped %0d stale %0d copied %0d before %0d after %0d between %0d untaken %0d",
               names[r], fates[r][USED], fates[r][FORWARDED], fates[r][DROPPED], fates[r][STALE], fates[r][COPIED],
               fates[r][BEFORE], fates[r][AFTER], fates[r][BETWEEN], fates[r][UNTAKEN]);
    $display("SRAM_USE u_fs_ram used %0d taken_without_read %0d", fs_used, fs_taken_alone);
    $display("SRAM_USE u_lag_ram used %0d taken_without_read %0d", lag_used, lag_taken_alone);
    $display("SRAM_USE reader reads %0d records %0d history %0d symbols %0d overflow %0d", read_count, record_count,
             history_used, symbols_used, overflow);
  end

endmodule

bind bdm_tb sram_use u_sram_use ();
