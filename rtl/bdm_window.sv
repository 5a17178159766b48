// Configuration access to the filter-state and lag RAMs in the core domain.
// Engine requests pass straight to the RAMs, and a window job takes only cycles the engine leaves free.
// Jobs are window writes, then window reads, then LAG_CLEAR of one channel (sixteen lag words and
// filter-state word 14), each started by a request level from the control domain and answered by an
// acknowledge level that falls after the request does.

module bdm_window (
  input  logic        clk,
  input  logic        rst_n,

  // engine requests
  input  logic        eng_fs_ce,
  input  logic        eng_fs_we,
  input  logic [7:0]  eng_fs_addr,
  input  logic [63:0] eng_fs_wdata,
  input  logic        eng_lag_ce,
  input  logic        eng_lag_we,
  input  logic [7:0]  eng_lag_addr,
  input  logic [63:0] eng_lag_wdata,
  input  logic [15:0] lag_hold,

  // filter-state RAM
  output logic        fs_ram_ce,
  output logic        fs_ram_we,
  output logic [7:0]  fs_ram_addr,
  output logic [63:0] fs_ram_wdata,
  input  logic [63:0] fs_ram_rdata,

  // lag RAM
  output logic        lag_ram_ce,
  output logic        lag_ram_we,
  output logic [7:0]  lag_ram_addr,
  output logic [63:0] lag_ram_wdata,
  input  logic [63:0] lag_ram_rdata,

  // control domain
  input  logic        win_wr_req,
  input  logic        win_wr_lag,
  input  logic [7:0]  win_wr_addr,
  input  logic [63:0] win_wr_data,
  output logic        win_wr_ack,
  input  logic        win_rd_req,
  input  logic        win_rd_lag,
  input  logic [7:0]  win_rd_addr,
  output logic        win_rd_ack,
  output logic [63:0] win_rd_data,
  input  logic [15:0] lag_clear_req,
  output logic [15:0] lag_clear_ack,
  output logic        core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    READ_DATA
  } state_t;

  state_t      state;
  logic        job_read;
  logic        job_clear;
  logic [3:0]  clear_channel;
  logic [4:0]  clear_word;
  logic        access_ce;
  logic        access_lag;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [63:0] access_wdata;
  logic        granted;
  logic        start_write;
  logic        start_read;
  logic [15:0] clear_ready;
  logic        start_clear;
  logic [3:0]  clear_pick;

  // RAM sharing, engine first
  assign fs_ram_ce = eng_fs_ce || (access_ce && !access_lag);
  assign fs_ram_we = eng_fs_ce ? eng_fs_we : access_we;
  assign fs_ram_addr = eng_fs_ce ? eng_fs_addr : access_addr;
  assign fs_ram_wdata = eng_fs_ce ? eng_fs_wdata : access_wdata;

  assign lag_ram_ce = eng_lag_ce || (access_ce && access_lag);
  assign lag_ram_we = eng_lag_ce ? eng_lag_we : access_we;
  assign lag_ram_addr = eng_lag_ce ? eng_lag_addr : access_addr;
  assign lag_ram_wdata = eng_lag_ce ? eng_lag_wdata : access_wdata;

  assign granted = access_ce && (access_lag ? !eng_lag_ce : !eng_fs_ce);

  // job selection
  assign start_write = win_wr_req && !win_wr_ack;
  assign start_read = win_rd_req && !win_rd_ack;

  always_comb begin
    for (int c = 0; c < 16; c++)
      clear_ready[c] = lag_clear_req[c] && !lag_clear_ack[c] && !lag_hold[c];
  end

  always_comb begin
    clear_pick = '0;
    for (int c = 15; c >= 0; c--)
      if (clear_ready[c])
        clear_pick = 4'(c);
  end

  assign start_clear = clear_ready != 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      job_read <= 1'b0;
      job_clear <= 1'b0;
      clear_channel <= '0;
      clear_word <= '0;
      access_ce <= 1'b0;
      access_lag <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write) begin
            state <= ACCESS;
            job_read <= 1'b0;
            job_clear <= 1'b0;
            access_ce <= 1'b1;
            access_lag <= win_wr_lag;
            access_we <= 1'b1;
            access_addr <= win_wr_addr;
            access_wdata <= win_wr_data;
          end else if (start_read) begin
            state <= ACCESS;
            job_read <= 1'b1;
            job_clear <= 1'b0;
            access_ce <= 1'b1;
            access_lag <= win_rd_lag;
            access_we <= 1'b0;
            access_addr <= win_rd_addr;
          end else if (start_clear) begin
            state <= ACCESS;
            job_read <= 1'b0;
            job_clear <= 1'b1;
            clear_channel <= clear_pick;
            clear_word <= '0;
            access_ce <= 1'b1;
            access_lag <= 1'b1;
            access_we <= 1'b1;
            access_addr <= {clear_pick, 4'd0};
            access_wdata <= '0;
          end
        end

        ACCESS: begin
          if (granted) begin
            if (job_clear && clear_word != 5'd16) begin
              clear_word <= clear_word + 5'd1;
              // after the sixteen lag words comes the idle count, filter-state word 14
              if (clear_word == 5'd15) begin
                access_lag <= 1'b0;
                access_addr <= {clear_channel, 4'd14};
              end else begin
                access_addr <= {clear_channel, clear_word[3:0] + 4'd1};
              end
            end else begin
              access_ce <= 1'b0;
              state <= job_read ? READ_DATA : IDLE;
            end
          end
        end

        // READ_DATA
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (!rst_n)
      win_rd_data <= '0;
    else if (state == READ_DATA)
      win_rd_data <= access_lag ? lag_ram_rdata : fs_ram_rdata;
  end

  // Both acknowledges leave reset high, so that a request still raised from before a core reset
  // is never taken for a new one. It must fall first, and the control side answers it with SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_wr_ack <= 1'b1;
      win_rd_ack <= 1'b1;
    end else begin
      if (state == ACCESS && granted && !job_read && !job_clear)
        win_wr_ack <= 1'b1;
      else if (!win_wr_req)
        win_wr_ack <= 1'b0;

      if (state == READ_DATA)
        win_rd_ack <= 1'b1;
      else if (!win_rd_req)
        win_rd_ack <= 1'b0;
    end
  end

  // clear acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_clear_ack <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (state == ACCESS && granted && job_clear && clear_word == 5'd16 && clear_channel == 4'(c))
          lag_clear_ack[c] <= 1'b1;
        else if (!lag_clear_req[c])
          lag_clear_ack[c] <= 1'b0;
      end
    end
  end

  // Hold the indication for three edges after the reset ends, so that ctl_clk samples even a
  // one-edge reset at two of its edges. The control side answers with SLVERR from either sighting.
  logic [1:0] reset_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      reset_tail <= 2'd3;
    end else begin
      core_in_reset <= reset_tail != 2'd0;
      if (reset_tail != 2'd0)
        reset_tail <= reset_tail - 2'd1;
    end
  end

endmodule
