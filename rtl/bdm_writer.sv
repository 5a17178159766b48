// Sample writer: port register, packing, sample RAM writes, spans and the protected region

module bdm_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sample port
  input  logic         smp_valid,
  input  logic [31:0]  smp_data,

  // sample RAM writes, always granted
  output logic         wr_req,
  output logic [1:0]   wr_ram,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  // records into the scheduler's queues, both of one channel, a before b
  output logic [1:0]   push_valid,
  output logic [1:0]   push_hold,
  output logic [29:0]  push_rec_a,
  output logic [29:0]  push_rec_b,

  // unfinished records held by the scheduler
  input  logic         unf_active,
  input  logic [3:0]   unf_channel,
  input  logic [8:0]   unf_start,
  input  logic [47:0]  queue_count,
  input  logic [143:0] queue_start,
  input  logic [15:0]  queue_held,

  // counters
  output logic [15:0]  cnt_discarded,
  output logic [15:0]  cnt_dropped,
  output logic [15:0]  cnt_aborted
);

  assign wr_req = 1'b0;
  assign wr_ram = '0;
  assign wr_addr = '0;
  assign wr_data = '0;
  assign push_valid = '0;
  assign push_hold = '0;
  assign push_rec_a = '0;
  assign push_rec_b = '0;
  assign cnt_discarded = '0;
  assign cnt_dropped = '0;
  assign cnt_aborted = '0;

endmodule
