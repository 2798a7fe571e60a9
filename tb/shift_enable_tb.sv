// Test clock controller alone: each shift gate's enable may change only on the
// fabric_clk edge where its own phase falls, which the shift gate exceptions in
// constraints/ce_top/clocks.sdc rely on. Run by tb/shift_enable_check.py.
`timescale 1ns/1ps

module shift_enable_tb;

  localparam int SESSIONS = 3;
  localparam int SHIFTS = 12;

  logic       core_clk = 1'b0;
  logic       fabric_clk = 1'b0;
  logic       test_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ahb_hresetn = 1'b0;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       core_rst_n;
  logic       fabric_rst_n;
  logic [3:0] column_clk;
  logic       top_core_clk;
  logic       top_fabric_clk;
  logic       scan_enable;

  ce_clock_control u_clock_control (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .ahb_hresetn    (ahb_hresetn),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .column_clk     (column_clk),
    .top_core_clk   (top_core_clk),
    .top_fabric_clk (top_fabric_clk),
    .scan_enable    (scan_enable)
  );

  // clocks as the shift constraints have them: fabric_clk rises 1.75 ns
  // after every test_clk rise
  always #0.508625 core_clk = ~core_clk;
  always #5 test_clk = ~test_clk;
  initial begin
    #1.75;
    forever begin
      fabric_clk = 1'b1;
      #1.25;
      fabric_clk = 1'b0;
      #1.25;
    end
  end

  // Enable check
  // Values are taken half a fabric_clk cycle before an edge and just after
  // it, so that a change belongs to that edge alone.
  logic [3:0] enable_before;
  logic [3:0] phase_before;
  int         changes [4];
  int         errors;

  initial begin
    errors = 0;
    for (int k = 0; k < 4; k++) changes[k] = 0;
  end

  always @(negedge fabric_clk) begin
    enable_before = u_clock_control.shift_enable_q;
    phase_before = u_clock_control.shift_clk;
  end

  always @(posedge fabric_clk) begin
    #0.1;
    for (int k = 0; k < 4; k++) begin
      // the first edge after power-up only clears the unknown start
      if (enable_before[k] !== 1'bx && u_clock_control.shift_enable_q[k] !== enable_before[k]) begin
        changes[k]++;
        if (!(phase_before[k] === 1'b1 && u_clock_control.shift_clk[k] === 1'b0)) begin
          errors++;
          $display("SHIFT ENABLE ERROR: shift_enable_q[%0d] changed to %b at %0.3f ns, on an edge where shift_clk%0d went %b to %b",
                   k, u_clock_control.shift_enable_q[k], $realtime - 0.1, k, phase_before[k],
                   u_clock_control.shift_clk[k]);
        end
      end
    end
  end

  // Scan sessions
  // Each session shifts, stops and captures, so every enable rises and
  // falls once a session.
  initial begin
    #20;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #20;
    scan_mode = 1'b1;
    for (int session = 0; session < SESSIONS; session++) begin
      @(negedge test_clk);
      scan_en = 1'b1;
      repeat (SHIFTS) @(posedge test_clk);
      @(negedge test_clk);
      scan_en = 1'b0;
      repeat (12) @(posedge test_clk);
    end
    for (int k = 0; k < 4; k++) begin
      if (changes[k] < 2 * SESSIONS) begin
        errors++;
        $display("SHIFT ENABLE ERROR: shift_enable_q[%0d] changed %0d times in %0d sessions, expected %0d",
                 k, changes[k], SESSIONS, 2 * SESSIONS);
      end
    end
    if (errors) $display("SHIFT ENABLE FAIL: %0d errors", errors);
    else $display("SHIFT ENABLE PASS: %0d enable changes, each on the falling edge of its phase",
                  changes[0] + changes[1] + changes[2] + changes[3]);
    $finish;
  end

  initial begin
    #100000;
    $display("SHIFT ENABLE FAIL: timeout");
    $finish;
  end

endmodule
