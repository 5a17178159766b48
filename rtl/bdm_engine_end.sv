// End sequence of a record, from the edge E that ends its last slot.
// It saves the noise line and the LFSR of a burst, waits until the last LMS updates have landed,
// and writes the taps and the burst state back in the filter-state cycles that a starting record
// leaves free. An idle record instead adds its lag bank into the lag RAM and its symbol count
// into word 14. It runs alongside the start sequence of the next record.

module bdm_engine_end (
  input  logic         clk,
  input  logic         rst_n,

  // record that ends at this edge
  input  logic         eng_end,
  input  logic [3:0]   channel,
  input  logic         burst,
  input  logic         bank,
  input  logic [1:0]   noise_next,
  input  logic [6:0]   lfsr,
  input  logic [7:0]   symbols,
  output logic         active,
  output logic [3:0]   end_channel,
  output logic         end_burst,
  output logic         end_bank,

  // noise line through R7
  output logic         r7_load,
  output logic [5:0]   r7_addr,
  input  logic [23:0]  r7_data,
  output logic [95:0]  saved_noise,

  // filter-state port, granted when the start sequence leaves it free
  output logic         fs_req,
  output logic         fs_write,
  output logic [3:0]   fs_word,
  output logic [63:0]  fs_data,
  input  logic         fs_grant,
  input  logic [31:0]  fs_rdata,
  output logic [3:0]   store_word,
  input  logic [63:0]  store_data,

  // lag RAM and lag bank
  output logic         lag_ce,
  output logic         lag_we,
  output logic [3:0]   lag_word,
  output logic         lag_sum_en,
  output logic [3:0]   lag_sum_index
);

  // the last LMS write of any slot lands by E+10
  localparam logic [5:0] WRITE_BACK_COUNT = 6'd10;
  localparam logic [5:0] LAG_LAST_COUNT = 6'd36;

  logic        lag_active;
  logic [5:0]  count;
  logic [1:0]  noise_position;
  logic [6:0]  saved_lfsr;
  logic [7:0]  saved_symbols;
  logic [3:0]  operation;
  logic [3:0]  operation_count;
  logic        ready;
  logic [1:0]  count_read;
  logic        count_valid;
  logic [31:0] idle_count;
  logic [32:0] idle_total;
  logic [3:0]  tap_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      lag_active <= 1'b0;
      count <= '0;
      end_channel <= '0;
      end_burst <= 1'b0;
      end_bank <= 1'b0;
      noise_position <= '0;
      saved_lfsr <= '0;
      saved_symbols <= '0;
      operation <= '0;
    end else if (eng_end) begin
      active <= 1'b1;
      lag_active <= !burst && symbols != 8'd0;
      count <= 6'd1;
      end_channel <= channel;
      end_burst <= burst;
      end_bank <= bank;
      noise_position <= noise_next - 2'd1;
      saved_lfsr <= lfsr;
      saved_symbols <= symbols;
      operation <= '0;
    end else if (active) begin
      if (count != 6'h3f) begin
        count <= count + 6'd1;
      end
      if (fs_req && fs_grant) begin
        operation <= operation + 4'd1;
      end
      if (count == LAG_LAST_COUNT) begin
        lag_active <= 1'b0;
      end
      if (operation == operation_count && !lag_active) begin
        active <= 1'b0;
      end
    end
  end

  // noise line v[n-1..n-4], read once v[n-1] is written at E+2
  assign r7_load = active && end_burst && count >= 6'd1 && count <= 6'd4;
  assign r7_addr = 6'd8 + {4'd0, noise_position - 2'(count - 6'd1)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_noise <= '0;
    end else if (active && end_burst) begin
      case (count)
        6'd2: saved_noise[23:0] <= r7_data;
        6'd3: saved_noise[47:24] <= r7_data;
        6'd4: saved_noise[71:48] <= r7_data;
        6'd5: saved_noise[95:72] <= r7_data;
        default: begin
        end
      endcase
    end
  end

  // operations: burst W0..W11 W12 W13 W15, idle R14 W0..W11 W14
  assign operation_count = end_burst ? 4'd15 : 4'd14;
  assign tap_word = end_burst ? operation : operation - 4'd1;
  assign store_word = tap_word;

  always_comb begin
    fs_write = 1'b1;
    fs_word = tap_word;
    fs_data = store_data;
    ready = count >= WRITE_BACK_COUNT;
    if (end_burst) begin
      case (operation)
        4'd12: begin
          fs_word = 4'd12;
          fs_data = {8'd0, saved_noise[47:24], 8'd0, saved_noise[23:0]};
        end
        4'd13: begin
          fs_word = 4'd13;
          fs_data = {8'd0, saved_noise[95:72], 8'd0, saved_noise[71:48]};
        end
        4'd14: begin
          fs_word = 4'd15;
          fs_data = {57'd0, saved_lfsr};
        end
        default: begin
        end
      endcase
    end else begin
      case (operation)
        4'd0: begin
          fs_write = 1'b0;
          fs_word = 4'd14;
          ready = 1'b1;
        end
        4'd13: begin
          fs_word = 4'd14;
          fs_data = {32'd0, idle_total[32] ? 32'hffff_ffff : idle_total[31:0]};
          ready = count_valid;
        end
        default: begin
        end
      endcase
    end
  end

  assign fs_req = active && operation != operation_count && ready;

  // idle count of word 14, returned two edges after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_read <= '0;
      count_valid <= 1'b0;
      idle_count <= '0;
    end else begin
      count_read <= {count_read[0], fs_req && fs_grant && !fs_write};
      if (eng_end) begin
        count_valid <= 1'b0;
      end else if (count_read[1]) begin
        count_valid <= 1'b1;
        idle_count <= fs_rdata;
      end
    end
  end

  assign idle_total = {1'b0, idle_count} + {25'd0, saved_symbols};

  // lag k: read at count 3+2k, sum at 5+2k, write at 6+2k
  always_comb begin
    lag_ce = 1'b0;
    lag_we = 1'b0;
    lag_word = '0;
    lag_sum_en = 1'b0;
    lag_sum_index = '0;
    if (lag_active && count >= 6'd3) begin
      if (count[0] && count <= 6'd33) begin
        lag_ce = 1'b1;
        lag_word = 4'((count - 6'd3) >> 1);
      end
      if (count[0] && count >= 6'd5 && count <= 6'd35) begin
        lag_sum_en = 1'b1;
        lag_sum_index = 4'((count - 6'd5) >> 1);
      end
      if (!count[0] && count >= 6'd6) begin
        lag_ce = 1'b1;
        lag_we = 1'b1;
        lag_word = 4'((count - 6'd6) >> 1);
      end
    end
  end

endmodule
