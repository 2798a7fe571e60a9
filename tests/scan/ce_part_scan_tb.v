// Scan load, capture and unload of ce_part, or with +reference the same capture from a forced state
`timescale 1ns/1ps
`include "scan_defines.vh"

module ce_part_scan_tb;
  reg clk = 1'b0;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'd0;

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
  reg [31:0]  cfg_wdata;
  reg [11:0]  cfg_addr;
  reg [15:0]  nv_value;
  reg [7:0]   mbist_addr;
  reg [11:0]  controls;
  integer word;
  initial begin
    for (word = 0; word < 8; word = word + 1) pil_tdata[32*word +: 32] = random_word(1'b0);
    pil_tuser = random_word(1'b0);
    cfg_wdata = random_word(1'b0);
    cfg_addr = random_word(1'b0);
    nv_value = random_word(1'b0);
    mbist_addr = random_word(1'b0);
    controls = random_word(1'b0);
  end

  wire         pil_tready;
  wire         est_tvalid;
  wire         est_tlast;
  wire [255:0] est_tdata;
  wire [31:0]  est_tuser;
  wire [31:0]  cfg_rdata;
  wire         cfg_ack;
  wire         stat_busy;
  wire         stat_done;
  wire         stat_error;
  wire [3:0]   mbist_fail;
  wire [7:0]   scan_out;

  ce_part dut (
    .clk(clk), .rst_n(1'b1),
    .pil_tvalid(controls[0]), .pil_tready(pil_tready), .pil_tdata(pil_tdata), .pil_tuser(pil_tuser),
    .pil_tlast(controls[1]),
    .est_tvalid(est_tvalid), .est_tready(controls[2]), .est_tdata(est_tdata), .est_tuser(est_tuser),
    .est_tlast(est_tlast),
    .cfg_req(controls[3]), .cfg_we(controls[4]), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata), .cfg_ack(cfg_ack),
    .stat_busy(stat_busy), .stat_done(stat_done), .stat_error(stat_error),
    .nv_valid(controls[5]), .nv_value(nv_value),
    .mbist_en(controls[6]), .mbist_ce(controls[7]), .mbist_we(controls[8]), .mbist_addr(mbist_addr),
    .mbist_data(controls[9]), .mbist_check(controls[10]), .mbist_clear(controls[11]),
    .mbist_fail(mbist_fail),
    .scan_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  reg [0:`SCAN_FLOPS-1] forced_state;
  reg [0:`SCAN_FLOPS-1] observed_state;
  `include "scan_flops.vh"

  reg [0:`SCAN_FLOPS-1] states [0:`SCAN_PATTERNS-1];
  reg [`SCAN_CHAINS-1:0] stream [0:(`SCAN_PATTERNS+1)*`SCAN_LENGTH-1];
  reg [8*512-1:0] out_name;
  integer out;
  integer bit_index;
  integer pattern;
  integer cycle;

  task dump_state(input [8*8-1:0] label, input integer index);
    begin
      read_state;
      $fwrite(out, "%0s %0d ", label, index);
      for (bit_index = 0; bit_index < `SCAN_FLOPS; bit_index = bit_index + 1)
        $fwrite(out, "%b", observed_state[bit_index]);
      $fwrite(out, "\n");
    end
  endtask

  // Shift at 100 MHz. scan_out is sampled and scan_in set in the middle of
  // the low phase, so sample k is the unload after k shift edges.
  task shift(input integer load, input integer unload);
    begin
      for (cycle = 0; cycle < `SCAN_LENGTH; cycle = cycle + 1) begin
        if (unload >= 0) $fdisplay(out, "unload %0d %0d %b", unload, cycle, scan_out);
        scan_in = stream[load*`SCAN_LENGTH + cycle];
        #5 clk = 1'b1;
        #5 clk = 1'b0;
      end
    end
  endtask

  // scan_en low, the launch and capture pulses of core_clk, scan_en high
  task capture(input integer index);
    begin
      #5 scan_en = 1'b0;
      #5;
      repeat (`SCAN_PULSES) begin
        #0.508625 clk = 1'b1;
        #0.508625 clk = 1'b0;
      end
      #5 dump_state("capture", index);
      scan_en = 1'b1;
      #5;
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
    #10;

    if ($test$plusargs("reference")) begin
      // every flop takes its state from the forced mux output on one shift edge
      for (pattern = 0; pattern < `SCAN_PATTERNS; pattern = pattern + 1) begin
        forced_state = states[pattern];
        force_state;
        #5 clk = 1'b1;
        #5 clk = 1'b0;
        release_state;
        #5 dump_state("load", pattern);
        capture(pattern);
      end
    end else begin
      shift(0, -1);
      for (pattern = 0; pattern < `SCAN_PATTERNS; pattern = pattern + 1) begin
        #5 dump_state("load", pattern);
        capture(pattern);
        shift(pattern + 1, pattern);
      end
    end
    $fclose(out);
    $display("SCAN DONE");
    $finish;
  end
endmodule
