// Scan load, capture and unload of ce_top through its ports, or with +reference the same capture on ideal clocks
`timescale 1ns/1ps
`include "scan_defines.vh"

module ce_top_scan_tb;
  // fabric_clk locked to test_clk, core_clk free
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg test_clk = 1'b0;
  always #0.508625 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;
  always #5 test_clk = ~test_clk;

  reg rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;

  // Functional inputs, fixed and the same in both runs. They come from a
  // plain LCG because Icarus and Verilator give different $random(seed).
  reg [31:0] seed = 32'd7;
  function [31:0] random_word;
    input dummy;
    begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      random_word = seed;
    end
  endfunction
  reg [255:0] pil_tdata;
  reg [15:0]  pil_tuser;
  reg [31:0]  ahb_haddr;
  reg [31:0]  ahb_hwdata;
  reg [15:0]  controls;
  integer word;
  initial begin
    for (word = 0; word < 8; word = word + 1) pil_tdata[32*word +: 32] = random_word(1'b0);
    pil_tuser = random_word(1'b0);
    ahb_haddr = random_word(1'b0);
    ahb_hwdata = random_word(1'b0);
    controls = random_word(1'b0);
  end

  wire         pil_tready;
  wire         est_tvalid;
  wire         est_tlast;
  wire [255:0] est_tdata;
  wire [31:0]  est_tuser;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         ahb_irq;
  wire [15:0]  scan_out;
  wire         tap_tdo;

  // TRST* stays low, so the TAP keeps its test-control bits off.
  ce_top dut (
    .core_clk(core_clk), .fabric_clk(fabric_clk), .test_clk(test_clk), .rst_n(rst_n),
    .pil_tvalid(controls[0]), .pil_tready(pil_tready), .pil_tdata(pil_tdata), .pil_tuser(pil_tuser),
    .pil_tlast(controls[1]),
    .est_tvalid(est_tvalid), .est_tready(controls[2]), .est_tdata(est_tdata), .est_tuser(est_tuser),
    .est_tlast(est_tlast),
    .ahb_hresetn(ahb_hresetn), .ahb_hsel(controls[3]), .ahb_haddr(ahb_haddr), .ahb_hwrite(controls[4]),
    .ahb_htrans(controls[6:5]), .ahb_hsize(3'b010), .ahb_hburst(3'b000), .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0), .ahb_hwdata(ahb_hwdata), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .ahb_irq(ahb_irq),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo(tap_tdo), .tap_trst_n(1'b0)
  );

  // ideal clocks of the reference run, forced onto the clock roots
  reg ideal_core = 1'b0;
  reg ideal_fabric = 1'b0;

  reg [0:`SCAN_FLOPS-1] forced_state;
  reg [0:`SCAN_FLOPS-1] observed_state;
  `include "scan_flops.vh"

  reg [0:`SCAN_FLOPS-1] states [0:`SCAN_PATTERNS-1];
  reg [`SCAN_CHAINS-1:0] stream [0:(`SCAN_PATTERNS+1)*`SCAN_LENGTH-1];
  reg [8*512-1:0] out_name;
  integer out;
  integer bit_index;
  integer pattern;
  integer errors = 0;

  task error(input [8*160-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("SCAN ERROR: %0s at %0t ps", message, $time);
    end
  endtask

  // Clock monitor
  // Clocks 0 to 7 are the partitions' clk pins, 8 the top's core_clk root
  // (column 0) and 9 the AHB slave's fabric_clk root.
  localparam integer CLOCKS = 10;
  localparam real PHASE_STEP = 2.5;
  localparam real CORE_PERIOD = 1.01725;
  localparam real QUIET = 5.0;
  localparam real TOLERANCE = 0.02;

  wire [CLOCKS-1:0] clocks = {top_fabric_clock, top_core_clock,
    dut.u_part7.clk, dut.u_part6.clk, dut.u_part5.clk, dut.u_part4.clk,
    dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk};
  wire [7:0] enables = {dut.u_part7.scan_en, dut.u_part6.scan_en, dut.u_part5.scan_en, dut.u_part4.scan_en,
    dut.u_part3.scan_en, dut.u_part2.scan_en, dut.u_part1.scan_en, dut.u_part0.scan_en};

  reg monitoring = 1'b0;
  integer shift_edges [0:CLOCKS-1];
  integer capture_edges [0:CLOCKS-1];
  real first_capture [0:CLOCKS-1];
  real second_capture [0:CLOCKS-1];
  real last_test_rise = 0.0;
  real phase_offset = -1.0;
  real last_edge = -100.0;
  real last_enable_change = -100.0;
  integer clock;

  always @(posedge test_clk) last_test_rise = $realtime;

  function real wrap(input real value);
    begin
      wrap = value;
      while (wrap >= 10.0 - TOLERANCE) wrap = wrap - 10.0;
      while (wrap < -TOLERANCE) wrap = wrap + 10.0;
    end
  endfunction

  task clear_counts;
    begin
      for (clock = 0; clock < CLOCKS; clock = clock + 1) begin
        shift_edges[clock] = 0;
        capture_edges[clock] = 0;
        first_capture[clock] = -1.0;
        second_capture[clock] = -1.0;
      end
    end
  endtask

  // Every shift edge falls on its column's phase, 2.5 ns apart and at one
  // offset to test_clk for the whole run. The AHB slave shifts with column 0.
  task clock_edge(input integer index);
    real now;
    real offset;
    real expected;
    integer column;
    begin
      now = $realtime;
      if (monitoring) begin
        if (now - last_enable_change < QUIET)
          error("clock edge within 5 ns of a scan enable change");
        if (enables !== 8'h00 && enables !== 8'hff)
          error("partition scan enables differ at a clock edge");
        if (enables[0] === 1'b1) begin
          shift_edges[index] = shift_edges[index] + 1;
          column = index < 8 ? index % 4 : 0;
          offset = wrap(now - last_test_rise);
          if (phase_offset < 0.0 && index == 0) phase_offset = offset;
          expected = wrap(phase_offset + PHASE_STEP * column);
          if (phase_offset >= 0.0 && (offset - expected > TOLERANCE || expected - offset > TOLERANCE))
            error("shift edge off its column's phase");
        end else begin
          capture_edges[index] = capture_edges[index] + 1;
          if (capture_edges[index] == 1) first_capture[index] = now;
          if (capture_edges[index] == 2) second_capture[index] = now;
        end
        last_edge = now;
      end
    end
  endtask

  genvar monitored;
  generate
    for (monitored = 0; monitored < CLOCKS; monitored = monitored + 1) begin : monitor
      always @(posedge clocks[monitored]) clock_edge(monitored);
    end
  endgenerate

  // scan_en reaches the flops only while every clock is low and has been
  // quiet for 5 ns
  always @(enables) begin
    if (monitoring) begin
      if ($realtime - last_edge < QUIET) error("scan enable changed within 5 ns of a clock edge");
      if (clocks !== {CLOCKS{1'b0}}) error("scan enable changed with a clock high");
      last_enable_change = $realtime;
    end
  end

  // One launch and one capture pulse, one core_clk period apart, at the same
  // times on every partition and the top, then the fabric_clk pair.
  task check_capture;
    begin
      for (clock = 0; clock < CLOCKS; clock = clock + 1) begin
        if (capture_edges[clock] != 2) begin
          $display("scan_sim: clock %0d took %0d capture pulses", clock, capture_edges[clock]);
          error("capture pulse count differs from two");
        end
      end
      for (clock = 1; clock < CLOCKS - 1; clock = clock + 1) begin
        if (first_capture[clock] != first_capture[0] || second_capture[clock] != second_capture[0])
          error("capture pulses not in the same cycles on every column");
      end
      if (second_capture[0] - first_capture[0] - CORE_PERIOD > TOLERANCE ||
          CORE_PERIOD - (second_capture[0] - first_capture[0]) > TOLERANCE)
        error("launch and capture pulses not one core_clk period apart");
      if (first_capture[CLOCKS-1] <= second_capture[0])
        error("fabric_clk capture not after the core_clk capture");
    end
  endtask

  task check_shift(input integer count);
    begin
      for (clock = 0; clock < CLOCKS; clock = clock + 1) begin
        if (shift_edges[clock] != count) begin
          $display("scan_sim: clock %0d took %0d shift edges for %0d", clock, shift_edges[clock], count);
          error("shift edge count differs between clocks");
        end
      end
    end
  endtask

  task dump_state(input [8*8-1:0] label, input integer index);
    begin
      read_state;
      $fwrite(out, "%0s %0d ", label, index);
      for (bit_index = 0; bit_index < `SCAN_FLOPS; bit_index = bit_index + 1)
        $fwrite(out, "%b", observed_state[bit_index]);
      $fwrite(out, "\n");
    end
  endtask

  // The controller runs on for a few shift edges after scan_en falls. They
  // are counted once, and every load then drops scan_en that many edges early.
  integer shifts = 0;
  integer overshoot;
  integer burst_start;
  integer last_seen;
  integer waited;
  always @(posedge dut.u_part0.clk) begin
    if (dut.u_part0.scan_en === 1'b1) shifts = shifts + 1;
  end

  task wait_stopped;
    begin
      waited = 0;
      while (enables !== 8'h00 && waited < 4000) begin
        #1 waited = waited + 1;
      end
      if (waited >= 4000) error("scan enable did not fall after scan_en");
    end
  endtask

  task wait_captured;
    begin
      waited = 0;
      while (capture_edges[CLOCKS-1] < 2 && waited < 4000) begin
        #1 waited = waited + 1;
      end
      #200;
    end
  endtask

  task calibrate;
    begin
      @(negedge test_clk);
      clear_counts;
      burst_start = shifts;
      scan_en = 1'b1;
      wait (shifts == burst_start + 20);
      #1 scan_en = 1'b0;
      wait_stopped;
      overshoot = shifts - burst_start - 20;
      check_shift(shifts - burst_start);
      clear_counts;
      wait_captured;
      check_capture;
      $display("scan_sim: %0d shift edges after scan_en falls, phase offset %0.3f ns", overshoot, phase_offset);
    end
  endtask

  // Sample k of scan_out is taken 1 ns after shift edge k of column 0, when
  // scan_in moves on to bit k.
  task shift(input integer load, input integer unload);
    begin
      @(negedge test_clk);
      clear_counts;
      burst_start = shifts;
      last_seen = 0;
      if (unload >= 0) $fdisplay(out, "unload %0d 0 %b", unload, scan_out);
      scan_in = stream[load*`SCAN_LENGTH];
      scan_en = 1'b1;
      while (scan_en === 1'b1 || enables !== 8'h00) begin
        wait (shifts - burst_start > last_seen || (scan_en === 1'b0 && enables === 8'h00));
        if (shifts - burst_start > last_seen) begin
          last_seen = shifts - burst_start;
          #1;
          if (last_seen < `SCAN_LENGTH) begin
            if (unload >= 0) $fdisplay(out, "unload %0d %0d %b", unload, last_seen, scan_out);
            scan_in = stream[load*`SCAN_LENGTH + last_seen];
          end
          if (last_seen == `SCAN_LENGTH - overshoot) scan_en = 1'b0;
        end
      end
      if (shifts - burst_start != `SCAN_LENGTH)
        $display("SCAN ERROR: %0d shift edges for a load of %0d", shifts - burst_start, `SCAN_LENGTH);
      check_shift(`SCAN_LENGTH);
      clear_counts;
    end
  endtask

  task pulse_core;
    begin
      #0.508625 ideal_core = 1'b1;
      #0.508625 ideal_core = 1'b0;
    end
  endtask

  task pulse_fabric;
    begin
      #1.25 ideal_fabric = 1'b1;
      #1.25 ideal_fabric = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("out=%s", out_name)) begin
      $display("SCAN ERROR: no +out=FILE");
      $finish;
    end
    out = $fopen(out_name, "w");
    $readmemb("state.mem", states);
    $readmemb("load.mem", stream);
    hold_macros;
    clear_counts;

    // both resets, then scan mode
    #100 rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #100 scan_mode = 1'b1;
    #200;

    if ($test$plusargs("reference")) begin
      // Every chain flop takes its pattern from the forced mux output on one
      // ideal edge, with scan_en high so that no clock gate holds a flop
      // back. The capture is two ideal core_clk pulses on every column and
      // the top, then two of fabric_clk, with every scan enable low.
      force_clocks;
      for (pattern = 0; pattern < `SCAN_PATTERNS; pattern = pattern + 1) begin
        @(negedge test_clk) scan_en = 1'b1;
        waited = 0;
        while (enables !== 8'hff && waited < 4000) begin
          #1 waited = waited + 1;
        end
        if (waited >= 4000) error("scan enable did not rise after scan_en");
        forced_state = states[pattern];
        force_state;
        #5 ideal_core = 1'b1;
        ideal_fabric = 1'b1;
        #5 ideal_core = 1'b0;
        ideal_fabric = 1'b0;
        release_state;
        #5 dump_state("load", pattern);
        scan_en = 1'b0;
        wait_stopped;
        #20;
        pulse_core;
        pulse_core;
        #5;
        pulse_fabric;
        pulse_fabric;
        #5 dump_state("capture", pattern);
        #1000;
      end
    end else begin
      monitoring = 1'b1;
      calibrate;
      if (overshoot < 0 || overshoot >= `SCAN_LENGTH) begin
        $display("SCAN ERROR: shift count calibration gave %0d", overshoot);
        $finish;
      end
      shift(0, -1);
      for (pattern = 0; pattern < `SCAN_PATTERNS; pattern = pattern + 1) begin
        #1 dump_state("load", pattern);
        wait_captured;
        check_capture;
        dump_state("capture", pattern);
        shift(pattern + 1, pattern);
      end
      $display("scan_sim: %0d clocking errors", errors);
    end
    $fclose(out);
    $display("SCAN DONE");
    $finish;
  end
endmodule
