// Four-state reset check of ce_part: every control output known after reset
`timescale 1ns/1ps
module ce_part_reset_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #0.508625 clk = ~clk;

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
    .clk(clk), .rst_n(rst_n),
    .pil_tvalid(1'b0), .pil_tready(pil_tready), .pil_tdata(256'd0), .pil_tuser(16'd0), .pil_tlast(1'b0),
    .est_tvalid(est_tvalid), .est_tready(1'b1), .est_tdata(est_tdata), .est_tuser(est_tuser), .est_tlast(est_tlast),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(12'd0), .cfg_wdata(32'd0), .cfg_rdata(cfg_rdata), .cfg_ack(cfg_ack),
    .stat_busy(stat_busy), .stat_done(stat_done), .stat_error(stat_error),
    .nv_valid(1'b0), .nv_value(16'd0),
    .mbist_en(1'b0), .mbist_ce(1'b0), .mbist_we(1'b0), .mbist_addr(8'd0), .mbist_data(1'b0),
    .mbist_check(1'b0), .mbist_clear(1'b0), .mbist_fail(mbist_fail),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // control outputs, in a fixed order for the report
  // TLAST counts only with TVALID, as AXI4-Stream defines it
  wire [10:0] control = {pil_tready, est_tvalid, est_tlast & est_tvalid, cfg_ack, stat_busy, stat_done, stat_error, mbist_fail};
  localparam [8*11*12-1:0] NAMES = {"pil_tready  ", "est_tvalid  ", "est_tlast   ", "cfg_ack     ",
                                    "stat_busy   ", "stat_done   ", "stat_error  ", "mbist_fail3 ",
                                    "mbist_fail2 ", "mbist_fail1 ", "mbist_fail0 "};

  integer cycle;
  integer bit_index;
  integer unknown = 0;

  // The reset's minimum length is 16 cycles; outputs are judged from its last
  // cycle on, since a synchronous reset takes effect one edge after it.
  initial begin
    for (cycle = 0; cycle < 16 + 600; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 16) rst_n = 1'b1;
      if (cycle >= 15) begin
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin
          if (control[10 - bit_index] !== 1'b0 && control[10 - bit_index] !== 1'b1) begin
            if (unknown < 20)
              $display("unknown %s in cycle %0d", NAMES[8*12*(11 - bit_index) - 1 -: 8*12], cycle);
            unknown = unknown + 1;
          end
        end
      end
    end
    if (unknown == 0) $display("RESET PASS ce_part: 11 control outputs known for 601 cycles from the end of reset");
    else $display("RESET FAIL ce_part: %0d unknown control output samples", unknown);
    $finish;
  end
endmodule
