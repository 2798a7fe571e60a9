// IEEE 1149.1 TAP driver: TMS and TDI change on the falling edge of TCK
module tap_driver
  import bench_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int MAX_BITS = 64;

  logic sampled_tdo;
  bit   locked;
  bit   capturing;
  bit   updating;
  realtime step_end;

  initial begin
    tms = 1;
    tdi = 0;
    sampled_tdo = 0;
    locked = 0;
    capturing = 0;
    updating = 0;
    step_end = -1.0;
  end

  always @(posedge tck)
    sampled_tdo <= tdo;

  task automatic lock();
    while (locked)
      @(negedge tck);
    locked = 1;
  endtask

  task automatic unlock();
    locked = 0;
  endtask

  // Every sequence starts on a falling edge of TCK
  task automatic align();
    if ($realtime != step_end)
      @(negedge tck);
  endtask

  // One TCK period from a falling edge: returns TDO as the rising edge saw it
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    align();
    tms <= tms_value;
    tdi <= tdi_value;
    @(negedge tck);
    tdo_value = sampled_tdo;
    step_end = $realtime;
  endtask

  task automatic step_tms(input logic tms_value);
    logic unused;
    step(tms_value, 1'($urandom), unused);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) step_tms(1);
    step_tms(0);
  endtask

  // From Test-Logic-Reset to Run-Test/Idle
  task automatic enter_idle();
    step_tms(0);
  endtask

  // Outside the shift states TDO must be low
  task automatic step_quiet(input logic tms_value);
    logic bit_out;
    step(tms_value, 1'($urandom), bit_out);
    if (bit_out !== 1'b0)
      fail("tap_tdo high outside the shift states");
  endtask

  // From Run-Test/Idle through Shift, back to Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [MAX_BITS-1:0] value,
                      output logic [MAX_BITS-1:0] captured);
    logic bit_out;
    captured = 0;
    step_quiet(1);
    if (instruction)
      step_quiet(1);
    step_quiet(0);
    capturing = !instruction;
    step_quiet(0);
    capturing = 0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    step_quiet(1);
    updating = !instruction;
    step_quiet(0);
    updating = 0;
  endtask

  bit                pending;
  bit                pending_instruction;
  int                pending_length;
  logic [MAX_BITS-1:0] pending_value;
  logic [MAX_BITS-1:0] pending_captured;
  event                request_posted;
  event                request_done;

  initial begin
    pending = 0;
    forever begin
      while (!pending)
        @(request_posted);
      scan(pending_instruction, pending_length, pending_value, pending_captured);
      pending = 0;
      -> request_done;
    end
  end

  task automatic shift(input bit instruction, input int length, input logic [MAX_BITS-1:0] value,
                       output logic [MAX_BITS-1:0] captured);
    pending_instruction = instruction;
    pending_length = length;
    pending_value = value;
    pending = 1;
    -> request_posted;
    while (pending)
      @(request_done);
    captured = pending_captured;
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [MAX_BITS-1:0] out;
    shift(1, 4, MAX_BITS'(code), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [MAX_BITS-1:0] value,
                          output logic [MAX_BITS-1:0] captured);
    shift(0, length, value, captured);
  endtask

endmodule
