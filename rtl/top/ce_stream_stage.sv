// Stream register slice: two entries, full throughput, registered ready.
//
// The entries are a two-deep queue with a read and a write pointer. A free
// entry is written on every cycle with room, whether or not a beat comes, so
// the data enables depend on registers only and out_ready reaches just the
// read pointer and the two state flops.
module ce_stream_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry_q;
  logic                  write_pointer_q;
  logic                  read_pointer_q;
  logic                  valid_q;
  logic                  full_q;
  logic                  push;
  logic                  pop;

  assign push = in_valid & ~full_q;
  assign pop  = valid_q & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      valid_q         <= 1'b0;
      full_q          <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q  <= read_pointer_q ^ pop;
      if (push && !pop) begin
        valid_q <= 1'b1;
        full_q  <= valid_q;
      end else if (pop && !push) begin
        valid_q <= full_q;
        full_q  <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!full_q && write_pointer_q == 1'(index)) begin
        entry_q[index] <= in_data;
      end
    end
  end

  assign in_ready  = ~full_q;
  assign out_valid = valid_q;
  assign out_data  = entry_q[read_pointer_q];

endmodule
