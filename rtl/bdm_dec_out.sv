// Decision output towards the burst framer.
// Words enter a six-entry FIFO, which pops into an output register and a skid register.
// The FIFO pops whenever the skid register is empty, so the pop depends on registered state only,
// and dec_ready merely chooses which of the two registers takes the popped word.

module bdm_dec_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_push,
  input  logic [15:0] out_word,
  output logic        out_xfer,

  output logic        dec_valid,
  output logic [15:0] dec_data,
  input  logic        dec_ready
);

  localparam int unsigned DEPTH = 6;

  logic [15:0] fifo_word [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  fifo_count;
  logic        pop;
  logic        output_free;
  logic        skid_valid;
  logic [15:0] skid_word;
  logic        ready_seen;
  logic        valid_seen;
  logic [15:0] fifo_head;

  assign pop = (fifo_count != 3'd0) && !skid_valid;

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < DEPTH; i++)
      if (read_index == 3'(i))
        fifo_head = fifo_word[i];
  end

  // output register free at this edge
  assign output_free = !dec_valid || dec_ready;

  // fifo storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++)
        fifo_word[i] <= '0;
    end else if (out_push) begin
      for (int i = 0; i < DEPTH; i++)
        if (write_index == 3'(i))
          fifo_word[i] <= out_word;
    end
  end

  // fifo pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (out_push)
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      if (pop)
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      if (out_push && !pop)
        fifo_count <= fifo_count + 3'd1;
      else if (!out_push && pop)
        fifo_count <= fifo_count - 3'd1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        dec_valid <= 1'b1;
        dec_data <= skid_word;
      end else if (pop) begin
        dec_valid <= 1'b1;
        dec_data <= fifo_head;
      end else begin
        dec_valid <= 1'b0;
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_word <= '0;
    end else if (skid_valid) begin
      if (output_free)
        skid_valid <= 1'b0;
    end else if (pop && !output_free) begin
      skid_valid <= 1'b1;
      skid_word <= fifo_head;
    end
  end

  // transfer seen at the port, one edge late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      ready_seen <= dec_ready;
      valid_seen <= dec_valid;
    end
  end

  assign out_xfer = ready_seen && valid_seen;

endmodule
