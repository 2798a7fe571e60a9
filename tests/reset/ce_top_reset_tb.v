// Four-state reset check of ce_top with test_clk stopped and tap_trst_n held low
`timescale 1ns/1ps
module ce_top_reset_tb;
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;
  always #0.508625 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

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

  // A board in mission mode holds TCK and TRST* low.
  ce_top dut (
    .core_clk(core_clk), .fabric_clk(fabric_clk), .test_clk(1'b0), .rst_n(rst_n),
    .pil_tvalid(1'b0), .pil_tready(pil_tready), .pil_tdata(256'd0), .pil_tuser(16'd0), .pil_tlast(1'b0),
    .est_tvalid(est_tvalid), .est_tready(1'b1), .est_tdata(est_tdata), .est_tuser(est_tuser), .est_tlast(est_tlast),
    .ahb_hresetn(ahb_hresetn), .ahb_hsel(1'b0), .ahb_haddr(32'd0), .ahb_hwrite(1'b0), .ahb_htrans(2'b00),
    .ahb_hsize(3'b010), .ahb_hburst(3'b000), .ahb_hprot(4'b0011), .ahb_hmastlock(1'b0), .ahb_hwdata(32'd0),
    .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .ahb_irq(ahb_irq),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo(tap_tdo), .tap_trst_n(1'b0)
  );

  // fabric reset, 4 cycles at its minimum length
  initial begin
    repeat (4) @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
  end

  // TLAST counts only with TVALID, as AXI4-Stream defines it
  wire [6:0] control = {pil_tready, est_tvalid, est_tlast & est_tvalid, ahb_hreadyout, ahb_hresp, ahb_irq, tap_tdo};
  localparam [8*7*14-1:0] NAMES = {"pil_tready    ", "est_tvalid    ", "est_tlast     ", "ahb_hreadyout ",
                                   "ahb_hresp     ", "ahb_irq       ", "tap_tdo       "};

  integer cycle;
  integer bit_index;
  integer unknown = 0;

  // core reset, 16 cycles at its minimum length; outputs are judged from its
  // last cycle on, once the reset synchronizers have passed it
  initial begin
    for (cycle = 0; cycle < 16 + 600; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle == 16) rst_n = 1'b1;
      if (cycle >= 15) begin
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
          if (control[6 - bit_index] !== 1'b0 && control[6 - bit_index] !== 1'b1) begin
            if (unknown < 20)
              $display("unknown %s in cycle %0d", NAMES[8*14*(7 - bit_index) - 1 -: 8*14], cycle);
            unknown = unknown + 1;
          end
        end
      end
    end
    if (unknown == 0) $display("RESET PASS ce_top: 7 control outputs known for 601 cycles from the end of reset");
    else $display("RESET FAIL ce_top: %0d unknown control output samples", unknown);
    $finish;
  end
endmodule
