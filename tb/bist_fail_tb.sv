// Memory BIST through the TAP on the whole ce_top, against an expected fail mask
module bist_fail_tb;
  import bench_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real TEST_PERIOD = 10.0;
  localparam int MAX_POLLS = 40;
  localparam real WATCHDOG_NS = 60000.0;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

  logic core_clk;
  logic fabric_clk;
  logic test_clk;
  real  core_period;

  logic rst_n;
  logic ahb_hresetn;
  logic tap_trst_n;

  logic         pil_tready;
  logic         est_tvalid;
  logic [255:0] est_tdata;
  logic [31:0]  est_tuser;
  logic         est_tlast;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [15:0]  scan_out;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;

  ce_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .test_clk      (test_clk),
    .rst_n         (rst_n),
    .pil_tvalid    (1'b0),
    .pil_tready    (pil_tready),
    .pil_tdata     (256'd0),
    .pil_tuser     (16'd0),
    .pil_tlast     (1'b0),
    .est_tvalid    (est_tvalid),
    .est_tready    (1'b1),
    .est_tdata     (est_tdata),
    .est_tuser     (est_tuser),
    .est_tlast     (est_tlast),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_hwrite    (1'b0),
    .ahb_htrans    (TRANS_IDLE),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n)
  );

  tap_driver u_tap (
    .tck (test_clk),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // clocks from random phases
  initial begin
    core_clk = 0;
    fabric_clk = 0;
    test_clk = 0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.01725;
    #(core_period * $urandom_range(999) / 1000.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PERIOD * $urandom_range(999) / 1000.0);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    #(TEST_PERIOD * $urandom_range(999) / 1000.0);
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fatal("watchdog expired");
  end

  // TAP sequences
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured 0b%04b, expected 0b0001", captured));
  endtask

  task automatic tap_data(input int length, input logic [63:0] value, output logic [63:0] captured);
    u_tap.shift_dr(length, value, captured);
  endtask

  task automatic tap_bist_status(output logic [33:0] status);
    logic [63:0] out;
    tap_data(34, 64'd0, out);
    status = out[33:0];
  endtask

  // One BIST run as a user makes it: set BIST_START, poll BIST_STATUS until
  // DONE, compare, then clear BIST_START and check the flags stay.
  task automatic bist_run(input string label, input logic [31:0] expect_fail);
    logic [33:0] expected;
    logic [33:0] status;
    logic [63:0] out;
    int polls;

    expected = {expect_fail, |expect_fail, 1'b1};

    // start
    tap_instruction(IR_TEST_CTRL);
    tap_data(4, 64'h1, out);
    note($sformatf("%s: BIST_START set", label));

    // poll until DONE
    tap_instruction(IR_BIST_STATUS);
    for (polls = 1; polls <= MAX_POLLS; polls++) begin
      tap_bist_status(status);
      if (status[0] === 1'b1)
        break;
      if (status[0] !== 1'b0)
        fail($sformatf("%s: BIST_STATUS 0x%09h has an unknown DONE", label, status));
    end
    if (status[0] !== 1'b1)
      fatal($sformatf("%s: BIST_STATUS DONE never rose in %0d polls", label, MAX_POLLS));
    $display("bench %s BIST_STATUS 0x%09h at DONE after %0d polls, expected 0x%09h", label, status, polls, expected);
    if (polls == 1)
      fail($sformatf("%s: DONE at the first poll, so the run was not seen in progress", label));
    if (status !== expected)
      fail($sformatf("%s: BIST_STATUS 0x%09h at DONE, expected 0x%09h (fail flags 0x%08h, expected 0x%08h)",
                     label, status, expected, status[33:2], expect_fail));

    // clear
    tap_instruction(IR_TEST_CTRL);
    tap_data(4, 64'h0, out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("%s: TEST_CTRL captured 0b%04b while BIST_START was set, expected 0b0001", label, out[3:0]));
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status !== {expected[33:1], 1'b0})
      fail($sformatf("%s: BIST_STATUS 0x%09h after BIST_START was cleared, expected 0x%09h",
                     label, status, {expected[33:1], 1'b0}));
  endtask

  initial begin : main
    logic [31:0] expect_fail;
    logic [33:0] status;
    logic [63:0] out;
    int seed;
    int heal_ns;

    rst_n = 0;
    ahb_hresetn = 0;
    tap_trst_n = 0;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      fatal("no +expect_fail=MASK given");

    // power-on reset
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    tap_trst_n = 1;
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    ahb_hresetn = 1;
    @(negedge core_clk);
    rst_n = 1;
    repeat (CLEAR_CYCLES + 32) @(posedge core_clk);

    // nothing reported before the first run
    u_tap.enter_idle();
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read 0x%08h, expected 0x%08h", out[31:0], IDCODE_VALUE));
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status !== 34'd0)
      fail($sformatf("BIST_STATUS 0x%09h before any run, expected 0", status));

    bist_run("first run", expect_fail);

    // A defect that the model drops at +ram_defect_until_ns must leave no
    // flag in the next run, because each run clears the collars' flags.
    if ($value$plusargs("ram_defect_until_ns=%d", heal_ns)) begin
      if ($realtime >= heal_ns)
        fatal($sformatf("the first run ended after the defect's end at %0d ns", heal_ns));
      #(heal_ns - $realtime + 1.0);
      expect_fail = 0;
    end
    bist_run("second run", expect_fail);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
