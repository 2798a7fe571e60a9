include = "signoff/ce_top.limits.toml"
design = "designs/ce_top.json"

[vars]
part_views = "build/ce_part/views"

[files]
synth = "build/ce_top/synth.v"
odb = "build/ce_top/final.odb"
gds = "build/ce_top/final.gds"

# partitions and the SRAMs inside them
[[macro]]
name = "ce_part"
lef = "$part_views/ce_part.lef"
gds = "$part_views/ce_part.gds"
lib = { slow = "$part_views/ce_part_slow.lib", typical = "$part_views/ce_part_typ.lib", fast = "$part_views/ce_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# the bench's test-mode run (tb/test_mode.svh), beside the runs in designs/ce_top.json
[[extra_bench]]
top = "ce_top_tb"
files = ["tb/bench_pkg.sv", "tb/ahb_master.sv", "tb/pilot_source.sv", "tb/estimate_sink.sv", "tb/tap_driver.sv", "tb/ce_top_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=testmode"]

# clocks and ports where the locked limits are silent
[[timing.clock]]
name = "shift_clk*"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "pil_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# modes
[[mode]]
name = "func"
sdc = ["constraints/ce_top/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ce_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ce_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_top/shift.sdc"]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously into the core reset synchronizer and released on core_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "mbist", "shift"]
reason = "test modes: the core reset synchronizer is the same as in func, and the tester holds rst_n released"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "configuration request, fabric_clk to core_clk, held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.command_write", "u_ahb_slave.command_addr", "u_ahb_slave.command_wdata"]
reason = "the command is held while request is high and read only after request has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_file.busy", "u_register_file.ready"]
reason = "bridge handshake levels, core_clk to fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_rdata", "u_register_file.response_error"]
reason = "the response is held from before the acknowledge until the next request and taken once the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.slot_done"]
reason = "slot-done level into the interrupt synchronizer, core_clk to fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "TEST_CTRL.BIST_START, test_clk to core_clk, a level held until cleared through the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done", "u_bist_control.fail"]
reason = "BIST status, core_clk to test_clk. The fail flags are registered two core_clk cycles before DONE rises, and each bit is bounded to one period, so a capture that sees DONE sees the final flags. Both then hold until BIST_START is cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.capture_done_q", "scan_en"]
reason = "test clock controller: capture done (core_clk) and the tester's scan_en into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.capture_request_q"]
reason = "test clock controller: capture request, fabric_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["test_clk"]
reason = "the shift counter samples test_clk on fabric_clk and starts on the sampled rising edge"

# scan
# The top's flops become scan flops after placement (flow/ce_top/scan_stitch.py),
# with SE on the test clock controller's scan enable, which scan_mode low holds
# at 0.
[[inserted]]
hold = { scan_mode = 0, scan_en = 0, "u_part*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains through the partitions with their lockup latches and scan_out retiming flops, and the scan enable tree are added after placement; the partitions' scan_in pins, tied low in the RTL, are rewired into the chains and read only while the partition's scan_en (the top's scan_enable, low whenever scan_mode is low) is high"

# ports that the interface leaves unused or constant (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "only ahb_haddr[17:0] is decoded; the interconnect's address map selects the slave by ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hmastlock", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, so HBURST, HMASTLOCK, HPROT and the NONSEQ/SEQ distinction in HTRANS[0] change nothing; HTRANS[1] marks a transfer"

[[allow]]
what = "unread_input"
names = ["pil_tuser[4]", "pil_tuser[5]", "pil_tuser[6]", "pil_tuser[7]", "pil_tuser[8]", "pil_tuser[9]", "pil_tuser[10]", "pil_tuser[11]", "pil_tuser[12]", "pil_tuser[13]", "pil_tuser[14]", "pil_tuser[15]"]
reason = "pil_tuser bits 15:4 are ignored at the top port (doc/interface.rst, pil_tuser table); the spine forwards bits 3:0"

[[allow]]
what = "constant_output"
names = ["est_tuser[29]", "est_tuser[30]", "est_tuser[31]"]
reason = "est_tuser bits 31:29 are zero"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at every change of shift clock (doc/scan.rst)"

# bumps: VDD and VSS in a checkerboard on a 50 um pitch, each a set of source
# points on the M9 straps under its whole pad, written by flow/ce_top/floorplan.py
[power.sources]
VDD = [["M9", 11.757, 25.66], ["M9", 11.757, 29.66], ["M9", 11.757, 33.66], ["M9", 11.757, 37.66], ["M9", 18.007, 25.66], ["M9", 18.007, 29.66], ["M9", 18.007, 33.66], ["M9", 18.007, 37.66], ["M9", 111.757, 25.66], ["M9", 111.757, 29.66], ["M9", 111.757, 33.66], ["M9", 111.757, 37.66], ["M9", 118.007, 25.66], ["M9", 118.007, 29.66], ["M9", 118.007, 33.66], ["M9", 118.007, 37.66], ["M9", 211.757, 25.66], ["M9", 211.757, 29.66], ["M9", 211.757, 33.66], ["M9", 211.757, 37.66], ["M9", 218.007, 25.66], ["M9", 218.007, 29.66], ["M9", 218.007, 33.66], ["M9", 218.007, 37.66], ["M9", 311.757, 25.66], ["M9", 311.757, 29.66], ["M9", 311.757, 33.66], ["M9", 311.757, 37.66], ["M9", 318.007, 25.66], ["M9", 318.007, 29.66], ["M9", 318.007, 33.66], ["M9", 318.007, 37.66], ["M9", 411.757, 25.66], ["M9", 411.757, 29.66], ["M9", 411.757, 33.66], ["M9", 411.757, 37.66], ["M9", 418.007, 25.66], ["M9", 418.007, 29.66], ["M9", 418.007, 33.66], ["M9", 418.007, 37.66], ["M9", 511.757, 25.66], ["M9", 511.757, 29.66], ["M9", 511.757, 33.66], ["M9", 511.757, 37.66], ["M9", 518.007, 25.66], ["M9", 518.007, 29.66], ["M9", 518.007, 33.66], ["M9", 518.007, 37.66], ["M9", 611.757, 25.66], ["M9", 611.757, 29.66], ["M9", 611.757, 33.66], ["M9", 611.757, 37.66], ["M9", 618.007, 25.66], ["M9", 618.007, 29.66], ["M9", 618.007, 33.66], ["M9", 618.007, 37.66], ["M9", 711.757, 25.66], ["M9", 711.757, 29.66], ["M9", 711.757, 33.66], ["M9", 711.757, 37.66], ["M9", 718.007, 25.66], ["M9", 718.007, 29.66], ["M9", 718.007, 33.66], ["M9", 718.007, 37.66], ["M9", 811.757, 25.66], ["M9", 811.757, 29.66], ["M9", 811.757, 33.66], ["M9", 811.757, 37.66], ["M9", 818.007, 25.66], ["M9", 818.007, 29.66], ["M9", 818.007, 33.66], ["M9", 818.007, 37.66], ["M9", 911.757, 25.66], ["M9", 911.757, 29.66], ["M9", 911.757, 33.66], ["M9", 911.757, 37.66], ["M9", 918.007, 25.66], ["M9", 918.007, 29.66], ["M9", 918.007, 33.66], ["M9", 918.007, 37.66], ["M9", 61.757, 75.66], ["M9", 61.757, 79.66], ["M9", 61.757, 83.66], ["M9", 61.757, 87.66], ["M9", 68.007, 75.66], ["M9", 68.007, 79.66], ["M9", 68.007, 83.66], ["M9", 68.007, 87.66], ["M9", 161.757, 75.66], ["M9", 161.757, 79.66], ["M9", 161.757, 83.66], ["M9", 161.757, 87.66], ["M9", 168.007, 75.66], ["M9", 168.007, 79.66], ["M9", 168.007, 83.66], ["M9", 168.007, 87.66], ["M9", 261.757, 75.66], ["M9", 261.757, 79.66], ["M9", 261.757, 83.66], ["M9", 261.757, 87.66], ["M9", 268.007, 75.66], ["M9", 268.007, 79.66], ["M9", 268.007, 83.66], ["M9", 268.007, 87.66], ["M9", 361.757, 75.66], ["M9", 361.757, 79.66], ["M9", 361.757, 83.66], ["M9", 361.757, 87.66], ["M9", 368.007, 75.66], ["M9", 368.007, 79.66], ["M9", 368.007, 83.66], ["M9", 368.007, 87.66], ["M9", 461.757, 75.66], ["M9", 461.757, 79.66], ["M9", 461.757, 83.66], ["M9", 461.757, 87.66], ["M9", 468.007, 75.66], ["M9", 468.007, 79.66], ["M9", 468.007, 83.66], ["M9", 468.007, 87.66], ["M9", 561.757, 75.66], ["M9", 561.757, 79.66], ["M9", 561.757, 83.66], ["M9", 561.757, 87.66], ["M9", 568.007, 75.66], ["M9", 568.007, 79.66], ["M9", 568.007, 83.66], ["M9", 568.007, 87.66], ["M9", 661.757, 75.66], ["M9", 661.757, 79.66], ["M9", 661.757, 83.66], ["M9", 661.757, 87.66], ["M9", 668.007, 75.66], ["M9", 668.007, 79.66], ["M9", 668.007, 83.66], ["M9", 668.007, 87.66], ["M9", 761.757, 75.66], ["M9", 761.757, 79.66], ["M9", 761.757, 83.66], ["M9", 761.757, 87.66], ["M9", 768.007, 75.66], ["M9", 768.007, 79.66], ["M9", 768.007, 83.66], ["M9", 768.007, 87.66], ["M9", 861.757, 75.66], ["M9", 861.757, 79.66], ["M9", 861.757, 83.66], ["M9", 861.757, 87.66], ["M9", 868.007, 75.66], ["M9", 868.007, 79.66], ["M9", 868.007, 83.66], ["M9", 868.007, 87.66], ["M9", 11.757, 125.66], ["M9", 11.757, 129.66], ["M9", 11.757, 133.66], ["M9", 11.757, 137.66], ["M9", 18.007, 125.66], ["M9", 18.007, 129.66], ["M9", 18.007, 133.66], ["M9", 18.007, 137.66], ["M9", 111.757, 125.66], ["M9", 111.757, 129.66], ["M9", 111.757, 133.66], ["M9", 111.757, 137.66], ["M9", 118.007, 125.66], ["M9", 118.007, 129.66], ["M9", 118.007, 133.66], ["M9", 118.007, 137.66], ["M9", 211.757, 125.66], ["M9", 211.757, 129.66], ["M9", 211.757, 133.66], ["M9", 211.757, 137.66], ["M9", 218.007, 125.66], ["M9", 218.007, 129.66], ["M9", 218.007, 133.66], ["M9", 218.007, 137.66], ["M9", 311.757, 125.66], ["M9", 311.757, 129.66], ["M9", 311.757, 133.66], ["M9", 311.757, 137.66], ["M9", 318.007, 125.66], ["M9", 318.007, 129.66], ["M9", 318.007, 133.66], ["M9", 318.007, 137.66], ["M9", 411.757, 125.66], ["M9", 411.757, 129.66], ["M9", 411.757, 133.66], ["M9", 411.757, 137.66], ["M9", 418.007, 125.66], ["M9", 418.007, 129.66], ["M9", 418.007, 133.66], ["M9", 418.007, 137.66], ["M9", 511.757, 125.66], ["M9", 511.757, 129.66], ["M9", 511.757, 133.66], ["M9", 511.757, 137.66], ["M9", 518.007, 125.66], ["M9", 518.007, 129.66], ["M9", 518.007, 133.66], ["M9", 518.007, 137.66], ["M9", 611.757, 125.66], ["M9", 611.757, 129.66], ["M9", 611.757, 133.66], ["M9", 611.757, 137.66], ["M9", 618.007, 125.66], ["M9", 618.007, 129.66], ["M9", 618.007, 133.66], ["M9", 618.007, 137.66], ["M9", 711.757, 125.66], ["M9", 711.757, 129.66], ["M9", 711.757, 133.66], ["M9", 711.757, 137.66], ["M9", 718.007, 125.66], ["M9", 718.007, 129.66], ["M9", 718.007, 133.66], ["M9", 718.007, 137.66], ["M9", 811.757, 125.66], ["M9", 811.757, 129.66], ["M9", 811.757, 133.66], ["M9", 811.757, 137.66], ["M9", 818.007, 125.66], ["M9", 818.007, 129.66], ["M9", 818.007, 133.66], ["M9", 818.007, 137.66], ["M9", 911.757, 125.66], ["M9", 911.757, 129.66], ["M9", 911.757, 133.66], ["M9", 911.757, 137.66], ["M9", 918.007, 125.66], ["M9", 918.007, 129.66], ["M9", 918.007, 133.66], ["M9", 918.007, 137.66], ["M9", 61.757, 175.66], ["M9", 61.757, 179.66], ["M9", 61.757, 183.66], ["M9", 61.757, 187.66], ["M9", 68.007, 175.66], ["M9", 68.007, 179.66], ["M9", 68.007, 183.66], ["M9", 68.007, 187.66], ["M9", 161.757, 175.66], ["M9", 161.757, 179.66], ["M9", 161.757, 183.66], ["M9", 161.757, 187.66], ["M9", 168.007, 175.66], ["M9", 168.007, 179.66], ["M9", 168.007, 183.66], ["M9", 168.007, 187.66], ["M9", 261.757, 175.66], ["M9", 261.757, 179.66], ["M9", 261.757, 183.66], ["M9", 261.757, 187.66], ["M9", 268.007, 175.66], ["M9", 268.007, 179.66], ["M9", 268.007, 183.66], ["M9", 268.007, 187.66], ["M9", 361.757, 175.66], ["M9", 361.757, 179.66], ["M9", 361.757, 183.66], ["M9", 361.757, 187.66], ["M9", 368.007, 175.66], ["M9", 368.007, 179.66], ["M9", 368.007, 183.66], ["M9", 368.007, 187.66], ["M9", 461.757, 175.66], ["M9", 461.757, 179.66], ["M9", 461.757, 183.66], ["M9", 461.757, 187.66], ["M9", 468.007, 175.66], ["M9", 468.007, 179.66], ["M9", 468.007, 183.66], ["M9", 468.007, 187.66], ["M9", 561.757, 175.66], ["M9", 561.757, 179.66], ["M9", 561.757, 183.66], ["M9", 561.757, 187.66], ["M9", 568.007, 175.66], ["M9", 568.007, 179.66], ["M9", 568.007, 183.66], ["M9", 568.007, 187.66], ["M9", 661.757, 175.66], ["M9", 661.757, 179.66], ["M9", 661.757, 183.66], ["M9", 661.757, 187.66], ["M9", 668.007, 175.66], ["M9", 668.007, 179.66], ["M9", 668.007, 183.66], ["M9", 668.007, 187.66], ["M9", 761.757, 175.66], ["M9", 761.757, 179.66], ["M9", 761.757, 183.66], ["M9", 761.757, 187.66], ["M9", 768.007, 175.66], ["M9", 768.007, 179.66], ["M9", 768.007, 183.66], ["M9", 768.007, 187.66], ["M9", 861.757, 175.66], ["M9", 861.757, 179.66], ["M9", 861.757, 183.66], ["M9", 861.757, 187.66], ["M9", 868.007, 175.66], ["M9", 868.007, 179.66], ["M9", 868.007, 183.66], ["M9", 868.007, 187.66], ["M9", 11.757, 225.66], ["M9", 11.757, 229.66], ["M9", 11.757, 233.66], ["M9", 11.757, 237.66], ["M9", 18.007, 225.66], ["M9", 18.007, 229.66], ["M9", 18.007, 233.66], ["M9", 18.007, 237.66], ["M9", 111.757, 225.66], ["M9", 111.757, 229.66], ["M9", 111.757, 233.66], ["M9", 111.757, 237.66], ["M9", 118.007, 225.66], ["M9", 118.007, 229.66], ["M9", 118.007, 233.66], ["M9", 118.007, 237.66], ["M9", 211.757, 225.66], ["M9", 211.757, 229.66], ["M9", 211.757, 233.66], ["M9", 211.757, 237.66], ["M9", 218.007, 225.66], ["M9", 218.007, 229.66], ["M9", 218.007, 233.66], ["M9", 218.007, 237.66], ["M9", 311.757, 225.66], ["M9", 311.757, 229.66], ["M9", 311.757, 233.66], ["M9", 311.757, 237.66], ["M9", 318.007, 225.66], ["M9", 318.007, 229.66], ["M9", 318.007, 233.66], ["M9", 318.007, 237.66], ["M9", 411.757, 225.66], ["M9", 411.757, 229.66], ["M9", 411.757, 233.66], ["M9", 411.757, 237.66], ["M9", 418.007, 225.66], ["M9", 418.007, 229.66], ["M9", 418.007, 233.66], ["M9", 418.007, 237.66], ["M9", 511.757, 225.66], ["M9", 511.757, 229.66], ["M9", 511.757, 233.66], ["M9", 511.757, 237.66], ["M9", 518.007, 225.66], ["M9", 518.007, 229.66], ["M9", 518.007, 233.66], ["M9", 518.007, 237.66], ["M9", 611.757, 225.66], ["M9", 611.757, 229.66], ["M9", 611.757, 233.66], ["M9", 611.757, 237.66], ["M9", 618.007, 225.66], ["M9", 618.007, 229.66], ["M9", 618.007, 233.66], ["M9", 618.007, 237.66], ["M9", 711.757, 225.66], ["M9", 711.757, 229.66], ["M9", 711.757, 233.66], ["M9", 711.757, 237.66], ["M9", 718.007, 225.66], ["M9", 718.007, 229.66], ["M9", 718.007, 233.66], ["M9", 718.007, 237.66], ["M9", 811.757, 225.66], ["M9", 811.757, 229.66], ["M9", 811.757, 233.66], ["M9", 811.757, 237.66], ["M9", 818.007, 225.66], ["M9", 818.007, 229.66], ["M9", 818.007, 233.66], ["M9", 818.007, 237.66], ["M9", 911.757, 225.66], ["M9", 911.757, 229.66], ["M9", 911.757, 233.66], ["M9", 911.757, 237.66], ["M9", 918.007, 225.66], ["M9", 918.007, 229.66], ["M9", 918.007, 233.66], ["M9", 918.007, 237.66], ["M9", 61.757, 275.66], ["M9", 61.757, 279.66], ["M9", 61.757, 283.66], ["M9", 61.757, 287.66], ["M9", 68.007, 275.66], ["M9", 68.007, 279.66], ["M9", 68.007, 283.66], ["M9", 68.007, 287.66], ["M9", 161.757, 275.66], ["M9", 161.757, 279.66], ["M9", 161.757, 283.66], ["M9", 161.757, 287.66], ["M9", 168.007, 275.66], ["M9", 168.007, 279.66], ["M9", 168.007, 283.66], ["M9", 168.007, 287.66], ["M9", 261.757, 275.66], ["M9", 261.757, 279.66], ["M9", 261.757, 283.66], ["M9", 261.757, 287.66], ["M9", 268.007, 275.66], ["M9", 268.007, 279.66], ["M9", 268.007, 283.66], ["M9", 268.007, 287.66], ["M9", 361.757, 275.66], ["M9", 361.757, 279.66], ["M9", 361.757, 283.66], ["M9", 361.757, 287.66], ["M9", 368.007, 275.66], ["M9", 368.007, 279.66], ["M9", 368.007, 283.66], ["M9", 368.007, 287.66], ["M9", 461.757, 275.66], ["M9", 461.757, 279.66], ["M9", 461.757, 283.66], ["M9", 461.757, 287.66], ["M9", 468.007, 275.66], ["M9", 468.007, 279.66], ["M9", 468.007, 283.66], ["M9", 468.007, 287.66], ["M9", 561.757, 275.66], ["M9", 561.757, 279.66], ["M9", 561.757, 283.66], ["M9", 561.757, 287.66], ["M9", 568.007, 275.66], ["M9", 568.007, 279.66], ["M9", 568.007, 283.66], ["M9", 568.007, 287.66], ["M9", 661.757, 275.66], ["M9", 661.757, 279.66], ["M9", 661.757, 283.66], ["M9", 661.757, 287.66], ["M9", 668.007, 275.66], ["M9", 668.007, 279.66], ["M9", 668.007, 283.66], ["M9", 668.007, 287.66], ["M9", 761.757, 275.66], ["M9", 761.757, 279.66], ["M9", 761.757, 283.66], ["M9", 761.757, 287.66], ["M9", 768.007, 275.66], ["M9", 768.007, 279.66], ["M9", 768.007, 283.66], ["M9", 768.007, 287.66], ["M9", 861.757, 275.66], ["M9", 861.757, 279.66], ["M9", 861.757, 283.66], ["M9", 861.757, 287.66], ["M9", 868.007, 275.66], ["M9", 868.007, 279.66], ["M9", 868.007, 283.66], ["M9", 868.007, 287.66], ["M9", 11.757, 325.66], ["M9", 11.757, 329.66], ["M9", 11.757, 333.66], ["M9", 11.757, 337.66], ["M9", 18.007, 325.66], ["M9", 18.007, 329.66], ["M9", 18.007, 333.66], ["M9", 18.007, 337.66], ["M9", 111.757, 325.66], ["M9", 111.757, 329.66], ["M9", 111.757, 333.66], ["M9", 111.757, 337.66], ["M9", 118.007, 325.66], ["M9", 118.007, 329.66], ["M9", 118.007, 333.66], ["M9", 118.007, 337.66], ["M9", 211.757, 325.66], ["M9", 211.757, 329.66], ["M9", 211.757, 333.66], ["M9", 211.757, 337.66], ["M9", 218.007, 325.66], ["M9", 218.007, 329.66], ["M9", 218.007, 333.66], ["M9", 218.007, 337.66], ["M9", 311.757, 325.66], ["M9", 311.757, 329.66], ["M9", 311.757, 333.66], ["M9", 311.757, 337.66], ["M9", 318.007, 325.66], ["M9", 318.007, 329.66], ["M9", 318.007, 333.66], ["M9", 318.007, 337.66], ["M9", 411.757, 325.66], ["M9", 411.757, 329.66], ["M9", 411.757, 333.66], ["M9", 411.757, 337.66], ["M9", 418.007, 325.66], ["M9", 418.007, 329.66], ["M9", 418.007, 333.66], ["M9", 418.007, 337.66], ["M9", 511.757, 325.66], ["M9", 511.757, 329.66], ["M9", 511.757, 333.66], ["M9", 511.757, 337.66], ["M9", 518.007, 325.66], ["M9", 518.007, 329.66], ["M9", 518.007, 333.66], ["M9", 518.007, 337.66], ["M9", 611.757, 325.66], ["M9", 611.757, 329.66], ["M9", 611.757, 333.66], ["M9", 611.757, 337.66], ["M9", 618.007, 325.66], ["M9", 618.007, 329.66], ["M9", 618.007, 333.66], ["M9", 618.007, 337.66], ["M9", 711.757, 325.66], ["M9", 711.757, 329.66], ["M9", 711.757, 333.66], ["M9", 711.757, 337.66], ["M9", 718.007, 325.66], ["M9", 718.007, 329.66], ["M9", 718.007, 333.66], ["M9", 718.007, 337.66], ["M9", 811.757, 325.66], ["M9", 811.757, 329.66], ["M9", 811.757, 333.66], ["M9", 811.757, 337.66], ["M9", 818.007, 325.66], ["M9", 818.007, 329.66], ["M9", 818.007, 333.66], ["M9", 818.007, 337.66], ["M9", 911.757, 325.66], ["M9", 911.757, 329.66], ["M9", 911.757, 333.66], ["M9", 911.757, 337.66], ["M9", 918.007, 325.66], ["M9", 918.007, 329.66], ["M9", 918.007, 333.66], ["M9", 918.007, 337.66], ["M9", 61.757, 375.66], ["M9", 61.757, 379.66], ["M9", 61.757, 383.66], ["M9", 61.757, 387.66], ["M9", 68.007, 375.66], ["M9", 68.007, 379.66], ["M9", 68.007, 383.66], ["M9", 68.007, 387.66], ["M9", 161.757, 375.66], ["M9", 161.757, 379.66], ["M9", 161.757, 383.66], ["M9", 161.757, 387.66], ["M9", 168.007, 375.66], ["M9", 168.007, 379.66], ["M9", 168.007, 383.66], ["M9", 168.007, 387.66], ["M9", 261.757, 375.66], ["M9", 261.757, 379.66], ["M9", 261.757, 383.66], ["M9", 261.757, 387.66], ["M9", 268.007, 375.66], ["M9", 268.007, 379.66], ["M9", 268.007, 383.66], ["M9", 268.007, 387.66], ["M9", 361.757, 375.66], ["M9", 361.757, 379.66], ["M9", 361.757, 383.66], ["M9", 361.757, 387.66], ["M9", 368.007, 375.66], ["M9", 368.007, 379.66], ["M9", 368.007, 383.66], ["M9", 368.007, 387.66], ["M9", 461.757, 375.66], ["M9", 461.757, 379.66], ["M9", 461.757, 383.66], ["M9", 461.757, 387.66], ["M9", 468.007, 375.66], ["M9", 468.007, 379.66], ["M9", 468.007, 383.66], ["M9", 468.007, 387.66], ["M9", 561.757, 375.66], ["M9", 561.757, 379.66], ["M9", 561.757, 383.66], ["M9", 561.757, 387.66], ["M9", 568.007, 375.66], ["M9", 568.007, 379.66], ["M9", 568.007, 383.66], ["M9", 568.007, 387.66], ["M9", 661.757, 375.66], ["M9", 661.757, 379.66], ["M9", 661.757, 383.66], ["M9", 661.757, 387.66], ["M9", 668.007, 375.66], ["M9", 668.007, 379.66], ["M9", 668.007, 383.66], ["M9", 668.007, 387.66], ["M9", 761.757, 375.66], ["M9", 761.757, 379.66], ["M9", 761.757, 383.66], ["M9", 761.757, 387.66], ["M9", 768.007, 375.66], ["M9", 768.007, 379.66], ["M9", 768.007, 383.66], ["M9", 768.007, 387.66], ["M9", 861.757, 375.66], ["M9", 861.757, 379.66], ["M9", 861.757, 383.66], ["M9", 861.757, 387.66], ["M9", 868.007, 375.66], ["M9", 868.007, 379.66], ["M9", 868.007, 383.66], ["M9", 868.007, 387.66], ["M9", 11.757, 425.66], ["M9", 11.757, 429.66], ["M9", 11.757, 433.66], ["M9", 11.757, 437.66], ["M9", 18.007, 425.66], ["M9", 18.007, 429.66], ["M9", 18.007, 433.66], ["M9", 18.007, 437.66], ["M9", 111.757, 425.66], ["M9", 111.757, 429.66], ["M9", 111.757, 433.66], ["M9", 111.757, 437.66], ["M9", 118.007, 425.66], ["M9", 118.007, 429.66], ["M9", 118.007, 433.66], ["M9", 118.007, 437.66], ["M9", 211.757, 425.66], ["M9", 211.757, 429.66], ["M9", 211.757, 433.66], ["M9", 211.757, 437.66], ["M9", 218.007, 425.66], ["M9", 218.007, 429.66], ["M9", 218.007, 433.66], ["M9", 218.007, 437.66], ["M9", 311.757, 425.66], ["M9", 311.757, 429.66], ["M9", 311.757, 433.66], ["M9", 311.757, 437.66], ["M9", 318.007, 425.66], ["M9", 318.007, 429.66], ["M9", 318.007, 433.66], ["M9", 318.007, 437.66], ["M9", 411.757, 425.66], ["M9", 411.757, 429.66], ["M9", 411.757, 433.66], ["M9", 411.757, 437.66], ["M9", 418.007, 425.66], ["M9", 418.007, 429.66], ["M9", 418.007, 433.66], ["M9", 418.007, 437.66], ["M9", 511.757, 425.66], ["M9", 511.757, 429.66], ["M9", 511.757, 433.66], ["M9", 511.757, 437.66], ["M9", 518.007, 425.66], ["M9", 518.007, 429.66], ["M9", 518.007, 433.66], ["M9", 518.007, 437.66], ["M9", 611.757, 425.66], ["M9", 611.757, 429.66], ["M9", 611.757, 433.66], ["M9", 611.757, 437.66], ["M9", 618.007, 425.66], ["M9", 618.007, 429.66], ["M9", 618.007, 433.66], ["M9", 618.007, 437.66], ["M9", 711.757, 425.66], ["M9", 711.757, 429.66], ["M9", 711.757, 433.66], ["M9", 711.757, 437.66], ["M9", 718.007, 425.66], ["M9", 718.007, 429.66], ["M9", 718.007, 433.66], ["M9", 718.007, 437.66], ["M9", 811.757, 425.66], ["M9", 811.757, 429.66], ["M9", 811.757, 433.66], ["M9", 811.757, 437.66], ["M9", 818.007, 425.66], ["M9", 818.007, 429.66], ["M9", 818.007, 433.66], ["M9", 818.007, 437.66], ["M9", 911.757, 425.66], ["M9", 911.757, 429.66], ["M9", 911.757, 433.66], ["M9", 911.757, 437.66], ["M9", 918.007, 425.66], ["M9", 918.007, 429.66], ["M9", 918.007, 433.66], ["M9", 918.007, 437.66]]
VSS = [["M9", 58.632, 25.66], ["M9", 58.632, 29.66], ["M9", 58.632, 33.66], ["M9", 58.632, 37.66], ["M9", 64.882, 25.66], ["M9", 64.882, 29.66], ["M9", 64.882, 33.66], ["M9", 64.882, 37.66], ["M9", 158.632, 25.66], ["M9", 158.632, 29.66], ["M9", 158.632, 33.66], ["M9", 158.632, 37.66], ["M9", 164.882, 25.66], ["M9", 164.882, 29.66], ["M9", 164.882, 33.66], ["M9", 164.882, 37.66], ["M9", 258.632, 25.66], ["M9", 258.632, 29.66], ["M9", 258.632, 33.66], ["M9", 258.632, 37.66], ["M9", 264.882, 25.66], ["M9", 264.882, 29.66], ["M9", 264.882, 33.66], ["M9", 264.882, 37.66], ["M9", 358.632, 25.66], ["M9", 358.632, 29.66], ["M9", 358.632, 33.66], ["M9", 358.632, 37.66], ["M9", 364.882, 25.66], ["M9", 364.882, 29.66], ["M9", 364.882, 33.66], ["M9", 364.882, 37.66], ["M9", 458.632, 25.66], ["M9", 458.632, 29.66], ["M9", 458.632, 33.66], ["M9", 458.632, 37.66], ["M9", 464.882, 25.66], ["M9", 464.882, 29.66], ["M9", 464.882, 33.66], ["M9", 464.882, 37.66], ["M9", 558.632, 25.66], ["M9", 558.632, 29.66], ["M9", 558.632, 33.66], ["M9", 558.632, 37.66], ["M9", 564.882, 25.66], ["M9", 564.882, 29.66], ["M9", 564.882, 33.66], ["M9", 564.882, 37.66], ["M9", 658.632, 25.66], ["M9", 658.632, 29.66], ["M9", 658.632, 33.66], ["M9", 658.632, 37.66], ["M9", 664.882, 25.66], ["M9", 664.882, 29.66], ["M9", 664.882, 33.66], ["M9", 664.882, 37.66], ["M9", 758.632, 25.66], ["M9", 758.632, 29.66], ["M9", 758.632, 33.66], ["M9", 758.632, 37.66], ["M9", 764.882, 25.66], ["M9", 764.882, 29.66], ["M9", 764.882, 33.66], ["M9", 764.882, 37.66], ["M9", 858.632, 25.66], ["M9", 858.632, 29.66], ["M9", 858.632, 33.66], ["M9", 858.632, 37.66], ["M9", 864.882, 25.66], ["M9", 864.882, 29.66], ["M9", 864.882, 33.66], ["M9", 864.882, 37.66], ["M9", 8.632, 75.66], ["M9", 8.632, 79.66], ["M9", 8.632, 83.66], ["M9", 8.632, 87.66], ["M9", 14.882, 75.66], ["M9", 14.882, 79.66], ["M9", 14.882, 83.66], ["M9", 14.882, 87.66], ["M9", 108.632, 75.66], ["M9", 108.632, 79.66], ["M9", 108.632, 83.66], ["M9", 108.632, 87.66], ["M9", 114.882, 75.66], ["M9", 114.882, 79.66], ["M9", 114.882, 83.66], ["M9", 114.882, 87.66], ["M9", 208.632, 75.66], ["M9", 208.632, 79.66], ["M9", 208.632, 83.66], ["M9", 208.632, 87.66], ["M9", 214.882, 75.66], ["M9", 214.882, 79.66], ["M9", 214.882, 83.66], ["M9", 214.882, 87.66], ["M9", 308.632, 75.66], ["M9", 308.632, 79.66], ["M9", 308.632, 83.66], ["M9", 308.632, 87.66], ["M9", 314.882, 75.66], ["M9", 314.882, 79.66], ["M9", 314.882, 83.66], ["M9", 314.882, 87.66], ["M9", 408.632, 75.66], ["M9", 408.632, 79.66], ["M9", 408.632, 83.66], ["M9", 408.632, 87.66], ["M9", 414.882, 75.66], ["M9", 414.882, 79.66], ["M9", 414.882, 83.66], ["M9", 414.882, 87.66], ["M9", 508.632, 75.66], ["M9", 508.632, 79.66], ["M9", 508.632, 83.66], ["M9", 508.632, 87.66], ["M9", 514.882, 75.66], ["M9", 514.882, 79.66], ["M9", 514.882, 83.66], ["M9", 514.882, 87.66], ["M9", 608.632, 75.66], ["M9", 608.632, 79.66], ["M9", 608.632, 83.66], ["M9", 608.632, 87.66], ["M9", 614.882, 75.66], ["M9", 614.882, 79.66], ["M9", 614.882, 83.66], ["M9", 614.882, 87.66], ["M9", 708.632, 75.66], ["M9", 708.632, 79.66], ["M9", 708.632, 83.66], ["M9", 708.632, 87.66], ["M9", 714.882, 75.66], ["M9", 714.882, 79.66], ["M9", 714.882, 83.66], ["M9", 714.882, 87.66], ["M9", 808.632, 75.66], ["M9", 808.632, 79.66], ["M9", 808.632, 83.66], ["M9", 808.632, 87.66], ["M9", 814.882, 75.66], ["M9", 814.882, 79.66], ["M9", 814.882, 83.66], ["M9", 814.882, 87.66], ["M9", 908.632, 75.66], ["M9", 908.632, 79.66], ["M9", 908.632, 83.66], ["M9", 908.632, 87.66], ["M9", 914.882, 75.66], ["M9", 914.882, 79.66], ["M9", 914.882, 83.66], ["M9", 914.882, 87.66], ["M9", 58.632, 125.66], ["M9", 58.632, 129.66], ["M9", 58.632, 133.66], ["M9", 58.632, 137.66], ["M9", 64.882, 125.66], ["M9", 64.882, 129.66], ["M9", 64.882, 133.66], ["M9", 64.882, 137.66], ["M9", 158.632, 125.66], ["M9", 158.632, 129.66], ["M9", 158.632, 133.66], ["M9", 158.632, 137.66], ["M9", 164.882, 125.66], ["M9", 164.882, 129.66], ["M9", 164.882, 133.66], ["M9", 164.882, 137.66], ["M9", 258.632, 125.66], ["M9", 258.632, 129.66], ["M9", 258.632, 133.66], ["M9", 258.632, 137.66], ["M9", 264.882, 125.66], ["M9", 264.882, 129.66], ["M9", 264.882, 133.66], ["M9", 264.882, 137.66], ["M9", 358.632, 125.66], ["M9", 358.632, 129.66], ["M9", 358.632, 133.66], ["M9", 358.632, 137.66], ["M9", 364.882, 125.66], ["M9", 364.882, 129.66], ["M9", 364.882, 133.66], ["M9", 364.882, 137.66], ["M9", 458.632, 125.66], ["M9", 458.632, 129.66], ["M9", 458.632, 133.66], ["M9", 458.632, 137.66], ["M9", 464.882, 125.66], ["M9", 464.882, 129.66], ["M9", 464.882, 133.66], ["M9", 464.882, 137.66], ["M9", 558.632, 125.66], ["M9", 558.632, 129.66], ["M9", 558.632, 133.66], ["M9", 558.632, 137.66], ["M9", 564.882, 125.66], ["M9", 564.882, 129.66], ["M9", 564.882, 133.66], ["M9", 564.882, 137.66], ["M9", 658.632, 125.66], ["M9", 658.632, 129.66], ["M9", 658.632, 133.66], ["M9", 658.632, 137.66], ["M9", 664.882, 125.66], ["M9", 664.882, 129.66], ["M9", 664.882, 133.66], ["M9", 664.882, 137.66], ["M9", 758.632, 125.66], ["M9", 758.632, 129.66], ["M9", 758.632, 133.66], ["M9", 758.632, 137.66], ["M9", 764.882, 125.66], ["M9", 764.882, 129.66], ["M9", 764.882, 133.66], ["M9", 764.882, 137.66], ["M9", 858.632, 125.66], ["M9", 858.632, 129.66], ["M9", 858.632, 133.66], ["M9", 858.632, 137.66], ["M9", 864.882, 125.66], ["M9", 864.882, 129.66], ["M9", 864.882, 133.66], ["M9", 864.882, 137.66], ["M9", 8.632, 175.66], ["M9", 8.632, 179.66], ["M9", 8.632, 183.66], ["M9", 8.632, 187.66], ["M9", 14.882, 175.66], ["M9", 14.882, 179.66], ["M9", 14.882, 183.66], ["M9", 14.882, 187.66], ["M9", 108.632, 175.66], ["M9", 108.632, 179.66], ["M9", 108.632, 183.66], ["M9", 108.632, 187.66], ["M9", 114.882, 175.66], ["M9", 114.882, 179.66], ["M9", 114.882, 183.66], ["M9", 114.882, 187.66], ["M9", 208.632, 175.66], ["M9", 208.632, 179.66], ["M9", 208.632, 183.66], ["M9", 208.632, 187.66], ["M9", 214.882, 175.66], ["M9", 214.882, 179.66], ["M9", 214.882, 183.66], ["M9", 214.882, 187.66], ["M9", 308.632, 175.66], ["M9", 308.632, 179.66], ["M9", 308.632, 183.66], ["M9", 308.632, 187.66], ["M9", 314.882, 175.66], ["M9", 314.882, 179.66], ["M9", 314.882, 183.66], ["M9", 314.882, 187.66], ["M9", 408.632, 175.66], ["M9", 408.632, 179.66], ["M9", 408.632, 183.66], ["M9", 408.632, 187.66], ["M9", 414.882, 175.66], ["M9", 414.882, 179.66], ["M9", 414.882, 183.66], ["M9", 414.882, 187.66], ["M9", 508.632, 175.66], ["M9", 508.632, 179.66], ["M9", 508.632, 183.66], ["M9", 508.632, 187.66], ["M9", 514.882, 175.66], ["M9", 514.882, 179.66], ["M9", 514.882, 183.66], ["M9", 514.882, 187.66], ["M9", 608.632, 175.66], ["M9", 608.632, 179.66], ["M9", 608.632, 183.66], ["M9", 608.632, 187.66], ["M9", 614.882, 175.66], ["M9", 614.882, 179.66], ["M9", 614.882, 183.66], ["M9", 614.882, 187.66], ["M9", 708.632, 175.66], ["M9", 708.632, 179.66], ["M9", 708.632, 183.66], ["M9", 708.632, 187.66], ["M9", 714.882, 175.66], ["M9", 714.882, 179.66], ["M9", 714.882, 183.66], ["M9", 714.882, 187.66], ["M9", 808.632, 175.66], ["M9", 808.632, 179.66], ["M9", 808.632, 183.66], ["M9", 808.632, 187.66], ["M9", 814.882, 175.66], ["M9", 814.882, 179.66], ["M9", 814.882, 183.66], ["M9", 814.882, 187.66], ["M9", 908.632, 175.66], ["M9", 908.632, 179.66], ["M9", 908.632, 183.66], ["M9", 908.632, 187.66], ["M9", 914.882, 175.66], ["M9", 914.882, 179.66], ["M9", 914.882, 183.66], ["M9", 914.882, 187.66], ["M9", 58.632, 225.66], ["M9", 58.632, 229.66], ["M9", 58.632, 233.66], ["M9", 58.632, 237.66], ["M9", 64.882, 225.66], ["M9", 64.882, 229.66], ["M9", 64.882, 233.66], ["M9", 64.882, 237.66], ["M9", 158.632, 225.66], ["M9", 158.632, 229.66], ["M9", 158.632, 233.66], ["M9", 158.632, 237.66], ["M9", 164.882, 225.66], ["M9", 164.882, 229.66], ["M9", 164.882, 233.66], ["M9", 164.882, 237.66], ["M9", 258.632, 225.66], ["M9", 258.632, 229.66], ["M9", 258.632, 233.66], ["M9", 258.632, 237.66], ["M9", 264.882, 225.66], ["M9", 264.882, 229.66], ["M9", 264.882, 233.66], ["M9", 264.882, 237.66], ["M9", 358.632, 225.66], ["M9", 358.632, 229.66], ["M9", 358.632, 233.66], ["M9", 358.632, 237.66], ["M9", 364.882, 225.66], ["M9", 364.882, 229.66], ["M9", 364.882, 233.66], ["M9", 364.882, 237.66], ["M9", 458.632, 225.66], ["M9", 458.632, 229.66], ["M9", 458.632, 233.66], ["M9", 458.632, 237.66], ["M9", 464.882, 225.66], ["M9", 464.882, 229.66], ["M9", 464.882, 233.66], ["M9", 464.882, 237.66], ["M9", 558.632, 225.66], ["M9", 558.632, 229.66], ["M9", 558.632, 233.66], ["M9", 558.632, 237.66], ["M9", 564.882, 225.66], ["M9", 564.882, 229.66], ["M9", 564.882, 233.66], ["M9", 564.882, 237.66], ["M9", 658.632, 225.66], ["M9", 658.632, 229.66], ["M9", 658.632, 233.66], ["M9", 658.632, 237.66], ["M9", 664.882, 225.66], ["M9", 664.882, 229.66], ["M9", 664.882, 233.66], ["M9", 664.882, 237.66], ["M9", 758.632, 225.66], ["M9", 758.632, 229.66], ["M9", 758.632, 233.66], ["M9", 758.632, 237.66], ["M9", 764.882, 225.66], ["M9", 764.882, 229.66], ["M9", 764.882, 233.66], ["M9", 764.882, 237.66], ["M9", 858.632, 225.66], ["M9", 858.632, 229.66], ["M9", 858.632, 233.66], ["M9", 858.632, 237.66], ["M9", 864.882, 225.66], ["M9", 864.882, 229.66], ["M9", 864.882, 233.66], ["M9", 864.882, 237.66], ["M9", 8.632, 275.66], ["M9", 8.632, 279.66], ["M9", 8.632, 283.66], ["M9", 8.632, 287.66], ["M9", 14.882, 275.66], ["M9", 14.882, 279.66], ["M9", 14.882, 283.66], ["M9", 14.882, 287.66], ["M9", 108.632, 275.66], ["M9", 108.632, 279.66], ["M9", 108.632, 283.66], ["M9", 108.632, 287.66], ["M9", 114.882, 275.66], ["M9", 114.882, 279.66], ["M9", 114.882, 283.66], ["M9", 114.882, 287.66], ["M9", 208.632, 275.66], ["M9", 208.632, 279.66], ["M9", 208.632, 283.66], ["M9", 208.632, 287.66], ["M9", 214.882, 275.66], ["M9", 214.882, 279.66], ["M9", 214.882, 283.66], ["M9", 214.882, 287.66], ["M9", 308.632, 275.66], ["M9", 308.632, 279.66], ["M9", 308.632, 283.66], ["M9", 308.632, 287.66], ["M9", 314.882, 275.66], ["M9", 314.882, 279.66], ["M9", 314.882, 283.66], ["M9", 314.882, 287.66], ["M9", 408.632, 275.66], ["M9", 408.632, 279.66], ["M9", 408.632, 283.66], ["M9", 408.632, 287.66], ["M9", 414.882, 275.66], ["M9", 414.882, 279.66], ["M9", 414.882, 283.66], ["M9", 414.882, 287.66], ["M9", 508.632, 275.66], ["M9", 508.632, 279.66], ["M9", 508.632, 283.66], ["M9", 508.632, 287.66], ["M9", 514.882, 275.66], ["M9", 514.882, 279.66], ["M9", 514.882, 283.66], ["M9", 514.882, 287.66], ["M9", 608.632, 275.66], ["M9", 608.632, 279.66], ["M9", 608.632, 283.66], ["M9", 608.632, 287.66], ["M9", 614.882, 275.66], ["M9", 614.882, 279.66], ["M9", 614.882, 283.66], ["M9", 614.882, 287.66], ["M9", 708.632, 275.66], ["M9", 708.632, 279.66], ["M9", 708.632, 283.66], ["M9", 708.632, 287.66], ["M9", 714.882, 275.66], ["M9", 714.882, 279.66], ["M9", 714.882, 283.66], ["M9", 714.882, 287.66], ["M9", 808.632, 275.66], ["M9", 808.632, 279.66], ["M9", 808.632, 283.66], ["M9", 808.632, 287.66], ["M9", 814.882, 275.66], ["M9", 814.882, 279.66], ["M9", 814.882, 283.66], ["M9", 814.882, 287.66], ["M9", 908.632, 275.66], ["M9", 908.632, 279.66], ["M9", 908.632, 283.66], ["M9", 908.632, 287.66], ["M9", 914.882, 275.66], ["M9", 914.882, 279.66], ["M9", 914.882, 283.66], ["M9", 914.882, 287.66], ["M9", 58.632, 325.66], ["M9", 58.632, 329.66], ["M9", 58.632, 333.66], ["M9", 58.632, 337.66], ["M9", 64.882, 325.66], ["M9", 64.882, 329.66], ["M9", 64.882, 333.66], ["M9", 64.882, 337.66], ["M9", 158.632, 325.66], ["M9", 158.632, 329.66], ["M9", 158.632, 333.66], ["M9", 158.632, 337.66], ["M9", 164.882, 325.66], ["M9", 164.882, 329.66], ["M9", 164.882, 333.66], ["M9", 164.882, 337.66], ["M9", 258.632, 325.66], ["M9", 258.632, 329.66], ["M9", 258.632, 333.66], ["M9", 258.632, 337.66], ["M9", 264.882, 325.66], ["M9", 264.882, 329.66], ["M9", 264.882, 333.66], ["M9", 264.882, 337.66], ["M9", 358.632, 325.66], ["M9", 358.632, 329.66], ["M9", 358.632, 333.66], ["M9", 358.632, 337.66], ["M9", 364.882, 325.66], ["M9", 364.882, 329.66], ["M9", 364.882, 333.66], ["M9", 364.882, 337.66], ["M9", 458.632, 325.66], ["M9", 458.632, 329.66], ["M9", 458.632, 333.66], ["M9", 458.632, 337.66], ["M9", 464.882, 325.66], ["M9", 464.882, 329.66], ["M9", 464.882, 333.66], ["M9", 464.882, 337.66], ["M9", 558.632, 325.66], ["M9", 558.632, 329.66], ["M9", 558.632, 333.66], ["M9", 558.632, 337.66], ["M9", 564.882, 325.66], ["M9", 564.882, 329.66], ["M9", 564.882, 333.66], ["M9", 564.882, 337.66], ["M9", 658.632, 325.66], ["M9", 658.632, 329.66], ["M9", 658.632, 333.66], ["M9", 658.632, 337.66], ["M9", 664.882, 325.66], ["M9", 664.882, 329.66], ["M9", 664.882, 333.66], ["M9", 664.882, 337.66], ["M9", 758.632, 325.66], ["M9", 758.632, 329.66], ["M9", 758.632, 333.66], ["M9", 758.632, 337.66], ["M9", 764.882, 325.66], ["M9", 764.882, 329.66], ["M9", 764.882, 333.66], ["M9", 764.882, 337.66], ["M9", 858.632, 325.66], ["M9", 858.632, 329.66], ["M9", 858.632, 333.66], ["M9", 858.632, 337.66], ["M9", 864.882, 325.66], ["M9", 864.882, 329.66], ["M9", 864.882, 333.66], ["M9", 864.882, 337.66], ["M9", 8.632, 375.66], ["M9", 8.632, 379.66], ["M9", 8.632, 383.66], ["M9", 8.632, 387.66], ["M9", 14.882, 375.66], ["M9", 14.882, 379.66], ["M9", 14.882, 383.66], ["M9", 14.882, 387.66], ["M9", 108.632, 375.66], ["M9", 108.632, 379.66], ["M9", 108.632, 383.66], ["M9", 108.632, 387.66], ["M9", 114.882, 375.66], ["M9", 114.882, 379.66], ["M9", 114.882, 383.66], ["M9", 114.882, 387.66], ["M9", 208.632, 375.66], ["M9", 208.632, 379.66], ["M9", 208.632, 383.66], ["M9", 208.632, 387.66], ["M9", 214.882, 375.66], ["M9", 214.882, 379.66], ["M9", 214.882, 383.66], ["M9", 214.882, 387.66], ["M9", 308.632, 375.66], ["M9", 308.632, 379.66], ["M9", 308.632, 383.66], ["M9", 308.632, 387.66], ["M9", 314.882, 375.66], ["M9", 314.882, 379.66], ["M9", 314.882, 383.66], ["M9", 314.882, 387.66], ["M9", 408.632, 375.66], ["M9", 408.632, 379.66], ["M9", 408.632, 383.66], ["M9", 408.632, 387.66], ["M9", 414.882, 375.66], ["M9", 414.882, 379.66], ["M9", 414.882, 383.66], ["M9", 414.882, 387.66], ["M9", 508.632, 375.66], ["M9", 508.632, 379.66], ["M9", 508.632, 383.66], ["M9", 508.632, 387.66], ["M9", 514.882, 375.66], ["M9", 514.882, 379.66], ["M9", 514.882, 383.66], ["M9", 514.882, 387.66], ["M9", 608.632, 375.66], ["M9", 608.632, 379.66], ["M9", 608.632, 383.66], ["M9", 608.632, 387.66], ["M9", 614.882, 375.66], ["M9", 614.882, 379.66], ["M9", 614.882, 383.66], ["M9", 614.882, 387.66], ["M9", 708.632, 375.66], ["M9", 708.632, 379.66], ["M9", 708.632, 383.66], ["M9", 708.632, 387.66], ["M9", 714.882, 375.66], ["M9", 714.882, 379.66], ["M9", 714.882, 383.66], ["M9", 714.882, 387.66], ["M9", 808.632, 375.66], ["M9", 808.632, 379.66], ["M9", 808.632, 383.66], ["M9", 808.632, 387.66], ["M9", 814.882, 375.66], ["M9", 814.882, 379.66], ["M9", 814.882, 383.66], ["M9", 814.882, 387.66], ["M9", 908.632, 375.66], ["M9", 908.632, 379.66], ["M9", 908.632, 383.66], ["M9", 908.632, 387.66], ["M9", 914.882, 375.66], ["M9", 914.882, 379.66], ["M9", 914.882, 383.66], ["M9", 914.882, 387.66], ["M9", 58.632, 425.66], ["M9", 58.632, 429.66], ["M9", 58.632, 433.66], ["M9", 58.632, 437.66], ["M9", 64.882, 425.66], ["M9", 64.882, 429.66], ["M9", 64.882, 433.66], ["M9", 64.882, 437.66], ["M9", 158.632, 425.66], ["M9", 158.632, 429.66], ["M9", 158.632, 433.66], ["M9", 158.632, 437.66], ["M9", 164.882, 425.66], ["M9", 164.882, 429.66], ["M9", 164.882, 433.66], ["M9", 164.882, 437.66], ["M9", 258.632, 425.66], ["M9", 258.632, 429.66], ["M9", 258.632, 433.66], ["M9", 258.632, 437.66], ["M9", 264.882, 425.66], ["M9", 264.882, 429.66], ["M9", 264.882, 433.66], ["M9", 264.882, 437.66], ["M9", 358.632, 425.66], ["M9", 358.632, 429.66], ["M9", 358.632, 433.66], ["M9", 358.632, 437.66], ["M9", 364.882, 425.66], ["M9", 364.882, 429.66], ["M9", 364.882, 433.66], ["M9", 364.882, 437.66], ["M9", 458.632, 425.66], ["M9", 458.632, 429.66], ["M9", 458.632, 433.66], ["M9", 458.632, 437.66], ["M9", 464.882, 425.66], ["M9", 464.882, 429.66], ["M9", 464.882, 433.66], ["M9", 464.882, 437.66], ["M9", 558.632, 425.66], ["M9", 558.632, 429.66], ["M9", 558.632, 433.66], ["M9", 558.632, 437.66], ["M9", 564.882, 425.66], ["M9", 564.882, 429.66], ["M9", 564.882, 433.66], ["M9", 564.882, 437.66], ["M9", 658.632, 425.66], ["M9", 658.632, 429.66], ["M9", 658.632, 433.66], ["M9", 658.632, 437.66], ["M9", 664.882, 425.66], ["M9", 664.882, 429.66], ["M9", 664.882, 433.66], ["M9", 664.882, 437.66], ["M9", 758.632, 425.66], ["M9", 758.632, 429.66], ["M9", 758.632, 433.66], ["M9", 758.632, 437.66], ["M9", 764.882, 425.66], ["M9", 764.882, 429.66], ["M9", 764.882, 433.66], ["M9", 764.882, 437.66], ["M9", 858.632, 425.66], ["M9", 858.632, 429.66], ["M9", 858.632, 433.66], ["M9", 858.632, 437.66], ["M9", 864.882, 425.66], ["M9", 864.882, 429.66], ["M9", 864.882, 433.66], ["M9", 864.882, 437.66]]
