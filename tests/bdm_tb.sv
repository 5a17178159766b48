// Top-level testbench of bdm, replaying one case folder of tests/cases

module bdm_tb;

  localparam int EVENT_DEPTH = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int WINDOW_DEPTH = 512;
  localparam int FIGURE_DEPTH = 16;

  localparam int RELEASE_EDGE = 21;
  localparam int JUDGE_EDGE = 5;
  localparam int KNOWN_EDGE = 26;
  localparam int TAIL_CYCLES = 200;
  localparam int OPERATION_LIMIT = 100000;
  localparam int QUIET_LIMIT = 50000;
  localparam int MAX_WORD_GAP = 8;
  localparam int MET_LIMIT = 2000;

  localparam logic [7:0] OP_SAMPLE = 8'h01;
  localparam logic [7:0] OP_READY = 8'h02;
  localparam logic [7:0] OP_CORE_RESET = 8'h03;
  localparam logic [7:0] OP_CTL_RESET = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_WRITE_ERR = 8'h11;
  localparam logic [7:0] OP_READ = 8'h12;
  localparam logic [7:0] OP_READ_ERR = 8'h13;
  localparam logic [7:0] OP_POLL = 8'h14;
  localparam logic [7:0] OP_READ_MASK = 8'h15;
  localparam logic [7:0] OP_WAIT_DEC = 8'h16;
  localparam logic [7:0] OP_WRITE_HELD = 8'h17;
  localparam logic [7:0] OP_WRITE_CUT = 8'h18;
  localparam logic [7:0] OP_READ_CUT = 8'h19;
  localparam logic [7:0] OP_READ_EITHER = 8'h1A;
  localparam logic [7:0] OP_WRITE_MET = 8'h1B;
  localparam logic [7:0] OP_READ_MET = 8'h1C;
  localparam logic [7:0] OP_FIGURE = 8'h20;

  localparam logic [12:0] ADDRESS_ID = 13'h000;
  localparam logic [12:0] ADDRESS_CTRL = 13'h004;
  localparam logic [12:0] ADDRESS_MU = 13'h008;
  localparam logic [12:0] ADDRESS_MODULATION = 13'h00C;
  localparam logic [31:0] ID_VALUE = 32'h42444D31;
  localparam int READBACK_COUNT = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] CUT_DONE = 2'b01;
  localparam logic [1:0] CUT_DROPPED = 2'b10;

  // clocks
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  int edge_count = 0;

  // ports
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic dec_valid;
  logic [15:0] dec_data;
  logic dec_ready = 1'b0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [12:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [12:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bdm dut (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_ready    (dec_ready),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case data
  string test_name = "";
  logic [127:0] events [0:EVENT_DEPTH-1];
  logic [15:0] expected [0:EXPECTED_DEPTH-1];
  int event_count = 0;
  int expected_count = 0;

  // reset windows, first and last edge at which the port is low
  int core_window_first [0:WINDOW_DEPTH-1];
  int core_window_last [0:WINDOW_DEPTH-1];
  int core_window_count = 0;
  int ctl_window_first [0:WINDOW_DEPTH-1];
  int ctl_window_last [0:WINDOW_DEPTH-1];
  int ctl_window_count = 0;
  int last_timed_edge = 0;

  // event pointers
  int core_pointer = 0;
  int ctl_pointer = 0;
  int axi_pointer = 0;

  // decision checking
  int expected_next [0:15];
  int channel_words [0:15];
  int channel_bursts [0:15];
  bit burst_open [0:15];
  int received_count = 0;
  bit held_valid = 1'b0;
  logic [15:0] held_data = '0;

  // throughput figures
  int figure_channel [0:FIGURE_DEPTH-1];
  int figure_ordinal [0:FIGURE_DEPTH-1];
  int figure_state [0:FIGURE_DEPTH-1];
  int figure_words [0:FIGURE_DEPTH-1];
  int figure_first_edge [0:FIGURE_DEPTH-1];
  int figure_last_edge [0:FIGURE_DEPTH-1];
  int figure_count = 0;

  // AXI operation in progress
  bit operation_active = 1'b0;
  int operation_index = 0;
  logic [7:0] operation_code = '0;
  logic [12:0] operation_address = '0;
  logic [31:0] operation_argument = '0;
  logic [31:0] operation_data = '0;
  int operation_start_edge = 0;
  bit aw_pending = 1'b0;
  bit w_pending = 1'b0;
  bit ar_pending = 1'b0;
  bit b_waiting = 1'b0;
  bit b_held = 1'b0;
  bit r_waiting = 1'b0;
  bit read_again = 1'b0;

  // outcomes of the last cut write that later reads still allow, and how the cuts fell
  logic [1:0] cut_allowed = 2'b00;
  int cut_taken_edge = 0;
  bit cut_core_reset = 1'b0;
  int cut_reset_edge = 0;
  int cuts_answered = 0;
  int cuts_pending = 0;
  int cuts_refused = 0;
  int cuts_core_error = 0;

  // window accesses that a short core reset may meet
  int met_taken_edge = 0;
  int mets_answered = 0;
  int mets_refused = 0;

  // configuration registers as last written, read back once the case is done
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_mu = '0;
  logic [31:0] shadow_modulation = '0;
  int readback_index = 0;

  // run state
  bit ready_level = 1'b1;
  int axi_done_count = 0;
  int last_progress_edge = 0;
  int tail_end_edge = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL at cycle %0d: %s", edge_count, reason);
    $finish;
    wait (1'b0);
  endtask

  function automatic logic [31:0] event_cycle(input int index);
    return events[index][127:96];
  endfunction

  function automatic logic [7:0] event_op(input int index);
    return events[index][95:88];
  endfunction

  function automatic bit is_core_op(input logic [7:0] op);
    return op == OP_SAMPLE || op == OP_READY || op == OP_CORE_RESET;
  endfunction

  function automatic bit is_axi_op(input logic [7:0] op);
    return op >= OP_WRITE && op <= OP_READ_MET;
  endfunction

  function automatic bit is_cut_op(input logic [7:0] op);
    return op == OP_WRITE_CUT || op == OP_READ_CUT;
  endfunction

  // the next bus operation is a cut operation due by this edge
  function automatic bit next_is_cut(input int edge_number);
    for (int i = axi_pointer; i < event_count; i++)
      if (is_axi_op(event_op(i)))
        return is_cut_op(event_op(i)) && int'(event_cycle(i)) <= edge_number;
    return 1'b0;
  endfunction

  function automatic bit core_low(input int edge_number);
    for (int i = 0; i < core_window_count; i++)
      if (edge_number >= core_window_first[i] && edge_number <= core_window_last[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ctl_low(input int edge_number);
    for (int i = 0; i < ctl_window_count; i++)
      if (edge_number >= ctl_window_first[i] && edge_number <= ctl_window_last[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // The synchronizers sample the port, so a domain is in reset at its third edge after the port went low, up to
  // its third edge after the port went high.
  function automatic bit core_in_reset(input int edge_number);
    return core_low(edge_number - 2);
  endfunction

  function automatic bit ctl_in_reset(input int edge_number);
    return ctl_low(edge_number - 4);
  endfunction

  function automatic string operation_name(input logic [7:0] op);
    case (op)
      OP_WRITE: return "WRITE";
      OP_WRITE_ERR: return "WRITE_ERR";
      OP_READ: return "READ";
      OP_READ_ERR: return "READ_ERR";
      OP_POLL: return "POLL";
      OP_READ_MASK: return "READ_MASK";
      OP_WRITE_HELD: return "WRITE_HELD";
      OP_WRITE_CUT: return "WRITE_CUT";
      OP_READ_CUT: return "READ_CUT";
      OP_READ_EITHER: return "READ_EITHER";
      OP_WRITE_MET: return "WRITE_MET";
      OP_READ_MET: return "READ_MET";
      default: return "WAIT_DEC";
    endcase
  endfunction

  function automatic string operation_text();
    if (operation_index == 0)
      return $sformatf("register read-back %s 0x%04x", operation_name(operation_code), operation_address);
    return $sformatf("%s 0x%04x (events.hex line %0d)", operation_name(operation_code), operation_address,
                     operation_index);
  endfunction

  // case loading
  task automatic load_case();
    string events_path;
    string expected_path;
    int handle;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    events_path = {"tests/cases/", test_name, "/events.hex"};
    expected_path = {"tests/cases/", test_name, "/expected.hex"};

    handle = $fopen(events_path, "r");
    if (handle == 0)
      fail({"cannot open ", events_path});
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0)
      fail({"cannot open ", expected_path});
    $fclose(handle);

    $readmemh(events_path, events);
    $readmemh(expected_path, expected);

    event_count = -1;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if ($isunknown(events[i]))
        break;
      if (events[i] == '1) begin
        event_count = i;
        break;
      end
    end
    if (event_count < 0)
      fail({events_path, " has no terminating line of all F"});

    expected_count = -1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      if ($isunknown(expected[i]))
        break;
      if (expected[i] == 16'hFFFF) begin
        expected_count = i;
        break;
      end
    end
    if (expected_count < 0)
      fail({expected_path, " has no terminating FFFF"});

    $display("bench: case %s, %0d events, %0d expected decisions", test_name, event_count, expected_count);
  endtask

  task automatic scan_events();
    logic [31:0] previous_core = 0;
    logic [31:0] previous_ctl = 0;

    core_window_first[0] = 1;
    core_window_last[0] = RELEASE_EDGE - 1;
    core_window_count = 1;
    ctl_window_first[0] = 1;
    ctl_window_last[0] = RELEASE_EDGE - 1;
    ctl_window_count = 1;
    last_timed_edge = RELEASE_EDGE + 4;

    for (int i = 0; i < event_count; i++) begin
      logic [7:0] op;
      logic [31:0] cycle;
      logic [31:0] argument;
      op = event_op(i);
      cycle = event_cycle(i);
      argument = events[i][63:32];

      if (is_core_op(op)) begin
        if (cycle < previous_core || cycle == 0)
          fail($sformatf("event line %0d: timed event at cycle %0d is out of order", i + 1, cycle));
        previous_core = cycle;
        if (int'(cycle) > last_timed_edge)
          last_timed_edge = cycle;
      end else if (op == OP_CTL_RESET) begin
        if (cycle < previous_ctl || cycle == 0)
          fail($sformatf("event line %0d: control reset at cycle %0d is out of order", i + 1, cycle));
        previous_ctl = cycle;
      end else if (op == OP_FIGURE) begin
        if (figure_count == FIGURE_DEPTH)
          fail("too many FIGURE markers");
        figure_channel[figure_count] = int'(argument[3:0]);
        figure_ordinal[figure_count] = int'(events[i][31:0]);
        figure_state[figure_count] = 0;
        figure_count++;
      end else if (!is_axi_op(op)) begin
        fail($sformatf("event line %0d: unknown op 0x%02x", i + 1, op));
      end

      if (op == OP_CORE_RESET || op == OP_CTL_RESET) begin
        if (argument == 0)
          fail($sformatf("event line %0d: reset of zero cycles", i + 1));
        if (int'(cycle + argument) + 4 > last_timed_edge)
          last_timed_edge = cycle + argument + 4;
      end
    end
  endtask

  // timed inputs of the core domain, for edge `edge_number`
  task automatic drive_core(input int edge_number);
    smp_valid = 1'b0;
    while (core_pointer < event_count) begin
      logic [7:0] op;
      op = event_op(core_pointer);
      if (!is_core_op(op)) begin
        core_pointer++;
        continue;
      end
      if (int'(event_cycle(core_pointer)) > edge_number)
        break;

      case (op)
        OP_SAMPLE: begin
          smp_valid = 1'b1;
          smp_data = events[core_pointer][31:0];
        end
        OP_READY: ready_level = events[core_pointer][0];
        default: begin
          if (core_window_count == WINDOW_DEPTH)
            fail("too many core resets");
          core_window_first[core_window_count] = edge_number;
          core_window_last[core_window_count] = edge_number + int'(events[core_pointer][63:32]) - 1;
          core_window_count++;
        end
      endcase
      last_progress_edge = edge_number;
      core_pointer++;
    end

    core_rst_n = !core_low(edge_number);

    // The framer is held off until the domain leaves the initial reset, so that a decision flop without reset
    // still shows its start value then.
    dec_ready = edge_number >= RELEASE_EDGE + 2 && ready_level;
  endtask

  // control domain inputs for ctl_clk edge `edge_number`, driven just after the previous ctl_clk edge
  task automatic drive_ctl(input int edge_number);
    while (ctl_pointer < event_count) begin
      if (event_op(ctl_pointer) != OP_CTL_RESET) begin
        ctl_pointer++;
        continue;
      end
      if (int'(event_cycle(ctl_pointer)) > edge_number)
        break;
      if (ctl_window_count == WINDOW_DEPTH)
        fail("too many control resets");
      ctl_window_first[ctl_window_count] = event_cycle(ctl_pointer);
      ctl_window_last[ctl_window_count] = event_cycle(ctl_pointer) + events[ctl_pointer][63:32] - 1;
      ctl_window_count++;
      ctl_pointer++;
    end

    ctl_rst_n = !ctl_low(edge_number);
    axil_bready = !ctl_in_reset(edge_number) && !b_held && !(operation_active && operation_code == OP_WRITE_HELD);
    axil_rready = !ctl_in_reset(edge_number);

    // The master keeps every valid low while the reset port is low. It also keeps both response readies low
    // until the domain leaves reset, so that a response valid that the reset fails to clear stays visible.
    // A cut operation, unlike the others, can start while the port is low and goes on as usual up to the edge
    // at which the domain is in reset. There it ends with the outcome that its handshakes so far allow.
    if (ctl_low(edge_number)) begin
      shadow_ctrl = '0;
      shadow_mu = '0;
      shadow_modulation = '0;
      if (operation_active && is_cut_op(operation_code)) begin
        if (ctl_in_reset(edge_number))
          end_cut(edge_number);
      end else if (aw_pending || w_pending || ar_pending || b_waiting || r_waiting) begin
        fail({operation_text(), " is still in flight when the control reset is asserted"});
      end
      if (ctl_in_reset(edge_number) || !(operation_active || next_is_cut(edge_number))) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        return;
      end
    end

    // next operation
    while (!operation_active && axi_pointer < event_count) begin
      if (!is_axi_op(event_op(axi_pointer))) begin
        axi_pointer++;
        continue;
      end
      if (int'(event_cycle(axi_pointer)) > edge_number)
        break;
      if (ctl_low(edge_number) && !is_cut_op(event_op(axi_pointer)))
        break;

      operation_active = 1'b1;
      operation_index = axi_pointer + 1;
      operation_code = event_op(axi_pointer);
      operation_address = events[axi_pointer][76:64];
      operation_argument = events[axi_pointer][63:32];
      operation_data = events[axi_pointer][31:0];
      operation_start_edge = edge_number;
      axi_pointer++;

      case (operation_code)
        OP_WRITE, OP_WRITE_ERR, OP_WRITE_HELD, OP_WRITE_CUT, OP_WRITE_MET: begin
          cut_core_reset = 1'b0;
          if (b_held && operation_code != OP_WRITE_HELD)
            fail({operation_text(), " starts while a write response is held"});
          aw_pending = 1'b1;
          w_pending = 1'b1;
          axil_awaddr = operation_address;
          axil_wdata = operation_data;
          axil_wstrb = operation_code == OP_WRITE_ERR ? operation_argument[3:0] : 4'hF;
        end
        OP_WAIT_DEC: begin
          if (received_count >= int'(operation_data))
            finish_operation(edge_number);
        end
        default: begin
          ar_pending = 1'b1;
          axil_araddr = operation_address;
        end
      endcase
    end

    if (operation_active && operation_code == OP_WAIT_DEC && received_count >= int'(operation_data))
      finish_operation(edge_number);

    // register read-back after the last operation of the case
    if (!operation_active && axi_pointer >= event_count && readback_index < READBACK_COUNT && !ctl_low(edge_number))
    begin
      operation_active = 1'b1;
      operation_index = 0;
      operation_code = OP_READ_MASK;
      operation_start_edge = edge_number;
      case (readback_index)
        0: begin
          operation_address = ADDRESS_ID;
          operation_argument = 32'hFFFF_FFFF;
          operation_data = ID_VALUE;
        end
        1: begin
          operation_address = ADDRESS_CTRL;
          operation_argument = 32'h0000_000F;
          operation_data = shadow_ctrl & operation_argument;
        end
        2: begin
          operation_address = ADDRESS_MU;
          operation_argument = 32'h000F_0F0F;
          operation_data = shadow_mu & operation_argument;
        end
        default: begin
          operation_address = ADDRESS_MODULATION;
          operation_argument = 32'hFFFF_FFFF;
          operation_data = shadow_modulation;
        end
      endcase
      readback_index++;
      ar_pending = 1'b1;
      axil_araddr = operation_address;
    end

    if (read_again) begin
      read_again = 1'b0;
      ar_pending = 1'b1;
    end

    axil_awvalid = aw_pending;
    axil_wvalid = w_pending;
    axil_arvalid = ar_pending;
  endtask

  task automatic finish_operation(input int edge_number);
    operation_active = 1'b0;
    axi_done_count++;
    last_progress_edge = edge_number;
  endtask

  // A cut write whose address or data was not taken before the reset is dropped. One that was taken but not
  // answered may be carried out or dropped, each whole. A cut read only loses its response.
  task automatic end_cut(input int edge_number);
    string outcome;
    if (operation_code == OP_WRITE_CUT) begin
      if (aw_pending || w_pending) begin
        cut_allowed = CUT_DROPPED;
        cuts_refused++;
        outcome = "not taken, so dropped";
      end else begin
        cut_allowed = CUT_DONE | CUT_DROPPED;
        cuts_pending++;
        outcome = "taken without a response, so carried out or dropped";
      end
    end else begin
      if (ar_pending)
        cuts_refused++;
      else
        cuts_pending++;
      outcome = ar_pending ? "not taken" : "taken without a response";
    end
    cut_reset_edge = edge_number;
    $display("bench: %s cut by the control reset at cycle %0d, %s", operation_text(), edge_number, outcome);
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    finish_operation(edge_number);
  endtask

  function automatic string allowed_text();
    case (cut_allowed)
      CUT_DONE: return $sformatf("0x%08x (cut write carried out)", operation_data);
      CUT_DROPPED: return $sformatf("0x%08x (cut write dropped)", operation_argument);
      2'b11: return $sformatf("0x%08x or 0x%08x (cut write carried out or dropped)", operation_data,
                              operation_argument);
      default: return "nothing (no cut write before)";
    endcase
  endfunction

  // The control domain sees a core reset at the ctl_clk edges from three edges after the port first went low to six
  // after it last was, because the indication is high while the domain is in reset and for three edges after.
  function automatic bit reset_seen(input int low, input int high);
    for (int i = 1; i < core_window_count; i++) begin
      int first;
      int last;
      first = core_window_first[i] + 3 > low ? core_window_first[i] + 3 : low;
      last = core_window_last[i] + 6 < high ? core_window_last[i] + 6 : high;
      if (first[0])
        first++;
      if (first <= last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A window access that the control domain sees a core reset meet from the edge that takes it to its answer must
  // be refused, also when the indication has fallen before the answer. Where the reset is seen only within two
  // ctl_clk edges before the taking or around the answer, both answers are accepted, because the edge at which
  // the control side acts on the indication at the answer is the RTL's own.
  task automatic judge_met(input int edge_number, input logic [1:0] response, output bit refused);
    int answer_edge;
    bit under_way;
    bit near;
    answer_edge = edge_number - 2;
    under_way = reset_seen(met_taken_edge, answer_edge - 4);
    near = reset_seen(met_taken_edge - 2, answer_edge + 2);
    $display("bench: %s taken at cycle %0d, answered %s at cycle %0d, %s accepted", operation_text(),
             met_taken_edge, response == RESP_OKAY ? "OKAY" : "SLVERR", answer_edge,
             under_way ? "SLVERR" : near ? "either answer" : "OKAY");
    if (response != RESP_OKAY && response != RESP_SLVERR)
      fail($sformatf("%s answered %0d", operation_text(), response));
    if (under_way && response == RESP_OKAY)
      fail($sformatf("%s answered OKAY, expected SLVERR (core reset seen while under way)", operation_text()));
    if (!near && response != RESP_OKAY)
      fail($sformatf("%s answered SLVERR, expected OKAY (no core reset seen near it)", operation_text()));
    refused = response == RESP_SLVERR;
    if (refused)
      mets_refused++;
    else
      mets_answered++;
  endtask

  // control domain outputs at ctl_clk edge `edge_number`
  task automatic check_ctl(input int edge_number);
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;

    if (edge_number < JUDGE_EDGE)
      return;

    if (edge_number >= KNOWN_EDGE) begin
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
        fail("unknown value on an AXI4-Lite ready or valid output");
      if ($isunknown({axil_bresp, axil_rresp, axil_rdata}))
        fail("unknown value on an AXI4-Lite response output");
    end

    aw_handshake = axil_awvalid && axil_awready === 1'b1;
    w_handshake = axil_wvalid && axil_wready === 1'b1;
    ar_handshake = axil_arvalid && axil_arready === 1'b1;
    b_handshake = axil_bready && axil_bvalid === 1'b1;
    r_handshake = axil_rready && axil_rvalid === 1'b1;

    if (ctl_in_reset(edge_number - 2) && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail("response valid while the control domain is in reset");

    // A held write response stays valid up to the edge at which the domain is in reset, where the port is quiet.
    if (b_held && ctl_in_reset(edge_number))
      b_held = 1'b0;
    if (b_held && axil_bvalid !== 1'b1)
      fail("held write response withdrawn before the control domain is in reset");
    if (!b_held && !b_waiting && axil_bvalid === 1'b1)
      fail("write response valid with no write outstanding");

    if (ctl_in_reset(edge_number) && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1))
      fail($sformatf("AXI4-Lite ready high while the control domain is in reset (aw %b w %b ar %b)", axil_awready,
                     axil_wready, axil_arready));
    if (ctl_in_reset(edge_number) && (aw_handshake || w_handshake || ar_handshake || b_handshake || r_handshake))
      fail($sformatf("AXI4-Lite handshake while the control domain is in reset (aw %0d w %0d ar %0d b %0d r %0d)",
                     aw_handshake, w_handshake, ar_handshake, b_handshake, r_handshake));

    // a request presented during the reset is taken at the first edge out of it, edge 3 after the port rose
    if (!ctl_in_reset(edge_number) && ctl_in_reset(edge_number - 2) &&
        ((axil_awvalid && !aw_handshake) || (axil_wvalid && !w_handshake) || (axil_arvalid && !ar_handshake)))
      fail("AXI4-Lite request not taken at the first edge out of the control reset");

    // responses, judged against the requests of earlier edges
    if (b_waiting && operation_code == OP_WRITE_HELD && axil_bvalid === 1'b1) begin
      b_waiting = 1'b0;
      b_held = 1'b1;
      if (axil_bresp != RESP_OKAY)
        fail($sformatf("%s answered %0d, expected OKAY", operation_text(), axil_bresp));
      if (operation_address == ADDRESS_CTRL)
        shadow_ctrl = operation_data;
      if (operation_address == ADDRESS_MU)
        shadow_mu = operation_data;
      if (operation_address == ADDRESS_MODULATION)
        shadow_modulation = operation_data;
      finish_operation(edge_number);
    end

    if (b_handshake) begin
      if (!b_waiting)
        fail("write response with no write outstanding");
      b_waiting = 1'b0;
      // A cut write that the core domain's reset met may be answered SLVERR, carried out or not.
      if (operation_code == OP_WRITE_CUT && axil_bresp == RESP_SLVERR && cut_core_reset) begin
        cut_allowed = CUT_DONE | CUT_DROPPED;
        cuts_core_error++;
      end else if (operation_code == OP_WRITE_CUT) begin
        if (axil_bresp != RESP_OKAY)
          fail($sformatf("%s answered %0d, expected OKAY", operation_text(), axil_bresp));
        cut_allowed = CUT_DONE;
        cuts_answered++;
      end
      if (operation_code == OP_WRITE_MET) begin
        bit refused;
        judge_met(edge_number, axil_bresp, refused);
        cut_allowed = refused ? (CUT_DONE | CUT_DROPPED) : CUT_DONE;
      end
      if (operation_code == OP_WRITE && axil_bresp != RESP_OKAY)
        fail($sformatf("%s answered %0d, expected OKAY", operation_text(), axil_bresp));
      if (operation_code == OP_WRITE_ERR && axil_bresp != RESP_SLVERR)
        fail($sformatf("%s answered %0d, expected SLVERR", operation_text(), axil_bresp));
      if (operation_code == OP_WRITE && operation_address == ADDRESS_CTRL)
        shadow_ctrl = operation_data;
      if (operation_code == OP_WRITE && operation_address == ADDRESS_MU)
        shadow_mu = operation_data;
      if (operation_code == OP_WRITE && operation_address == ADDRESS_MODULATION)
        shadow_modulation = operation_data;
      finish_operation(edge_number);
    end

    if (r_handshake) begin
      if (!r_waiting)
        fail("read response with no read outstanding");
      r_waiting = 1'b0;
      case (operation_code)
        OP_READ, OP_READ_CUT: begin
          if (axil_rresp != RESP_OKAY)
            fail($sformatf("%s answered %0d, expected OKAY", operation_text(), axil_rresp));
          if (axil_rdata != operation_data)
            fail($sformatf("%s read 0x%08x, expected 0x%08x", operation_text(), axil_rdata, operation_data));
          if (operation_code == OP_READ_CUT)
            cuts_answered++;
          finish_operation(edge_number);
        end
        OP_READ_EITHER: begin
          logic [1:0] matching;
          if (axil_rresp != RESP_OKAY)
            fail($sformatf("%s answered %0d, expected OKAY", operation_text(), axil_rresp));
          matching = {axil_rdata == operation_argument, axil_rdata == operation_data};
          if ((matching & cut_allowed) == 2'b00)
            fail($sformatf("%s read 0x%08x, expected %s", operation_text(), axil_rdata, allowed_text()));
          if (cut_allowed == (CUT_DONE | CUT_DROPPED) && (matching & cut_allowed) != cut_allowed)
            $display("bench: %s finds the cut write %0s (taken at cycle %0d, in reset from cycle %0d)",
                     operation_text(), matching[0] ? "carried out" : "dropped", cut_taken_edge, cut_reset_edge);
          cut_allowed &= matching;
          finish_operation(edge_number);
        end
        OP_READ_MET: begin
          bit refused;
          judge_met(edge_number, axil_rresp, refused);
          if (refused && axil_rdata != 0)
            fail($sformatf("%s read 0x%08x with SLVERR, expected zero", operation_text(), axil_rdata));
          if (!refused && axil_rdata != operation_data)
            fail($sformatf("%s read 0x%08x, expected 0x%08x", operation_text(), axil_rdata, operation_data));
          finish_operation(edge_number);
        end
        OP_READ_ERR: begin
          if (axil_rresp != RESP_SLVERR)
            fail($sformatf("%s answered %0d, expected SLVERR", operation_text(), axil_rresp));
          if (axil_rdata != 0)
            fail($sformatf("%s read 0x%08x with SLVERR, expected zero", operation_text(), axil_rdata));
          finish_operation(edge_number);
        end
        OP_READ_MASK: begin
          if (axil_rresp != RESP_OKAY)
            fail($sformatf("%s answered %0d, expected OKAY", operation_text(), axil_rresp));
          if ((axil_rdata & operation_argument) != operation_data)
            fail($sformatf("%s read 0x%08x, expected 0x%08x under mask 0x%08x", operation_text(), axil_rdata,
                           operation_data, operation_argument));
          finish_operation(edge_number);
        end
        default: begin
          if (axil_rresp != RESP_OKAY)
            fail($sformatf("%s answered %0d, expected OKAY", operation_text(), axil_rresp));
          if ((axil_rdata & operation_argument) == operation_data)
            finish_operation(edge_number);
          else
            read_again = 1'b1;
        end
      endcase
    end

    // requests
    if (aw_handshake)
      aw_pending = 1'b0;
    if (w_handshake)
      w_pending = 1'b0;
    if (ar_handshake)
      ar_pending = 1'b0;
    if ((aw_handshake || w_handshake) && !aw_pending && !w_pending) begin
      b_waiting = 1'b1;
      met_taken_edge = edge_number;
      if (operation_code == OP_WRITE_CUT)
        cut_taken_edge = edge_number;
    end
    if (ar_handshake) begin
      r_waiting = 1'b1;
      met_taken_edge = edge_number;
    end
    if (aw_handshake || w_handshake || ar_handshake)
      last_progress_edge = edge_number;

    if (operation_active && (operation_code == OP_WRITE_MET || operation_code == OP_READ_MET) &&
        edge_number - operation_start_edge > MET_LIMIT)
      fail($sformatf("%s not answered within %0d cycles", operation_text(), MET_LIMIT));
    if (operation_active && operation_code != OP_WAIT_DEC && edge_number - operation_start_edge > OPERATION_LIMIT)
      fail($sformatf("%s not finished after %0d cycles", operation_text(), OPERATION_LIMIT));
  endtask

  // one transferred decision word
  task automatic check_word(input logic [15:0] word, input int edge_number);
    int channel;
    int position;
    channel = int'(word[11:8]);

    if (word[15])
      fail($sformatf("decision word 0x%04x has bit 15 set", word));
    if (word[14] && (!word[13] || word[5:0] != 0))
      fail($sformatf("aborted word 0x%04x without last or with symbol bits", word));
    if (!word[14] && word[7:6] == 2'd0 && word[5:2] != 0)
      fail($sformatf("QPSK decision word 0x%04x has unused symbol bits set", word));
    if (!word[14] && word[7:6] == 2'd1 && word[5:4] != 0)
      fail($sformatf("16-QAM decision word 0x%04x has unused symbol bits set", word));

    // framing
    if (word[12] && burst_open[channel])
      fail($sformatf("channel %0d: word 0x%04x opens a burst before the previous one ended with last", channel,
                     word));
    if (!word[12] && !burst_open[channel])
      fail($sformatf("channel %0d: word 0x%04x outside a burst (no first word before it)", channel, word));
    burst_open[channel] = !word[13];

    // expected word
    position = expected_next[channel];
    while (position < expected_count && int'(expected[position][11:8]) != channel)
      position++;
    if (position >= expected_count)
      fail($sformatf("channel %0d word %0d: 0x%04x received, no more words expected", channel,
                     channel_words[channel], word));
    if (word != expected[position])
      fail($sformatf("channel %0d word %0d: received 0x%04x, expected 0x%04x (expected.hex line %0d)", channel,
                     channel_words[channel], word, expected[position], position + 1));
    expected_next[channel] = position + 1;
    channel_words[channel]++;
    received_count++;
    last_progress_edge = edge_number;

    // throughput windows
    for (int i = 0; i < figure_count; i++) begin
      if (figure_channel[i] != channel)
        continue;
      if (figure_state[i] == 0 && word[12] && channel_bursts[channel] == figure_ordinal[i]) begin
        figure_state[i] = 1;
        figure_words[i] = 0;
        figure_first_edge[i] = edge_number;
        figure_last_edge[i] = edge_number;
      end
      if (figure_state[i] == 1) begin
        if (word[14])
          fail($sformatf("channel %0d: the measured burst %0d was aborted", channel, figure_ordinal[i]));
        if (edge_number - figure_last_edge[i] > MAX_WORD_GAP)
          fail($sformatf("channel %0d: stalled slot in the measured burst, %0d cycles between words %0d and %0d",
                         channel, edge_number - figure_last_edge[i], figure_words[i] - 1, figure_words[i]));
        figure_words[i]++;
        figure_last_edge[i] = edge_number;
        if (word[13]) begin
          real msps;
          if (figure_words[i] < 2)
            fail($sformatf("channel %0d: the measured burst has a single word", channel));
          msps = 1000.0 * (figure_words[i] - 1) / (figure_last_edge[i] - figure_first_edge[i]);
          $display("FIGURE payload_msps %0.1f", msps);
          $display("bench: channel %0d burst %0d, %0d words in %0d cycles", channel, figure_ordinal[i],
                   figure_words[i], figure_last_edge[i] - figure_first_edge[i]);
          figure_state[i] = 2;
        end
      end
    end
    if (word[12])
      channel_bursts[channel]++;
  endtask

  // core domain outputs at core_clk edge `edge_number`
  task automatic check_core(input int edge_number);
    bit transfer;

    if (edge_number < JUDGE_EDGE)
      return;

    if (edge_number >= KNOWN_EDGE && $isunknown({dec_valid, dec_data, scan_out}))
      fail($sformatf("unknown value on dec_valid, dec_data or scan_out (%b %b %b)", dec_valid, dec_data, scan_out));

    if (core_in_reset(edge_number - 1) && dec_valid !== 1'b0)
      fail("dec_valid high while the core domain is in reset");

    if (held_valid && !(dec_valid === 1'b1 && dec_data === held_data))
      fail($sformatf("decision word changed before it was taken (held 0x%04x, now valid %b data 0x%04x)", held_data,
                     dec_valid, dec_data));

    if (core_in_reset(edge_number) && operation_active && operation_code == OP_WRITE_CUT && !cut_core_reset) begin
      cut_core_reset = 1'b1;
      cut_reset_edge = edge_number;
    end

    transfer = dec_ready && dec_valid === 1'b1;
    held_valid = dec_valid === 1'b1 && !dec_ready && !core_in_reset(edge_number);
    held_data = dec_data;

    if (transfer)
      check_word(dec_data, edge_number);

    // A reset ends every burst at the decision port without a last word.
    if (core_in_reset(edge_number))
      for (int c = 0; c < 16; c++)
        burst_open[c] = 1'b0;
  endtask

  task automatic check_end();
    if (b_held)
      fail("a held write response was never dropped by a control reset");
    for (int i = 0; i < figure_count; i++)
      if (figure_state[i] != 2)
        fail($sformatf("FIGURE burst %0d of channel %0d was not measured", figure_ordinal[i], figure_channel[i]));
    for (int c = 0; c < 16; c++)
      if (burst_open[c])
        fail($sformatf("channel %0d: the last burst did not end with a last word", c));
  endtask

  function automatic real clock_period();
    real period = 1.0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    return period;
  endfunction

  // clocks, edge k of core_clk at k periods, ctl_clk rising with the even ones
  initial begin
    period_ns = clock_period();
    #(period_ns * 0.5 * 1ns);
    forever begin
      #(period_ns * 0.5 * 1ns);
      edge_count++;
      core_clk = 1'b1;
      ctl_clk = !edge_count[0];
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
    end
  end

  // Inputs change at the falling edge and outputs are judged a quarter period before the rising edge that
  // samples them, so no race with the design's own edges is possible.
  initial begin
    for (int c = 0; c < 16; c++) begin
      expected_next[c] = 0;
      channel_words[c] = 0;
      channel_bursts[c] = 0;
      burst_open[c] = 1'b0;
    end
    load_case();
    scan_events();
    #(clock_period() * 0.5 * 1ns);

    forever begin
      int next_edge;
      next_edge = edge_count + 1;

      drive_core(next_edge);
      if (next_edge[0])
        drive_ctl(next_edge + 1);

      #(period_ns * 0.25 * 1ns);
      check_core(next_edge);
      if (!next_edge[0])
        check_ctl(next_edge);

      // end of run
      if (tail_end_edge == 0 && next_edge > last_timed_edge && !operation_active && axi_pointer >= event_count &&
          readback_index == READBACK_COUNT && received_count == expected_count) begin
        tail_end_edge = next_edge + TAIL_CYCLES;
      end
      if (tail_end_edge != 0 && next_edge >= tail_end_edge) begin
        check_end();
        $display("bench: %0d decisions, %0d AXI operations, %0d cycles", received_count, axi_done_count, next_edge);
        if (cuts_answered + cuts_pending + cuts_refused + cuts_core_error > 0)
          $display("bench: cut operations %0d answered, %0d taken without a response, %0d not taken, %0d %s",
                   cuts_answered, cuts_pending, cuts_refused, cuts_core_error, "SLVERR in reset");
        if (mets_answered + mets_refused > 0)
          $display("bench: window accesses beside a core reset %0d answered OKAY, %0d SLVERR", mets_answered,
                   mets_refused);
        $display("BENCH PASS");
        $finish;
      end

      // watchdog
      if (next_edge - last_progress_edge > QUIET_LIMIT)
        fail($sformatf("no progress for %0d cycles, %0d of %0d decisions received, %0d AXI operations done",
                       QUIET_LIMIT, received_count, expected_count, axi_done_count));

      @(negedge core_clk);
    end
  end

endmodule
