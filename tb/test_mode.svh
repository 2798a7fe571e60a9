  // Test-mode run, and the port-move checks that the scan run shares, included by ce_top_tb

  localparam int TEST_MODE_SHIFTS = 100;

  // shift_clk0 at the ports: the counter's synchronizer takes the test_clk
  // rise on the locked fabric_clk edge, and the counter starts three edges later
  localparam real SHIFT_EDGE_NS = FABRIC_LAG + 3.0 * FABRIC_PERIOD;

  // Port moves, each sorted by the clock edge that made it
  localparam int MOVE_NONE    = 0;
  localparam int MOVE_FROZEN  = 1;
  localparam int MOVE_SHIFT   = 2;
  localparam int MOVE_CAPTURE = 3;

  int      move_window;
  realtime test_rise_time;
  realtime fabric_rise_time;
  realtime last_move_time;
  int      frozen_moves;
  int      shift_moves;
  realtime shift_offset;
  int      shift_offset_misses;
  int      core_edges;
  int      fabric_edges;
  realtime last_core_edge;
  realtime last_fabric_edge;
  int      stray_moves;
  realtime first_stray_time;
  realtime first_stray_offset;
  realtime first_core_edge;
  realtime core_move_time;
  realtime fabric_move_time;

  initial begin
    move_window = MOVE_NONE;
    test_rise_time = -1.0;
    fabric_rise_time = -1.0;
    last_move_time = -1.0;
  end

  always @(posedge test_clk)
    test_rise_time = $realtime;

  always @(posedge fabric_clk)
    fabric_rise_time = $realtime;

  task automatic clear_moves(input int window);
    frozen_moves = 0;
    shift_moves = 0;
    shift_offset = -1.0;
    shift_offset_misses = 0;
    core_edges = 0;
    fabric_edges = 0;
    last_core_edge = -1.0;
    last_fabric_edge = -1.0;
    stray_moves = 0;
    first_stray_time = -1.0;
    first_stray_offset = -1.0;
    first_core_edge = -1.0;
    core_move_time = -1.0;
    fabric_move_time = -1.0;
    last_move_time = -1.0;
    move_window = window;
  endtask

  // A move counts once per time step, however many ports change in it.
  // The top's flops and the AHB slave's shift on the same edge, the rising
  // edge of shift_clk0, which keeps a fixed phase to test_clk.
  always @(est_tvalid or est_tlast or est_tuser or est_tdata or pil_tready)
    sort_move(1'b0);

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata or ahb_irq or scan_out)
    sort_move(1'b1);

  function automatic void sort_move(input bit fabric_side);
    realtime offset;
    if (move_window == MOVE_CAPTURE) begin
      sort_capture_move(fabric_side);
    end else if (move_window != MOVE_NONE && $realtime != last_move_time) begin
      last_move_time = $realtime;
      offset = $realtime - test_rise_time;
      if (move_window == MOVE_FROZEN) begin
        frozen_moves++;
      end else if (move_window == MOVE_SHIFT) begin
        shift_moves++;
        if ($realtime != fabric_rise_time)
          shift_offset_misses++;
        else if (shift_offset < 0.0)
          shift_offset = offset;
        else if (offset < shift_offset - 0.001 || offset > shift_offset + 0.001)
          shift_offset_misses++;
      end
    end
  endfunction

  // The capture gives a pair of core_clk pulses and a pair of fabric_clk
  // pulses. The est and pil outputs may move only on a rising edge of
  // core_clk, and the AHB outputs and scan_out only on one of fabric_clk. We
  // judge the time since that edge and not the clock's level, so a move while
  // the clock is still high, 0.25 ns after its edge, is stray too.
  localparam real CAPTURE_EDGE_NS = 0.001;

  function automatic void sort_capture_move(input bit fabric_side);
    realtime edge_time;
    edge_time = fabric_side ? fabric_rise_time : core_rise_time;
    if (fabric_side ? $realtime == fabric_move_time : $realtime == core_move_time)
      return;
    if (fabric_side)
      fabric_move_time = $realtime;
    else
      core_move_time = $realtime;

    if (edge_time < 0.0 || $realtime - edge_time > CAPTURE_EDGE_NS) begin
      if (stray_moves == 0) begin
        first_stray_time = $realtime;
        first_stray_offset = $realtime - edge_time;
      end
      stray_moves++;
    end else if (fabric_side) begin
      if (edge_time != last_fabric_edge)
        fabric_edges++;
      last_fabric_edge = edge_time;
    end else begin
      if (edge_time != last_core_edge)
        core_edges++;
      if (first_core_edge < 0.0)
        first_core_edge = edge_time;
      last_core_edge = edge_time;
    end
  endfunction

  // scan_mode and scan_en are driven 1 ns after a rising edge of test_clk,
  // inside the tester's window of 0 to 4 ns. +scan_mode_ns moves the rise of
  // scan_mode alone.
  task automatic after_test_rise();
    @(posedge test_clk);
    #1;
  endtask

  task automatic scan_shift(input int cycles);
    after_test_rise();
    clear_moves(MOVE_SHIFT);
    scan_en = 1;
    repeat (cycles)
      @(posedge test_clk);
    #1;
    scan_en = 0;

    // The controller stops the phases at the end of a shift cycle, one
    // test_clk period at most after scan_en falls, and then waits 16 fabric
    // cycles before it releases the capture.
    #(TEST_PERIOD + 2.0);
    move_window = MOVE_NONE;
    note($sformatf("%0d output moves in %0d shift cycles, %0.3f ns after the rising edge of test_clk",
                   shift_moves, cycles, shift_offset));
    if (shift_moves < 1)
      fail("no output moved in a shift, so its phase went unchecked");
    if (shift_offset_misses != 0)
      fail($sformatf("%0d of %0d output moves in a shift away from the top's shift edge %0.3f ns after test_clk",
                     shift_offset_misses, shift_moves, shift_offset));
    if (shift_moves >= 1 && (shift_offset < SHIFT_EDGE_NS - 0.001 || shift_offset > SHIFT_EDGE_NS + 0.001))
      fail($sformatf("outputs moved %0.3f ns after test_clk in a shift, expected %0.3f ns (shift_clk0 at the ports)",
                     shift_offset, SHIFT_EDGE_NS));
  endtask

  // A capture lets one pair of core_clk pulses and one pair of fabric_clk
  // pulses through, whatever the state, so no output moves on a third edge.
  // The core_clk pair comes in consecutive cycles, so the est and pil outputs
  // move on edges one cycle apart at most. With the resets asserted, a
  // capture in which no output moves on a core_clk edge went unseen.
  task automatic scan_capture(input bit resets);
    clear_moves(MOVE_CAPTURE);
    #1000;
    move_window = MOVE_NONE;
    note($sformatf("capture: outputs moved on %0d core_clk and %0d fabric_clk edges", core_edges, fabric_edges));
    if (stray_moves != 0)
      fail($sformatf("%0d output moves in a capture away from a rising edge of their clock, the first at %0.3f ns, %0.3f ns after the edge",
                     stray_moves, first_stray_time, first_stray_offset));
    if (core_edges > 2 || fabric_edges > 2)
      fail($sformatf("outputs moved on %0d core_clk and %0d fabric_clk edges in a capture, two of each at most",
                     core_edges, fabric_edges));
    if (last_core_edge - first_core_edge > core_period + CAPTURE_EDGE_NS)
      fail($sformatf("est or pil outputs moved on core_clk edges %0.3f ns apart in a capture, more than one cycle",
                     last_core_edge - first_core_edge));
    if (resets && core_edges == 0)
      fail("no output moved in the capture with the resets asserted");
  endtask

  // TEST_CTRL holds BIST_START alone, and a data register scan shows the
  // value from before its own update
  task automatic test_ctrl_write(input logic [3:0] value, input logic [3:0] expected, input string when);
    logic [63:0] out;
    tap_instruction(4'b0010);
    u_tap.shift_dr(4, 64'(value), out);
    if (out[3:0] !== expected)
      fail($sformatf("TEST_CTRL read 0b%04b %s, expected 0b%04b", out[3:0], when, expected));
  endtask

  task automatic run_test_mode();
    logic [31:0] value;
    int          resp;
    logic [33:0] status;
    real         scan_mode_ns;

    // TAP in functional mode
    u_tap.enter_idle();
    tap_check_idcode("before the scan session");
    test_ctrl_write(4'b1110, 4'b0000, "after tap_trst_n");
    test_ctrl_write(4'b0000, 4'b0000, "after 0b1110 was written");

    // Design busy, with an estimate beat waiting and a bridge transfer in flight
    load_case();
    u_sink.restart();
    u_sink.scoring = 0;
    u_sink.ready_percent = 100;
    issue_writes(0, 0);
    u_source.start(slot_first[0], slot_first[1] - slot_first[0]);
    for (int i = 0; i < 60000 && est_tvalid !== 1'b1; i++)
      @(negedge core_clk);
    if (est_tvalid !== 1'b1)
      fatal("no estimate beat offered before the scan session");
    fork
      begin
        u_ahb.lock();
        u_ahb.read(window_address(1, CFG_STATUS), value, resp);
        u_ahb.unlock();
      end
    join_none
    do
      @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b0);
    if (!$value$plusargs("scan_mode_ns=%f", scan_mode_ns))
      scan_mode_ns = 1.0;
    @(posedge test_clk);
    #(scan_mode_ns);
    scan_session = 1;
    scan_mode = 1;
    u_source.abort();

    // The TAP keeps working in scan mode. BIST_START is set and cleared while
    // scan_en is low, where no clock reaches the BIST controller.
    wait_core(4);
    clear_moves(MOVE_FROZEN);
    tap_instruction(4'b0001);
    tap_check_idcode("in scan mode");
    test_ctrl_write(4'b0001, 4'b0000, "in scan mode");
    test_ctrl_write(4'b0000, 4'b0001, "after BIST_START was set in scan mode");
    test_ctrl_write(4'b0000, 4'b0000, "after BIST_START was cleared in scan mode");
    if (frozen_moves != 0)
      fail($sformatf("%0d output moves in scan mode with scan_en low and no capture", frozen_moves));

    // Two shifts, each ending in a capture. The first capture runs on
    // whatever the shift left, the second with both resets asserted, so that
    // the ports have a defined state after it.
    u_sink.ready_percent = 0;
    scan_shift(TEST_MODE_SHIFTS);
    u_sink.ready_percent = 100;
    scan_capture(0);
    scan_shift(20);
    rst_n = 0;
    ahb_hresetn = 0;
    scan_capture(1);
    if (est_tvalid !== 1'b0 || pil_tready !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0)
      fail($sformatf("after the capture with both resets asserted: est_tvalid %b pil_tready %b ahb_hreadyout %b ahb_hresp %b ahb_irq %b",
                     est_tvalid, pil_tready, ahb_hreadyout, ahb_hresp, ahb_irq));

    // Out of scan mode with BIST_START set and rst_n asserted. tap_trst_n
    // must clear it before the core leaves reset, so that no BIST runs.
    test_ctrl_write(4'b0001, 4'b0000, "after the captures");
    after_test_rise();
    scan_mode = 0;
    #100;
    scan_session = 0;
    power_on_reset();
    u_tap.enter_idle();
    test_ctrl_write(4'b0000, 4'b0000, "after the scan session and tap_trst_n");
    tap_instruction(4'b0011);
    tap_bist_status(status);
    if (status !== 34'h0)
      fail($sformatf("BIST_STATUS 0x%09h after the scan session, expected 0", status));
    wait_core(CLEAR_CYCLES + 100);
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_STATUS), 32'h0, 32'hFFFF_FFFF,
                $sformatf("partition %0d STATUS after the scan session and a reset", g));

    // Back to functional mode for the case
    u_sink.ready_percent = 85;
    u_source.gap_percent = 10;
    power_on_reset();
  endtask
