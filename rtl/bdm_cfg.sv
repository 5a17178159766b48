// AXI4-Lite slave on ctl_clk with the control and status registers and the two RAM windows.
// Each address and data channel is registered at the port and accepted into a holding register,
// and a write is answered once both halves have arrived; reads run on their own meanwhile.
// Window accesses go to the core domain as request and acknowledge levels, with the 64-bit RAM
// word assembled from or split into two 32-bit halves through the holding registers here.

module bdm_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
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

  // control registers
  output logic        cfg_enable,
  output logic        cfg_adapt_ingress,
  output logic        cfg_adapt_eq,
  output logic        cfg_adapt_pred,
  output logic [3:0]  cfg_mu_a,
  output logic [3:0]  cfg_mu_w,
  output logic [3:0]  cfg_mu_b,
  output logic [31:0] cfg_mod,

  // core-domain status
  input  logic        core_in_reset,
  input  logic        stat_busy,
  input  logic        stat_waiting,
  input  logic [15:0] cnt_discarded,
  input  logic [15:0] cnt_dropped,
  input  logic [15:0] cnt_aborted,
  input  logic [15:0] cnt_skipped,

  // window requests
  output logic        win_wr_req,
  output logic        win_wr_lag,
  output logic [7:0]  win_wr_addr,
  output logic [63:0] win_wr_data,
  input  logic        win_wr_ack,
  output logic        win_rd_req,
  output logic        win_rd_lag,
  output logic [7:0]  win_rd_addr,
  input  logic        win_rd_ack,
  input  logic [63:0] win_rd_data,
  output logic [15:0] lag_clear_req,
  input  logic [15:0] lag_clear_ack
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h4244_4D31;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_ISSUE,
    WINDOW_WAIT
  } window_state_t;

  // port registers
  logic        aw_valid_in;
  logic [12:0] aw_addr_in;
  logic        aw_ready_seen;
  logic        w_valid_in;
  logic [31:0] w_data_in;
  logic [3:0]  w_strb_in;
  logic        w_ready_seen;
  logic        ar_valid_in;
  logic [12:0] ar_addr_in;
  logic        ar_ready_seen;

  // accepted requests
  logic        aw_ready_reg;
  logic        b_valid_reg;
  logic        r_valid_reg;
  logic        w_ready_reg;
  logic        ar_ready_reg;
  logic        aw_full;
  logic [12:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [12:0] ar_addr;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;

  // holding registers of the windows
  logic [31:0] write_high;
  logic [31:0] read_high;
  logic [15:0] lag_clear_queued;

  window_state_t write_state;
  window_state_t read_state;

  // The synchronized reset changes at a ctl_clk edge, one edge before the registers here take it.
  // Gating with it stops every handshake from the cycle it is asserted, and the readies, which reset
  // high, can take a transfer at the first edge out of it.
  assign axil_awready = aw_ready_reg && rst_n;
  assign axil_wready = w_ready_reg && rst_n;
  assign axil_arready = ar_ready_reg && rst_n;
  assign axil_bvalid = b_valid_reg && rst_n;
  assign axil_rvalid = r_valid_reg && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_in <= 1'b0;
      aw_addr_in <= '0;
      aw_ready_seen <= 1'b0;
      w_valid_in <= 1'b0;
      w_data_in <= '0;
      w_strb_in <= '0;
      w_ready_seen <= 1'b0;
      ar_valid_in <= 1'b0;
      ar_addr_in <= '0;
      ar_ready_seen <= 1'b0;
    end else begin
      aw_valid_in <= axil_awvalid;
      aw_addr_in <= axil_awaddr;
      aw_ready_seen <= axil_awready;
      w_valid_in <= axil_wvalid;
      w_data_in <= axil_wdata;
      w_strb_in <= axil_wstrb;
      w_ready_seen <= axil_wready;
      ar_valid_in <= axil_arvalid;
      ar_addr_in <= axil_araddr;
      ar_ready_seen <= axil_arready;
    end
  end

  assign aw_taken = aw_valid_in && aw_ready_seen;
  assign w_taken = w_valid_in && w_ready_seen;
  assign ar_taken = ar_valid_in && ar_ready_seen;

  // Each ready is high for one cycle at a time. The port registers show a transfer one edge late,
  // so a ready held longer could take a second transfer before the holding register is seen full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_reg <= 1'b1;
      w_ready_reg <= 1'b1;
      ar_ready_reg <= 1'b1;
    end else begin
      aw_ready_reg <= !aw_ready_reg && !aw_full && !aw_taken;
      w_ready_reg <= !w_ready_reg && !w_full && !w_taken;
      ar_ready_reg <= !ar_ready_reg && !ar_full && !ar_taken;
    end
  end

  // A window access is refused when any edge from its handshake on sees the core reset, also if
  // the indication has fallen before the access leaves the holding registers. The port registers
  // show a handshake one edge late, so the indication at that edge is kept in reset_last.
  logic reset_last;
  logic write_reset_met;
  logic read_reset_met;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_last <= 1'b0;
    else
      reset_last <= core_in_reset;
  end

  // ---------------------------------------------------------------- write path

  logic        write_go;
  logic        write_done;
  logic        write_strobe_ok;
  logic        write_window;
  logic        write_low;
  logic        write_csr;
  logic        write_both;
  logic        write_reset;
  logic [1:0]  write_result;

  assign write_go = aw_full && w_full && !b_valid_reg && write_state == WINDOW_IDLE;
  assign write_strobe_ok = w_strb == 4'hF;
  assign write_window = aw_addr[12] && aw_addr[1:0] == 2'b00;
  assign write_low = !aw_addr[2];
  assign write_csr = aw_addr[12:6] == 7'd0 && aw_addr[1:0] == 2'b00 && (aw_addr[5:2] <= 4'h5 || aw_addr[5:4] == 2'b10);
  assign write_both = (aw_taken || aw_full) && (w_taken || w_full);
  assign write_reset = core_in_reset || (write_low && write_reset_met);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      aw_addr <= '0;
      w_full <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
    end else begin
      if (aw_taken) begin
        aw_full <= 1'b1;
        aw_addr <= aw_addr_in;
      end else if (write_done) begin
        aw_full <= 1'b0;
      end

      if (w_taken) begin
        w_full <= 1'b1;
        w_data <= w_data_in;
        w_strb <= w_strb_in;
      end else if (write_done) begin
        w_full <= 1'b0;
      end
    end
  end

  // outcome of a write
  always_comb begin
    write_done = 1'b0;
    write_result = RESP_OKAY;
    if (write_go) begin
      if (!write_strobe_ok || !(write_csr || write_window)) begin
        write_done = 1'b1;
        write_result = RESP_SLVERR;
      end else if (write_window && write_reset) begin
        write_done = 1'b1;
        write_result = RESP_SLVERR;
      end else if (!(write_window && write_low)) begin
        write_done = 1'b1;
      end
    end else if (write_state != WINDOW_IDLE) begin
      if (core_in_reset) begin
        write_done = 1'b1;
        write_result = RESP_SLVERR;
      end else if (write_state == WINDOW_WAIT && win_wr_ack) begin
        write_done = 1'b1;
      end
    end
  end

  // core reset met by a write, which is taken with the later of its AW and W
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_reset_met <= 1'b0;
    else if (write_done)
      write_reset_met <= 1'b0;
    else if (write_both && (core_in_reset || (reset_last && (aw_taken || w_taken))))
      write_reset_met <= 1'b1;
  end

  // window write of a low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WINDOW_IDLE;
      win_wr_req <= 1'b0;
      win_wr_lag <= 1'b0;
      win_wr_addr <= '0;
      win_wr_data <= '0;
    end else begin
      case (write_state)
        WINDOW_IDLE: begin
          if (write_go && write_strobe_ok && write_window && write_low && !write_reset) begin
            write_state <= WINDOW_ISSUE;
            win_wr_lag <= aw_addr[11];
            win_wr_addr <= aw_addr[10:3];
            win_wr_data <= {write_high, w_data};
          end
        end

        // the acknowledge of the previous access must have fallen
        WINDOW_ISSUE: begin
          if (write_done) begin
            write_state <= WINDOW_IDLE;
          end else if (!win_wr_ack) begin
            write_state <= WINDOW_WAIT;
            win_wr_req <= 1'b1;
          end
        end

        // WINDOW_WAIT
        default: begin
          if (write_done) begin
            write_state <= WINDOW_IDLE;
            win_wr_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // control registers and the kept high half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_adapt_ingress <= 1'b0;
      cfg_adapt_eq <= 1'b0;
      cfg_adapt_pred <= 1'b0;
      cfg_mu_a <= '0;
      cfg_mu_w <= '0;
      cfg_mu_b <= '0;
      cfg_mod <= '0;
      write_high <= '0;
    end else if (write_go && write_strobe_ok) begin
      if (write_window && !write_low && !core_in_reset)
        write_high <= w_data;

      if (write_csr) begin
        case (aw_addr[5:2])
          4'h1: begin
            cfg_enable <= w_data[0];
            cfg_adapt_ingress <= w_data[1];
            cfg_adapt_eq <= w_data[2];
            cfg_adapt_pred <= w_data[3];
          end
          4'h2: begin
            cfg_mu_a <= w_data[3:0];
            cfg_mu_w <= w_data[11:8];
            cfg_mu_b <= w_data[19:16];
          end
          4'h3: begin
            cfg_mod <= w_data;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // LAG_CLEAR: a bit written while the previous clear of that channel still hands back is queued
  logic lag_clear_write;

  assign lag_clear_write = write_go && write_strobe_ok && write_csr && aw_addr[5:2] == 4'h4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_clear_req <= '0;
      lag_clear_queued <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (lag_clear_req[c] && lag_clear_ack[c]) begin
          lag_clear_req[c] <= 1'b0;
        end else if (!lag_clear_req[c] && !lag_clear_ack[c] && lag_clear_queued[c]) begin
          lag_clear_req[c] <= 1'b1;
        end

        if (lag_clear_write && w_data[c] && !(lag_clear_req[c] && !lag_clear_ack[c]))
          lag_clear_queued[c] <= 1'b1;
        else if (!lag_clear_req[c] && !lag_clear_ack[c])
          lag_clear_queued[c] <= 1'b0;
      end
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_reg <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (b_valid_reg) begin
      b_valid_reg <= !axil_bready;
    end else if (write_done) begin
      b_valid_reg <= 1'b1;
      axil_bresp <= write_result;
    end
  end

  // ---------------------------------------------------------------- read path

  logic        read_go;
  logic        read_window;
  logic        read_low;
  logic        read_reset;
  logic        read_done;
  logic [31:0] read_value;
  logic [1:0]  read_result;
  logic [15:0] lag_clear_busy;

  assign read_go = ar_full && !r_valid_reg && read_state == WINDOW_IDLE;
  assign read_window = ar_addr[12] && ar_addr[1:0] == 2'b00;
  assign read_low = !ar_addr[2];
  assign read_reset = core_in_reset || (read_low && read_reset_met);
  assign lag_clear_busy = lag_clear_req | lag_clear_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      ar_addr <= '0;
    end else if (ar_taken) begin
      ar_full <= 1'b1;
      ar_addr <= ar_addr_in;
    end else if (read_done) begin
      ar_full <= 1'b0;
    end
  end

  // Counters and STATUS bits 1 and 2 come straight from core-domain registers. The clocks are
  // edge-aligned, so this is a timed one-cycle path of core_clk.
  always_comb begin
    read_done = 1'b0;
    read_value = '0;
    read_result = RESP_OKAY;
    if (read_go) begin
      if (read_window) begin
        if (read_reset) begin
          read_done = 1'b1;
          read_result = RESP_SLVERR;
        end else if (!read_low) begin
          read_done = 1'b1;
          read_value = read_high;
        end
      end else begin
        read_done = 1'b1;
        if (ar_addr[12:6] != 7'd0 || ar_addr[1:0] != 2'b00) begin
          read_result = RESP_SLVERR;
        end else begin
          case (ar_addr[5:2])
            4'h0: read_value = BLOCK_ID;
            4'h1: read_value = {28'd0, cfg_adapt_pred, cfg_adapt_eq, cfg_adapt_ingress, cfg_enable};
            4'h2: read_value = {12'd0, cfg_mu_b, 4'd0, cfg_mu_w, 4'd0, cfg_mu_a};
            4'h3: read_value = cfg_mod;
            4'h4: read_value = {16'd0, lag_clear_busy};
            4'h5: read_value = {29'd0, stat_waiting && !core_in_reset, stat_busy && !core_in_reset, core_in_reset};
            4'h8: read_value = core_in_reset ? 32'd0 : {16'd0, cnt_discarded};
            4'h9: read_value = core_in_reset ? 32'd0 : {16'd0, cnt_dropped};
            4'hA: read_value = core_in_reset ? 32'd0 : {16'd0, cnt_aborted};
            4'hB: read_value = core_in_reset ? 32'd0 : {16'd0, cnt_skipped};
            default: read_result = RESP_SLVERR;
          endcase
        end
      end
    end else if (read_state != WINDOW_IDLE) begin
      if (core_in_reset) begin
        read_done = 1'b1;
        read_result = RESP_SLVERR;
      end else if (read_state == WINDOW_WAIT && win_rd_ack) begin
        read_done = 1'b1;
        read_value = win_rd_data[31:0];
      end
    end
  end

  // core reset met by a read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_reset_met <= 1'b0;
    else if (read_done)
      read_reset_met <= 1'b0;
    else if (((ar_taken || ar_full) && core_in_reset) || (ar_taken && reset_last))
      read_reset_met <= 1'b1;
  end

  // window read of a low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= WINDOW_IDLE;
      win_rd_req <= 1'b0;
      win_rd_lag <= 1'b0;
      win_rd_addr <= '0;
      read_high <= '0;
    end else begin
      case (read_state)
        WINDOW_IDLE: begin
          if (read_go && read_window && read_low && !read_reset) begin
            read_state <= WINDOW_ISSUE;
            win_rd_lag <= ar_addr[11];
            win_rd_addr <= ar_addr[10:3];
          end
        end

        WINDOW_ISSUE: begin
          if (read_done) begin
            read_state <= WINDOW_IDLE;
          end else if (!win_rd_ack) begin
            read_state <= WINDOW_WAIT;
            win_rd_req <= 1'b1;
          end
        end

        // WINDOW_WAIT
        default: begin
          if (read_done) begin
            read_state <= WINDOW_IDLE;
            win_rd_req <= 1'b0;
            if (!core_in_reset)
              read_high <= win_rd_data[63:32];
          end
        end
      endcase
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_reg <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
    end else if (r_valid_reg) begin
      r_valid_reg <= !axil_rready;
    end else if (read_done) begin
      r_valid_reg <= 1'b1;
      axil_rdata <= read_value;
      axil_rresp <= read_result;
    end
  end

  // Checks wait for a reset to have acted, because the synchronized reset itself can start high in
  // simulation. A window access that waits with its request low is never answered.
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
      assert (win_wr_req == (write_state == WINDOW_WAIT))
        else $error("window write waits for an acknowledge without its request");
      assert (win_rd_req == (read_state == WINDOW_WAIT))
        else $error("window read waits for an acknowledge without its request");
      assert (!(write_done && b_valid_reg))
        else $error("write answered while its response is pending");
      assert (!(read_done && r_valid_reg))
        else $error("read answered while its response is pending");
    end
  end

endmodule
