// Start sequence of a record, from the pick at edge t to its first slot at t+48.
// It loads the taps and the saved burst state from the filter-state RAM, writes the 20 history
// symbols into the register file as the reader delivers them, and for a burst rebuilds the
// whitened history in place and prepares the first symbol's ingress sum, predictor partial and
// equalizer sum, exactly as a slot program does for the symbol after its own.

module bdm_engine_start #(
  parameter int RF_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  // record picked at this edge
  input  logic         eng_start,
  input  logic         burst,
  input  logic         first_piece,
  input  logic         forward_taps,
  input  logic         forward_state,

  // history from the reader
  input  logic         hist_valid,
  input  logic [4:0]   hist_index,

  // filter-state reads, data two edges after the request; bits 55:32 and 23:0 of the word
  output logic         fs_req,
  output logic [3:0]   fs_word,
  input  logic [47:0]  state_rdata,
  output logic         bank_load,
  output logic [3:0]   bank_word,

  // saved noise line for a forwarded burst, v[n-1] in 23:0
  input  logic [95:0]  saved_noise,
  output logic         lfsr_load,
  output logic [6:0]   lfsr_value,

  // lanes
  output logic [3:0]   lane_valid,
  output logic [2:0]   lane_group,
  output logic         lane_clear,
  output logic [1:0]   lane_init,

  // register file: R0..R3, R5; W0..W3
  output logic [3:0]   read_load,
  output logic [23:0]  read_addr,
  output logic         r5_load,
  output logic [5:0]   r5_addr,
  output logic [3:0]   write_en,
  output logic [23:0]  write_addr,
  output logic [23:0]  noise_data,

  // lane sum and tap copies
  output logic [3:0]   sum_mask,
  output logic         load_ingress,
  output logic         load_equalizer,
  output logic         load_partial,
  output logic         load_sample,
  output logic         load_whitened,
  output logic         capture_w0,
  output logic         capture_b1
);

  localparam int unsigned SPARE = RF_ENTRIES - 24;
  localparam int unsigned LAST_COUNT = 47;

  logic        active;
  logic [5:0]  count;
  logic        record_burst;
  logic        record_first;
  logic        record_forward_taps;
  logic        record_forward_state;
  logic        read_state;
  logic [23:0] noise_hold;
  logic [4:0]  step;
  logic [3:0]  whiten;
  logic [1:0]  line_index;

  // history entry of x[s-20+j] for a burst
  function automatic logic [5:0] history_entry(input logic [4:0] index);
    if (32'(index) + 32'd1 <= SPARE && index < 5'd12) begin
      return 6'd24 + {1'b0, index};
    end else if (index < 5'd8) begin
      return 6'd16 + {1'b0, index};
    end else if (index < 5'd12) begin
      return 6'd4 + {1'b0, index};
    end else begin
      return {1'b0, index} - 6'd12;
    end
  endfunction

  function automatic logic [5:0] whitened_entry(input logic [3:0] position);
    return (position < 4'd8) ? 6'd16 + {2'b00, position} : 6'd4 + {2'b00, position};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      record_burst <= 1'b0;
      record_first <= 1'b0;
      record_forward_taps <= 1'b0;
      record_forward_state <= 1'b0;
    end else if (eng_start) begin
      active <= 1'b1;
      count <= 6'd1;
      record_burst <= burst;
      record_first <= first_piece;
      record_forward_taps <= forward_taps;
      record_forward_state <= forward_state;
    end else if (active) begin
      count <= count + 6'd1;
      active <= count != 6'(LAST_COUNT);
    end
  end

  assign read_state = record_burst && !record_first && !record_forward_state;

  // whitening step i runs from count 10+2i, i = 0..11
  assign step = 5'(count - 6'd10);
  assign whiten = step[4:1];
  assign line_index = 2'(count - 6'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_hold <= '0;
    end else if (active && (count == 6'd15 || count == 6'd17)) begin
      noise_hold <= state_rdata[47:24];
    end
  end

  always_comb begin
    fs_req = 1'b0;
    fs_word = '0;
    bank_load = 1'b0;
    bank_word = '0;
    lfsr_load = 1'b0;
    lfsr_value = 7'h7f;
    lane_valid = '0;
    lane_group = '0;
    lane_clear = 1'b0;
    lane_init = '0;
    read_load = '0;
    read_addr = '0;
    r5_load = 1'b0;
    r5_addr = '0;
    write_en = '0;
    write_addr = '0;
    noise_data = '0;
    sum_mask = '0;
    load_ingress = 1'b0;
    load_equalizer = 1'b0;
    load_partial = 1'b0;
    load_sample = 1'b0;
    load_whitened = 1'b0;
    capture_w0 = 1'b0;
    capture_b1 = 1'b0;

    // history writes, spare entries through W3
    if (active && hist_valid) begin
      if (record_burst) begin
        if (32'(hist_index) + 32'd1 <= SPARE && hist_index < 5'd12) begin
          write_en[3] = 1'b1;
          write_addr[18 +: 6] = history_entry(hist_index);
        end else begin
          write_en[0] = 1'b1;
          write_addr[0 +: 6] = history_entry(hist_index);
        end
      end else if (hist_index >= 5'd4) begin
        write_en[0] = 1'b1;
        write_addr[0 +: 6] = {1'b0, hist_index} - 6'd4;
      end
    end

    if (active) begin
      // taps, then words 12, 15 and 13 of a later burst piece
      if (!record_forward_taps && count >= 6'd1 && count <= 6'd12) begin
        fs_req = 1'b1;
        fs_word = 4'(count - 6'd1);
      end
      if (!record_forward_taps && count >= 6'd3 && count <= 6'd14) begin
        bank_load = 1'b1;
        bank_word = 4'(count - 6'd3);
      end
      if (read_state && count >= 6'd13 && count <= 6'd15) begin
        fs_req = 1'b1;
        case (count)
          6'd13: fs_word = 4'd12;
          6'd14: fs_word = 4'd15;
          default: fs_word = 4'd13;
        endcase
      end

      // noise line v[s-1..s-4] into positions 3..0, and the LFSR
      if (record_burst && count >= 6'd15 && count <= 6'd18) begin
        write_en[2] = 1'b1;
        write_addr[12 +: 6] = 6'd8 + 6'(6'd18 - count);
        if (record_first) begin
          noise_data = '0;
        end else if (record_forward_state) begin
          noise_data = saved_noise[24 * line_index +: 24];
        end else if (count == 6'd15 || count == 6'd17) begin
          noise_data = state_rdata[23:0];
        end else begin
          noise_data = noise_hold;
        end
      end
      if (record_burst && count == 6'd16) begin
        lfsr_load = record_first || !record_forward_state;
        lfsr_value = record_first ? 7'h7f : state_rdata[6:0];
      end

      if (record_burst) begin
        // whitening of u[s-12+i]: a5..a8 first, then a1..a4
        if (count >= 6'd10 && count <= 6'd33) begin
          read_load = 4'hf;
          for (int lane = 0; lane < 4; lane++) begin
            if (step[0]) begin
              read_addr[6 * lane +: 6] = history_entry(5'(whiten) + 5'd7 - 5'(lane));
            end else begin
              read_addr[6 * lane +: 6] = history_entry(5'(whiten) + 5'd3 - 5'(lane));
            end
          end
        end
        if (count >= 6'd11 && count <= 6'd34) begin
          lane_valid = 4'hf;
          lane_group = step[0] ? 3'd1 : 3'd0;
          lane_clear = step[0];
          lane_init = step[0] ? 2'd1 : 2'd0;
        end
        if (count >= 6'd15 && count <= 6'd37 && count[0]) begin
          r5_load = 1'b1;
          r5_addr = history_entry(5'(count - 6'd15) / 5'd2 + 5'd8);
        end
        if (count >= 6'd16 && count <= 6'd38 && !count[0]) begin
          sum_mask = 4'hf;
          load_ingress = 1'b1;
          load_sample = 1'b1;
        end
        if (count >= 6'd17 && count <= 6'd39 && count[0]) begin
          load_whitened = 1'b1;
        end
        if (count >= 6'd18 && count <= 6'd40 && !count[0]) begin
          write_en[1] = 1'b1;
          write_addr[6 +: 6] = whitened_entry(4'((count - 6'd18) / 6'd2));
        end

        // ingress sum of the first symbol
        if (count == 6'd34 || count == 6'd35) begin
          read_load = 4'hf;
          for (int lane = 0; lane < 4; lane++) begin
            read_addr[6 * lane +: 6] = (count == 6'd34) ? 6'(7 - lane) : 6'(3 - lane);
          end
        end
        if (count == 6'd35 || count == 6'd36) begin
          lane_valid = 4'hf;
          lane_group = (count == 6'd35) ? 3'd0 : 3'd1;
          lane_clear = count == 6'd35;
          lane_init = (count == 6'd35) ? 2'd1 : 2'd0;
        end
        if (count == 6'd40) begin
          sum_mask = 4'hf;
          load_ingress = 1'b1;
        end

        // predictor partial of the first symbol
        if (count == 6'd36) begin
          read_load[3:1] = 3'h7;
          for (int lane = 1; lane < 4; lane++) begin
            read_addr[6 * lane +: 6] = 6'(11 - lane);
          end
        end
        if (count == 6'd37) begin
          lane_valid = 4'he;
          lane_group = 3'd5;
          lane_clear = 1'b1;
          capture_b1 = 1'b1;
        end
        if (count == 6'd41) begin
          sum_mask = 4'he;
          load_partial = 1'b1;
        end

        // equalizer sum of the first symbol, u[s-1..s-11]
        if (count >= 6'd40 && count <= 6'd42) begin
          read_load = (count == 6'd42) ? 4'h7 : 4'hf;
          for (int lane = 0; lane < 4; lane++) begin
            case (count)
              6'd40: read_addr[6 * lane +: 6] = 6'(15 - lane);
              6'd41: read_addr[6 * lane +: 6] = 6'(23 - lane);
              default: read_addr[6 * lane +: 6] = 6'(19 - lane);
            endcase
          end
        end
        if (count >= 6'd41 && count <= 6'd43) begin
          lane_valid = (count == 6'd43) ? 4'h7 : 4'hf;
          lane_group = 3'(count - 6'd39);
          lane_clear = count == 6'd41;
          lane_init = (count == 6'd41) ? 2'd2 : 2'd0;
        end
        if (count == 6'd41) begin
          capture_w0 = 1'b1;
        end
        if (count == 6'd47) begin
          sum_mask = 4'hf;
          load_equalizer = 1'b1;
        end
      end
    end
  end

endmodule
