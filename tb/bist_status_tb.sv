// BIST controller and TAP alone: DONE against the fail flags across the status crossing
`timescale 1ns/1fs

module bist_status_tb;
  import bench_pkg::*;

  localparam real CORE_PERIOD = 1.01725;
  localparam real TEST_PERIOD = 10.0;
  localparam int  FAILING_RAM = 13;

  // The tester reads DONE and FAIL in a loop of six test_clk cycles. DONE
  // comes a fixed number of core_clk cycles after the Update-DR edge, so every
  // run would meet the loop at nearly the same phase. The core clock therefore
  // pauses once in each March, for a time swept over the whole loop.
  localparam int  LOOP_CYCLES = 6;
  localparam int  PHASES = 600;
  localparam real PHASE_STEP = LOOP_CYCLES * TEST_PERIOD / PHASES;

  // Arrival of the flags after the core_clk edge that launches them, while
  // DONE arrives at once: 0.55 ns, the bound of constraints/ce_top/crossings.sdc,
  // and the bound plus the top's measured core_clk skew
  localparam int  DELAYS = 3;
  localparam real FLAG_DELAYS [DELAYS] = '{0.55, 1.01725, 1.26725};

  logic        core_clk;
  logic        test_clk;
  logic        rst_n;
  logic        tap_trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        bist_start;
  logic        mbist_en;
  logic        mbist_ce;
  logic        mbist_we;
  logic [7:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_check;
  logic        mbist_clear;
  logic [31:0] mbist_fail;
  logic        status_done;
  logic [31:0] status_fail;
  logic        done_late;
  logic [31:0] fail_late;

  ce_bist_control u_bist_control (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail),
    .done        (status_done),
    .fail        (status_fail)
  );

  ce_tap u_tap (
    .tck        (test_clk),
    .trst_n     (tap_trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_done  (done_late),
    .bist_fail  (fail_late)
  );

  tap_driver u_driver (
    .tck (test_clk),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // Collars: one RAM fails its first compare
  always @(posedge core_clk) begin
    if (mbist_clear)
      mbist_fail <= 32'h0;
    else if (mbist_ce && mbist_check)
      mbist_fail[FAILING_RAM] <= 1'b1;
  end

  // Status crossing, each side with its own transport delay
  real flag_delay;

  always @(status_done)
    done_late <= status_done;

  always @(status_fail)
    fail_late <= #(flag_delay) status_fail;

  // Clocks
  bit  pause_request;
  real pause_ns;

  initial begin
    core_clk = 0;
    pause_request = 0;

    // off the test_clk grid
    #0.3131;
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = 1;
      #(CORE_PERIOD / 2.0) core_clk = 0;
      if (pause_request) begin
        pause_request = 0;
        #(pause_ns);
      end
    end
  end

  initial begin
    test_clk = 0;
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  initial begin
    #20_000_000;
    fatal("watchdog: run still going");
  end

  // TAP sequences

  task automatic set_bist_start(input bit value);
    logic [63:0] out;
    logic [3:0]  captured;
    u_driver.shift_ir(4'b0010, captured);
    u_driver.shift_dr(4, 64'(value), out);
  endtask

  task automatic read_status(output logic [33:0] status);
    logic [63:0] out;
    logic [3:0]  captured;
    u_driver.shift_ir(4'b0011, captured);
    u_driver.shift_dr(34, 64'd0, out);
    status = out[33:0];
  endtask

  // One pass of the poll loop from Select-DR: DONE and FAIL, back to Select-DR
  task automatic poll(output logic done_bit, output logic fail_bit);
    logic unused;
    u_driver.step(0, 0, unused);
    u_driver.step(0, 0, unused);
    u_driver.step(0, 0, done_bit);
    u_driver.step(1, 0, fail_bit);
    u_driver.step(1, 0, unused);
    u_driver.step(1, 0, unused);
  endtask

  // One BIST run, with torn set when the first poll with DONE 1 reads FAIL 0
  task automatic run_phase(input real pause, output bit torn);
    logic done_bit;
    logic fail_bit;
    logic unused;
    logic [3:0] captured;

    set_bist_start(0);
    set_bist_start(1);
    u_driver.shift_ir(4'b0011, captured);

    fork
      begin
        repeat (1000) @(posedge core_clk);
        pause_ns = pause;
        pause_request = 1;
      end
    join_none

    u_driver.step(1, 0, unused);
    done_bit = 0;
    for (int polls = 0; polls < 100 && !done_bit; polls++)
      poll(done_bit, fail_bit);
    if (!done_bit)
      fatal("DONE never rose");
    torn = !fail_bit;

    // back to Run-Test/Idle through Capture-DR and Update-DR
    u_driver.step(0, 0, unused);
    u_driver.step(1, 0, unused);
    u_driver.step(1, 0, unused);
    u_driver.step(0, 0, unused);
  endtask

  initial begin : main
    logic [33:0] status;
    int torn_count;
    bit torn;

    rst_n = 0;
    tap_trst_n = 0;
    flag_delay = FLAG_DELAYS[0];
    repeat (16) @(posedge core_clk);
    rst_n = 1;
    tap_trst_n = 1;
    u_driver.enter_idle();

    for (int d = 0; d < DELAYS; d++) begin
      flag_delay = FLAG_DELAYS[d];
      torn_count = 0;
      for (int p = 0; p < PHASES; p++) begin
        run_phase(p * PHASE_STEP, torn);
        torn_count += torn;
      end
      if (torn_count != 0)
        fail($sformatf("DONE 1 with FAIL 0 at the first poll in %0d of %0d phases, flags %0.3f ns after their edge",
                       torn_count, PHASES, flag_delay));
      else
        note($sformatf("first poll with DONE 1 read FAIL 1 in all %0d phases, flags %0.3f ns after their edge",
                       PHASES, flag_delay));
    end

    read_status(status);
    if (status !== {32'(1) << FAILING_RAM, 2'b11})
      fail($sformatf("BIST_STATUS 0x%09h after the last run, expected 0x%09h", status,
                     {32'(1) << FAILING_RAM, 2'b11}));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
