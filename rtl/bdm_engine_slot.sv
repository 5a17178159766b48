// Slot programs of the engine: the per-symbol sequence of lane, register-file, loop and LMS steps.
// A program starts when the engine samples eng_slot and runs from fixed offsets after that edge,
// so programs of consecutive slots overlap and a late slot only shifts its own program. Each
// program keeps its ring positions in one of two context registers, picked by a parity bit that
// travels down the stage pipe with it. LMS sequences are handed to a small sequencer of their own.

module bdm_engine_slot (
  input  logic         clk,
  input  logic         rst_n,

  // slots and record state
  input  logic         eng_slot,
  input  logic [1:0]   eng_slot_kind,
  input  logic         eng_slot_last,
  input  logic         record_last,
  input  logic         cut_tail,
  input  logic         bank,
  input  logic         pointer_reset,
  output logic [1:0]   noise_position,
  input  logic [3:0]   mu_a,
  input  logic [3:0]   mu_w,
  input  logic [3:0]   mu_b,
  input  logic         adapt_ingress,
  input  logic         adapt_eq,
  input  logic         adapt_pred,

  // lanes
  output logic [3:0]   lane_valid,
  output logic [2:0]   lane_group,
  output logic         lane_bank,
  output logic         lane_tap_r5,
  output logic         lane_tap_w0,
  output logic         lane_sample_whitened,
  output logic         lane_conj,
  output logic         lane_clear,
  output logic [1:0]   lane_init,

  // register file, R0..R6 and W0..W2
  output logic [6:0]   read_load,
  output logic [41:0]  read_addr,
  output logic [2:0]   write_en,
  output logic [17:0]  write_addr,

  // lane sum
  output logic [3:0]   sum_mask,
  output logic         load_ingress,
  output logic         load_equalizer,
  output logic         load_partial,
  output logic         load_output,
  output logic         load_whitened,

  // loop and tap copies
  output logic         load_operand,
  output logic         load_predictor,
  output logic         load_difference,
  output logic         train,
  output logic         slice,
  output logic         capture_w0,
  output logic         capture_b1,
  output logic         capture_bank,

  // LMS operation for the next edge, with the kind of its error
  output logic         lms_valid,
  output logic [4:0]   lms_index,
  output logic         lms_bank,
  output logic [3:0]   lms_mu,
  output logic [1:0]   lms_kind,

  // lag bank
  output logic         lag_add,
  output logic [1:0]   lag_group,
  output logic         lag_first,

  // decisions
  output logic         dec_push,
  output logic         dec_last,
  output logic         idle_slot
);

  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] PREAMBLE = 2'd2;
  localparam logic [1:0] PAYLOAD = 2'd3;
  localparam int unsigned STAGES = 13;

  // ring positions of the next symbol
  logic [3:0]  raw_next;
  logic [3:0]  whitened_next;
  logic [1:0]  noise_next;
  logic        first_next;

  // program contexts, two in flight at most
  logic        parity;
  logic [1:0]  context_kind [2];
  logic [3:0]  context_raw [2];
  logic [3:0]  context_whitened [2];
  logic [1:0]  context_noise [2];
  logic        context_bank [2];
  logic        context_first [2];
  logic        context_last [2];
  logic        context_cut_tail [2];

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_parity;

  // LMS sequencer and the operation waiting for its regressor
  logic        sequence_active;
  logic [3:0]  sequence_step;
  logic [1:0]  sequence_kind;
  logic [3:0]  sequence_base;
  logic        sequence_bank;
  logic [3:0]  sequence_mu;
  logic        sequence_adapt;
  logic        start_sequence;
  logic [1:0]  start_kind;
  logic [3:0]  start_base;
  logic        start_bank;
  logic        start_cut_tail;
  logic        pending_valid;
  logic [4:0]  pending_index;
  logic        pending_bank;
  logic [3:0]  pending_mu;
  logic [1:0]  pending_kind;
  logic [3:0]  sequence_length;
  logic        regressor_load;
  logic [5:0]  regressor_addr;
  logic [4:0]  regressor_index;

  // entries of the rings
  function automatic logic [5:0] raw_entry(input logic [3:0] position, input logic [3:0] back,
                                           input logic idle);
    logic [3:0] index;
    index = position - back;
    return idle ? {2'b00, index} : {3'b000, index[2:0]};
  endfunction

  function automatic logic [5:0] whitened_entry(input logic [3:0] position, input logic [3:0] back);
    logic [4:0] index;
    index = {1'b0, position} - {1'b0, back};
    if (index[4]) begin
      index = index + 5'd12;
    end
    return 6'd12 + {1'b0, index};
  endfunction

  function automatic logic [5:0] noise_entry(input logic [1:0] position, input logic [1:0] back);
    return 6'd8 + {4'd0, position - back};
  endfunction

  // program start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_next <= '0;
      whitened_next <= '0;
      noise_next <= '0;
      first_next <= 1'b0;
      parity <= 1'b0;
      stage_valid <= '0;
      stage_parity <= '0;
      for (int p = 0; p < 2; p++) begin
        context_kind[p] <= '0;
        context_raw[p] <= '0;
        context_whitened[p] <= '0;
        context_noise[p] <= '0;
        context_bank[p] <= 1'b0;
        context_first[p] <= 1'b0;
        context_last[p] <= 1'b0;
        context_cut_tail[p] <= 1'b0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], eng_slot};
      stage_parity <= {stage_parity[STAGES-1:1], parity};
      if (pointer_reset) begin
        raw_next <= '0;
        whitened_next <= 4'd4;
        noise_next <= '0;
        first_next <= 1'b1;
      end else if (eng_slot) begin
        raw_next <= raw_next + 4'd1;
        whitened_next <= (whitened_next == 4'd11) ? 4'd0 : whitened_next + 4'd1;
        noise_next <= noise_next + 2'd1;
        first_next <= 1'b0;
      end
      if (eng_slot) begin
        parity <= !parity;
        context_kind[parity] <= eng_slot_kind;
        context_raw[parity] <= raw_next;
        context_whitened[parity] <= whitened_next;
        context_noise[parity] <= noise_next;
        context_bank[parity] <= bank;
        context_first[parity] <= first_next;
        context_last[parity] <= eng_slot_last && record_last;
        context_cut_tail[parity] <= cut_tail;
      end
    end
  end

  // stage actions
  always_comb begin
    lane_valid = '0;
    lane_group = '0;
    lane_bank = 1'b0;
    lane_tap_r5 = 1'b0;
    lane_tap_w0 = 1'b0;
    lane_sample_whitened = 1'b0;
    lane_conj = 1'b0;
    lane_clear = 1'b0;
    lane_init = '0;
    read_load = '0;
    read_addr = '0;
    write_en = '0;
    write_addr = '0;
    sum_mask = '0;
    load_ingress = 1'b0;
    load_equalizer = 1'b0;
    load_partial = 1'b0;
    load_output = 1'b0;
    load_whitened = 1'b0;
    load_operand = 1'b0;
    load_predictor = 1'b0;
    load_difference = 1'b0;
    train = 1'b0;
    slice = 1'b0;
    capture_w0 = 1'b0;
    capture_b1 = 1'b0;
    capture_bank = 1'b0;
    lag_add = 1'b0;
    lag_group = '0;
    lag_first = 1'b0;
    dec_push = 1'b0;
    dec_last = 1'b0;
    start_sequence = 1'b0;
    start_kind = '0;
    start_base = '0;
    start_bank = 1'b0;
    start_cut_tail = 1'b0;

    // idle program reads x[n-1..n-4] at the edge it starts
    if (eng_slot && eng_slot_kind == IDLE) begin
      read_load[3:0] = 4'hf;
      for (int lane = 0; lane < 4; lane++) begin
        read_addr[6 * lane +: 6] = raw_entry(raw_next, 4'(lane) + 1, 1'b1);
      end
    end

    for (int s = 1; s <= STAGES; s++) begin
      logic [1:0] kind;
      logic [3:0] raw;
      logic [3:0] whitened;
      logic [1:0] noise;
      logic       idle;

      kind = context_kind[stage_parity[s]];
      raw = context_raw[stage_parity[s]];
      whitened = context_whitened[stage_parity[s]];
      noise = context_noise[stage_parity[s]];
      idle = kind == IDLE;

      if (stage_valid[s] && idle) begin
        lane_bank = context_bank[stage_parity[s]];
        case (s)
          1: begin
            write_en[0] = 1'b1;
            write_addr[5:0] = raw_entry(raw, 4'd0, 1'b1);
            lane_valid = 4'hf;
            lane_group = 3'd0;
            lane_clear = 1'b1;
            lane_init = 2'd1;
            read_load[3:0] = 4'hf;
            for (int lane = 0; lane < 4; lane++) begin
              read_addr[6 * lane +: 6] = raw_entry(raw, 4'(lane) + 5, 1'b1);
            end
          end
          2: begin
            lane_valid = 4'hf;
            lane_group = 3'd1;
            read_load[5] = 1'b1;
            read_addr[30 +: 6] = raw_entry(raw, 4'd0, 1'b1);
            read_load[3:0] = 4'hf;
            for (int lane = 0; lane < 4; lane++) begin
              read_addr[6 * lane +: 6] = raw_entry(raw, 4'(lane), 1'b1);
            end
          end
          3, 4, 5, 6: begin
            lane_valid = 4'hf;
            lane_tap_r5 = 1'b1;
            lane_conj = 1'b1;
            lane_clear = 1'b1;
            if (s < 6) begin
              read_load[3:0] = 4'hf;
              for (int lane = 0; lane < 4; lane++) begin
                read_addr[6 * lane +: 6] = raw_entry(raw, 4'(4 * (s - 2) + lane), 1'b1);
              end
            end
            if (s == 5) begin
              start_sequence = 1'b1;
              start_kind = IDLE;
              start_base = raw;
              start_bank = context_bank[stage_parity[s]];
            end
            if (s == 6) begin
              sum_mask = 4'hf;
              load_ingress = 1'b1;
            end
          end
          7, 8, 9, 10: begin
            if (s == 7) begin
              load_whitened = 1'b1;
            end
            lag_add = 1'b1;
            lag_group = 2'(s - 7);
            lag_first = context_first[stage_parity[s]];
          end
          default: begin
          end
        endcase
      end

      if (stage_valid[s] && !idle) begin
        case (s)
          1: begin
            write_en[0] = 1'b1;
            write_addr[5:0] = raw_entry(raw, 4'd0, 1'b0);
            read_load[6] = 1'b1;
            read_addr[36 +: 6] = noise_entry(noise, 2'd1);
            load_whitened = 1'b1;
          end
          2: begin
            lane_valid = 4'h1;
            lane_bank = context_bank[stage_parity[s]];
            lane_tap_w0 = 1'b1;
            lane_sample_whitened = 1'b1;
            lane_clear = 1'b1;
            write_en[1] = 1'b1;
            write_addr[11:6] = whitened_entry(whitened, 4'd0);
            load_operand = 1'b1;
            read_load[3:0] = 4'hf;
            for (int lane = 0; lane < 4; lane++) begin
              read_addr[6 * lane +: 6] = raw_entry(raw, 4'(lane), 1'b0);
            end
          end
          3: begin
            lane_valid = 4'hf;
            lane_bank = context_bank[stage_parity[s]];
            lane_group = 3'd0;
            lane_clear = 1'b1;
            lane_init = 2'd1;
            read_load[3:0] = 4'hf;
            for (int lane = 0; lane < 4; lane++) begin
              read_addr[6 * lane +: 6] = raw_entry(raw, 4'(lane) + 4, 1'b0);
            end
          end
          4: begin
            lane_valid = 4'hf;
            lane_bank = context_bank[stage_parity[s]];
            lane_group = 3'd1;
            read_load[3:0] = 4'hf;
            for (int lane = 0; lane < 4; lane++) begin
              read_addr[6 * lane +: 6] = whitened_entry(whitened, 4'(lane));
            end
          end
          5: begin
            lane_valid = 4'hf;
            lane_bank = context_bank[stage_parity[s]];
            lane_group = 3'd2;
            lane_clear = 1'b1;
            lane_init = 2'd2;
            capture_w0 = 1'b1;
            capture_bank = context_bank[stage_parity[s]];
            read_load[3:0] = 4'hf;
            for (int lane = 0; lane < 4; lane++) begin
              read_addr[6 * lane +: 6] = whitened_entry(whitened, 4'(lane) + 4);
            end
            if (kind == PREAMBLE) begin
              start_sequence = 1'b1;
              start_kind = PREAMBLE;
              start_base = whitened;
              start_bank = context_bank[stage_parity[s]];
              start_cut_tail = context_cut_tail[stage_parity[s]];
            end
          end
          6: begin
            lane_valid = 4'hf;
            lane_bank = context_bank[stage_parity[s]];
            lane_group = 3'd3;
            read_load[2:0] = 3'h7;
            for (int lane = 0; lane < 3; lane++) begin
              read_addr[6 * lane +: 6] = whitened_entry(whitened, 4'(lane) + 8);
            end
            load_output = 1'b1;
            load_predictor = 1'b1;
            if (kind == PAYLOAD) begin
              start_sequence = 1'b1;
              start_kind = PAYLOAD;
              start_base = {2'b00, noise};
              start_bank = context_bank[stage_parity[s]];
              start_cut_tail = context_cut_tail[stage_parity[s]];
            end
          end
          7: begin
            lane_valid = 4'h7;
            lane_bank = context_bank[stage_parity[s]];
            lane_group = 3'd4;
            load_difference = 1'b1;
            train = kind == PREAMBLE;
          end
          8: begin
            sum_mask = 4'hf;
            load_ingress = 1'b1;
            slice = kind == PAYLOAD;
            dec_push = kind == PAYLOAD;
            dec_last = context_last[stage_parity[s]];
            read_load[3:1] = 3'h7;
            for (int lane = 1; lane < 4; lane++) begin
              read_addr[6 * lane +: 6] = noise_entry(noise, 2'(lane));
            end
          end
          9: begin
            lane_valid = 4'he;
            lane_bank = context_bank[stage_parity[s]];
            lane_group = 3'd5;
            lane_clear = 1'b1;
            capture_b1 = 1'b1;
            capture_bank = context_bank[stage_parity[s]];
            write_en[2] = 1'b1;
            write_addr[17:12] = noise_entry(noise, 2'd0);
          end
          11: begin
            sum_mask = 4'hf;
            load_equalizer = 1'b1;
          end
          13: begin
            sum_mask = 4'he;
            load_partial = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end

    read_load[4] = regressor_load;
    read_addr[24 +: 6] = regressor_addr;
  end

  // LMS sequencer: one regressor read per cycle, the operation follows a cycle later
  always_comb begin
    case (sequence_kind)
      IDLE: sequence_length = 4'd8;
      PREAMBLE: sequence_length = 4'd12;
      default: sequence_length = 4'd4;
    endcase
    regressor_load = sequence_active;
    regressor_addr = '0;
    regressor_index = '0;
    case (sequence_kind)
      IDLE: begin
        regressor_addr = raw_entry(sequence_base, 4'(sequence_step) + 1, 1'b1);
        regressor_index = 5'(sequence_step);
      end
      PREAMBLE: begin
        regressor_addr = whitened_entry(sequence_base, 4'(sequence_step));
        regressor_index = 5'd8 + 5'(sequence_step);
      end
      default: begin
        regressor_addr = noise_entry(sequence_base[1:0], sequence_step[1:0]);
        regressor_index = (sequence_step == 4'd0) ? 5'd23 : 5'd19 + 5'(sequence_step);
      end
    endcase
  end

  // The last two slots of a cut piece run their sequence with the adaptation enable clear, so
  // their regressors are read but no tap is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_step <= '0;
      sequence_kind <= '0;
      sequence_base <= '0;
      sequence_bank <= 1'b0;
      sequence_mu <= '0;
      sequence_adapt <= 1'b0;
      pending_valid <= 1'b0;
      pending_index <= '0;
      pending_bank <= 1'b0;
      pending_mu <= '0;
      pending_kind <= '0;
    end else begin
      if (start_sequence) begin
        sequence_active <= 1'b1;
        sequence_step <= '0;
        sequence_kind <= start_kind;
        sequence_base <= start_base;
        sequence_bank <= start_bank;
        case (start_kind)
          IDLE: begin
            sequence_mu <= mu_a;
            sequence_adapt <= adapt_ingress;
          end
          PREAMBLE: begin
            sequence_mu <= mu_w;
            sequence_adapt <= adapt_eq && !start_cut_tail;
          end
          default: begin
            sequence_mu <= mu_b;
            sequence_adapt <= adapt_pred && !start_cut_tail;
          end
        endcase
      end else if (sequence_active) begin
        sequence_step <= sequence_step + 4'd1;
        sequence_active <= sequence_step != sequence_length - 4'd1;
      end
      pending_valid <= sequence_active && sequence_adapt;
      if (sequence_active) begin
        pending_index <= regressor_index;
        pending_bank <= sequence_bank;
        pending_mu <= sequence_mu;
        pending_kind <= sequence_kind;
      end
    end
  end

  assign lms_valid = pending_valid;
  assign lms_index = pending_index;
  assign lms_bank = pending_bank;
  assign lms_mu = pending_mu;
  assign lms_kind = pending_kind;

  assign idle_slot = eng_slot && eng_slot_kind == IDLE;
  assign noise_position = noise_next;

endmodule
