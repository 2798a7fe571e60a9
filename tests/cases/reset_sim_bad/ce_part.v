// A ce_part whose pil_tready comes from a flop without reset, for the bad-input run of reset_sim.py
module ce_part (
  input clk, input rst_n,
  input pil_tvalid, output pil_tready, input [255:0] pil_tdata, input [15:0] pil_tuser, input pil_tlast,
  output est_tvalid, input est_tready, output [255:0] est_tdata, output [31:0] est_tuser, output est_tlast,
  input cfg_req, input cfg_we, input [11:0] cfg_addr, input [31:0] cfg_wdata, output [31:0] cfg_rdata, output cfg_ack,
  output stat_busy, output stat_done, output stat_error,
  input nv_valid, input [15:0] nv_value,
  input mbist_en, input mbist_ce, input mbist_we, input [7:0] mbist_addr, input mbist_data,
  input mbist_check, input mbist_clear, output [3:0] mbist_fail,
  input scan_mode, input scan_en, input [7:0] scan_in, output [7:0] scan_out
);
  wire ready_n;
  DFFHQNx1_ASAP7_75t_R u_ready (.QN(ready_n), .D(ready_n), .CLK(clk));
  INVx1_ASAP7_75t_R u_ready_out (.Y(pil_tready), .A(ready_n));
  assign est_tvalid = 1'b0;
  assign est_tdata = 256'd0;
  assign est_tuser = 32'd0;
  assign est_tlast = 1'b0;
  assign cfg_rdata = 32'd0;
  assign cfg_ack = 1'b0;
  assign stat_busy = 1'b0;
  assign stat_done = 1'b0;
  assign stat_error = 1'b0;
  assign mbist_fail = 4'd0;
  assign scan_out = 8'd0;
endmodule
