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
VDD = [["M9", 10.894, 25.12], ["M9", 10.894, 29.12], ["M9", 10.894, 33.12], ["M9", 10.894, 37.12], ["M9", 17.144, 25.12], ["M9", 17.144, 29.12], ["M9", 17.144, 33.12], ["M9", 17.144, 37.12], ["M9", 110.894, 25.12], ["M9", 110.894, 29.12], ["M9", 110.894, 33.12], ["M9", 110.894, 37.12], ["M9", 117.144, 25.12], ["M9", 117.144, 29.12], ["M9", 117.144, 33.12], ["M9", 117.144, 37.12], ["M9", 210.894, 25.12], ["M9", 210.894, 29.12], ["M9", 210.894, 33.12], ["M9", 210.894, 37.12], ["M9", 217.144, 25.12], ["M9", 217.144, 29.12], ["M9", 217.144, 33.12], ["M9", 217.144, 37.12], ["M9", 310.894, 25.12], ["M9", 310.894, 29.12], ["M9", 310.894, 33.12], ["M9", 310.894, 37.12], ["M9", 317.144, 25.12], ["M9", 317.144, 29.12], ["M9", 317.144, 33.12], ["M9", 317.144, 37.12], ["M9", 410.894, 25.12], ["M9", 410.894, 29.12], ["M9", 410.894, 33.12], ["M9", 410.894, 37.12], ["M9", 417.144, 25.12], ["M9", 417.144, 29.12], ["M9", 417.144, 33.12], ["M9", 417.144, 37.12], ["M9", 510.894, 25.12], ["M9", 510.894, 29.12], ["M9", 510.894, 33.12], ["M9", 510.894, 37.12], ["M9", 517.144, 25.12], ["M9", 517.144, 29.12], ["M9", 517.144, 33.12], ["M9", 517.144, 37.12], ["M9", 610.894, 25.12], ["M9", 610.894, 29.12], ["M9", 610.894, 33.12], ["M9", 610.894, 37.12], ["M9", 617.144, 25.12], ["M9", 617.144, 29.12], ["M9", 617.144, 33.12], ["M9", 617.144, 37.12], ["M9", 710.894, 25.12], ["M9", 710.894, 29.12], ["M9", 710.894, 33.12], ["M9", 710.894, 37.12], ["M9", 717.144, 25.12], ["M9", 717.144, 29.12], ["M9", 717.144, 33.12], ["M9", 717.144, 37.12], ["M9", 810.894, 25.12], ["M9", 810.894, 29.12], ["M9", 810.894, 33.12], ["M9", 810.894, 37.12], ["M9", 817.144, 25.12], ["M9", 817.144, 29.12], ["M9", 817.144, 33.12], ["M9", 817.144, 37.12], ["M9", 910.894, 25.12], ["M9", 910.894, 29.12], ["M9", 910.894, 33.12], ["M9", 910.894, 37.12], ["M9", 917.144, 25.12], ["M9", 917.144, 29.12], ["M9", 917.144, 33.12], ["M9", 917.144, 37.12], ["M9", 60.894, 75.12], ["M9", 60.894, 79.12], ["M9", 60.894, 83.12], ["M9", 60.894, 87.12], ["M9", 67.144, 75.12], ["M9", 67.144, 79.12], ["M9", 67.144, 83.12], ["M9", 67.144, 87.12], ["M9", 160.894, 75.12], ["M9", 160.894, 79.12], ["M9", 160.894, 83.12], ["M9", 160.894, 87.12], ["M9", 167.144, 75.12], ["M9", 167.144, 79.12], ["M9", 167.144, 83.12], ["M9", 167.144, 87.12], ["M9", 260.894, 75.12], ["M9", 260.894, 79.12], ["M9", 260.894, 83.12], ["M9", 260.894, 87.12], ["M9", 267.144, 75.12], ["M9", 267.144, 79.12], ["M9", 267.144, 83.12], ["M9", 267.144, 87.12], ["M9", 360.894, 75.12], ["M9", 360.894, 79.12], ["M9", 360.894, 83.12], ["M9", 360.894, 87.12], ["M9", 367.144, 75.12], ["M9", 367.144, 79.12], ["M9", 367.144, 83.12], ["M9", 367.144, 87.12], ["M9", 460.894, 75.12], ["M9", 460.894, 79.12], ["M9", 460.894, 83.12], ["M9", 460.894, 87.12], ["M9", 467.144, 75.12], ["M9", 467.144, 79.12], ["M9", 467.144, 83.12], ["M9", 467.144, 87.12], ["M9", 560.894, 75.12], ["M9", 560.894, 79.12], ["M9", 560.894, 83.12], ["M9", 560.894, 87.12], ["M9", 567.144, 75.12], ["M9", 567.144, 79.12], ["M9", 567.144, 83.12], ["M9", 567.144, 87.12], ["M9", 660.894, 75.12], ["M9", 660.894, 79.12], ["M9", 660.894, 83.12], ["M9", 660.894, 87.12], ["M9", 667.144, 75.12], ["M9", 667.144, 79.12], ["M9", 667.144, 83.12], ["M9", 667.144, 87.12], ["M9", 760.894, 75.12], ["M9", 760.894, 79.12], ["M9", 760.894, 83.12], ["M9", 760.894, 87.12], ["M9", 767.144, 75.12], ["M9", 767.144, 79.12], ["M9", 767.144, 83.12], ["M9", 767.144, 87.12], ["M9", 860.894, 75.12], ["M9", 860.894, 79.12], ["M9", 860.894, 83.12], ["M9", 860.894, 87.12], ["M9", 867.144, 75.12], ["M9", 867.144, 79.12], ["M9", 867.144, 83.12], ["M9", 867.144, 87.12], ["M9", 10.894, 125.12], ["M9", 10.894, 129.12], ["M9", 10.894, 133.12], ["M9", 10.894, 137.12], ["M9", 17.144, 125.12], ["M9", 17.144, 129.12], ["M9", 17.144, 133.12], ["M9", 17.144, 137.12], ["M9", 110.894, 125.12], ["M9", 110.894, 129.12], ["M9", 110.894, 133.12], ["M9", 110.894, 137.12], ["M9", 117.144, 125.12], ["M9", 117.144, 129.12], ["M9", 117.144, 133.12], ["M9", 117.144, 137.12], ["M9", 210.894, 125.12], ["M9", 210.894, 129.12], ["M9", 210.894, 133.12], ["M9", 210.894, 137.12], ["M9", 217.144, 125.12], ["M9", 217.144, 129.12], ["M9", 217.144, 133.12], ["M9", 217.144, 137.12], ["M9", 310.894, 125.12], ["M9", 310.894, 129.12], ["M9", 310.894, 133.12], ["M9", 310.894, 137.12], ["M9", 317.144, 125.12], ["M9", 317.144, 129.12], ["M9", 317.144, 133.12], ["M9", 317.144, 137.12], ["M9", 410.894, 125.12], ["M9", 410.894, 129.12], ["M9", 410.894, 133.12], ["M9", 410.894, 137.12], ["M9", 417.144, 125.12], ["M9", 417.144, 129.12], ["M9", 417.144, 133.12], ["M9", 417.144, 137.12], ["M9", 510.894, 125.12], ["M9", 510.894, 129.12], ["M9", 510.894, 133.12], ["M9", 510.894, 137.12], ["M9", 517.144, 125.12], ["M9", 517.144, 129.12], ["M9", 517.144, 133.12], ["M9", 517.144, 137.12], ["M9", 610.894, 125.12], ["M9", 610.894, 129.12], ["M9", 610.894, 133.12], ["M9", 610.894, 137.12], ["M9", 617.144, 125.12], ["M9", 617.144, 129.12], ["M9", 617.144, 133.12], ["M9", 617.144, 137.12], ["M9", 710.894, 125.12], ["M9", 710.894, 129.12], ["M9", 710.894, 133.12], ["M9", 710.894, 137.12], ["M9", 717.144, 125.12], ["M9", 717.144, 129.12], ["M9", 717.144, 133.12], ["M9", 717.144, 137.12], ["M9", 810.894, 125.12], ["M9", 810.894, 129.12], ["M9", 810.894, 133.12], ["M9", 810.894, 137.12], ["M9", 817.144, 125.12], ["M9", 817.144, 129.12], ["M9", 817.144, 133.12], ["M9", 817.144, 137.12], ["M9", 910.894, 125.12], ["M9", 910.894, 129.12], ["M9", 910.894, 133.12], ["M9", 910.894, 137.12], ["M9", 917.144, 125.12], ["M9", 917.144, 129.12], ["M9", 917.144, 133.12], ["M9", 917.144, 137.12], ["M9", 60.894, 175.12], ["M9", 60.894, 179.12], ["M9", 60.894, 183.12], ["M9", 60.894, 187.12], ["M9", 67.144, 175.12], ["M9", 67.144, 179.12], ["M9", 67.144, 183.12], ["M9", 67.144, 187.12], ["M9", 160.894, 175.12], ["M9", 160.894, 179.12], ["M9", 160.894, 183.12], ["M9", 160.894, 187.12], ["M9", 167.144, 175.12], ["M9", 167.144, 179.12], ["M9", 167.144, 183.12], ["M9", 167.144, 187.12], ["M9", 260.894, 175.12], ["M9", 260.894, 179.12], ["M9", 260.894, 183.12], ["M9", 260.894, 187.12], ["M9", 267.144, 175.12], ["M9", 267.144, 179.12], ["M9", 267.144, 183.12], ["M9", 267.144, 187.12], ["M9", 360.894, 175.12], ["M9", 360.894, 179.12], ["M9", 360.894, 183.12], ["M9", 360.894, 187.12], ["M9", 367.144, 175.12], ["M9", 367.144, 179.12], ["M9", 367.144, 183.12], ["M9", 367.144, 187.12], ["M9", 460.894, 175.12], ["M9", 460.894, 179.12], ["M9", 460.894, 183.12], ["M9", 460.894, 187.12], ["M9", 467.144, 175.12], ["M9", 467.144, 179.12], ["M9", 467.144, 183.12], ["M9", 467.144, 187.12], ["M9", 560.894, 175.12], ["M9", 560.894, 179.12], ["M9", 560.894, 183.12], ["M9", 560.894, 187.12], ["M9", 567.144, 175.12], ["M9", 567.144, 179.12], ["M9", 567.144, 183.12], ["M9", 567.144, 187.12], ["M9", 660.894, 175.12], ["M9", 660.894, 179.12], ["M9", 660.894, 183.12], ["M9", 660.894, 187.12], ["M9", 667.144, 175.12], ["M9", 667.144, 179.12], ["M9", 667.144, 183.12], ["M9", 667.144, 187.12], ["M9", 760.894, 175.12], ["M9", 760.894, 179.12], ["M9", 760.894, 183.12], ["M9", 760.894, 187.12], ["M9", 767.144, 175.12], ["M9", 767.144, 179.12], ["M9", 767.144, 183.12], ["M9", 767.144, 187.12], ["M9", 860.894, 175.12], ["M9", 860.894, 179.12], ["M9", 860.894, 183.12], ["M9", 860.894, 187.12], ["M9", 867.144, 175.12], ["M9", 867.144, 179.12], ["M9", 867.144, 183.12], ["M9", 867.144, 187.12], ["M9", 10.894, 225.12], ["M9", 10.894, 229.12], ["M9", 10.894, 233.12], ["M9", 10.894, 237.12], ["M9", 17.144, 225.12], ["M9", 17.144, 229.12], ["M9", 17.144, 233.12], ["M9", 17.144, 237.12], ["M9", 110.894, 225.12], ["M9", 110.894, 229.12], ["M9", 110.894, 233.12], ["M9", 110.894, 237.12], ["M9", 117.144, 225.12], ["M9", 117.144, 229.12], ["M9", 117.144, 233.12], ["M9", 117.144, 237.12], ["M9", 210.894, 225.12], ["M9", 210.894, 229.12], ["M9", 210.894, 233.12], ["M9", 210.894, 237.12], ["M9", 217.144, 225.12], ["M9", 217.144, 229.12], ["M9", 217.144, 233.12], ["M9", 217.144, 237.12], ["M9", 310.894, 225.12], ["M9", 310.894, 229.12], ["M9", 310.894, 233.12], ["M9", 310.894, 237.12], ["M9", 317.144, 225.12], ["M9", 317.144, 229.12], ["M9", 317.144, 233.12], ["M9", 317.144, 237.12], ["M9", 410.894, 225.12], ["M9", 410.894, 229.12], ["M9", 410.894, 233.12], ["M9", 410.894, 237.12], ["M9", 417.144, 225.12], ["M9", 417.144, 229.12], ["M9", 417.144, 233.12], ["M9", 417.144, 237.12], ["M9", 510.894, 225.12], ["M9", 510.894, 229.12], ["M9", 510.894, 233.12], ["M9", 510.894, 237.12], ["M9", 517.144, 225.12], ["M9", 517.144, 229.12], ["M9", 517.144, 233.12], ["M9", 517.144, 237.12], ["M9", 610.894, 225.12], ["M9", 610.894, 229.12], ["M9", 610.894, 233.12], ["M9", 610.894, 237.12], ["M9", 617.144, 225.12], ["M9", 617.144, 229.12], ["M9", 617.144, 233.12], ["M9", 617.144, 237.12], ["M9", 710.894, 225.12], ["M9", 710.894, 229.12], ["M9", 710.894, 233.12], ["M9", 710.894, 237.12], ["M9", 717.144, 225.12], ["M9", 717.144, 229.12], ["M9", 717.144, 233.12], ["M9", 717.144, 237.12], ["M9", 810.894, 225.12], ["M9", 810.894, 229.12], ["M9", 810.894, 233.12], ["M9", 810.894, 237.12], ["M9", 817.144, 225.12], ["M9", 817.144, 229.12], ["M9", 817.144, 233.12], ["M9", 817.144, 237.12], ["M9", 910.894, 225.12], ["M9", 910.894, 229.12], ["M9", 910.894, 233.12], ["M9", 910.894, 237.12], ["M9", 917.144, 225.12], ["M9", 917.144, 229.12], ["M9", 917.144, 233.12], ["M9", 917.144, 237.12], ["M9", 60.894, 275.12], ["M9", 60.894, 279.12], ["M9", 60.894, 283.12], ["M9", 60.894, 287.12], ["M9", 67.144, 275.12], ["M9", 67.144, 279.12], ["M9", 67.144, 283.12], ["M9", 67.144, 287.12], ["M9", 160.894, 275.12], ["M9", 160.894, 279.12], ["M9", 160.894, 283.12], ["M9", 160.894, 287.12], ["M9", 167.144, 275.12], ["M9", 167.144, 279.12], ["M9", 167.144, 283.12], ["M9", 167.144, 287.12], ["M9", 260.894, 275.12], ["M9", 260.894, 279.12], ["M9", 260.894, 283.12], ["M9", 260.894, 287.12], ["M9", 267.144, 275.12], ["M9", 267.144, 279.12], ["M9", 267.144, 283.12], ["M9", 267.144, 287.12], ["M9", 360.894, 275.12], ["M9", 360.894, 279.12], ["M9", 360.894, 283.12], ["M9", 360.894, 287.12], ["M9", 367.144, 275.12], ["M9", 367.144, 279.12], ["M9", 367.144, 283.12], ["M9", 367.144, 287.12], ["M9", 460.894, 275.12], ["M9", 460.894, 279.12], ["M9", 460.894, 283.12], ["M9", 460.894, 287.12], ["M9", 467.144, 275.12], ["M9", 467.144, 279.12], ["M9", 467.144, 283.12], ["M9", 467.144, 287.12], ["M9", 560.894, 275.12], ["M9", 560.894, 279.12], ["M9", 560.894, 283.12], ["M9", 560.894, 287.12], ["M9", 567.144, 275.12], ["M9", 567.144, 279.12], ["M9", 567.144, 283.12], ["M9", 567.144, 287.12], ["M9", 660.894, 275.12], ["M9", 660.894, 279.12], ["M9", 660.894, 283.12], ["M9", 660.894, 287.12], ["M9", 667.144, 275.12], ["M9", 667.144, 279.12], ["M9", 667.144, 283.12], ["M9", 667.144, 287.12], ["M9", 760.894, 275.12], ["M9", 760.894, 279.12], ["M9", 760.894, 283.12], ["M9", 760.894, 287.12], ["M9", 767.144, 275.12], ["M9", 767.144, 279.12], ["M9", 767.144, 283.12], ["M9", 767.144, 287.12], ["M9", 860.894, 275.12], ["M9", 860.894, 279.12], ["M9", 860.894, 283.12], ["M9", 860.894, 287.12], ["M9", 867.144, 275.12], ["M9", 867.144, 279.12], ["M9", 867.144, 283.12], ["M9", 867.144, 287.12], ["M9", 10.894, 325.12], ["M9", 10.894, 329.12], ["M9", 10.894, 333.12], ["M9", 10.894, 337.12], ["M9", 17.144, 325.12], ["M9", 17.144, 329.12], ["M9", 17.144, 333.12], ["M9", 17.144, 337.12], ["M9", 110.894, 325.12], ["M9", 110.894, 329.12], ["M9", 110.894, 333.12], ["M9", 110.894, 337.12], ["M9", 117.144, 325.12], ["M9", 117.144, 329.12], ["M9", 117.144, 333.12], ["M9", 117.144, 337.12], ["M9", 210.894, 325.12], ["M9", 210.894, 329.12], ["M9", 210.894, 333.12], ["M9", 210.894, 337.12], ["M9", 217.144, 325.12], ["M9", 217.144, 329.12], ["M9", 217.144, 333.12], ["M9", 217.144, 337.12], ["M9", 310.894, 325.12], ["M9", 310.894, 329.12], ["M9", 310.894, 333.12], ["M9", 310.894, 337.12], ["M9", 317.144, 325.12], ["M9", 317.144, 329.12], ["M9", 317.144, 333.12], ["M9", 317.144, 337.12], ["M9", 410.894, 325.12], ["M9", 410.894, 329.12], ["M9", 410.894, 333.12], ["M9", 410.894, 337.12], ["M9", 417.144, 325.12], ["M9", 417.144, 329.12], ["M9", 417.144, 333.12], ["M9", 417.144, 337.12], ["M9", 510.894, 325.12], ["M9", 510.894, 329.12], ["M9", 510.894, 333.12], ["M9", 510.894, 337.12], ["M9", 517.144, 325.12], ["M9", 517.144, 329.12], ["M9", 517.144, 333.12], ["M9", 517.144, 337.12], ["M9", 610.894, 325.12], ["M9", 610.894, 329.12], ["M9", 610.894, 333.12], ["M9", 610.894, 337.12], ["M9", 617.144, 325.12], ["M9", 617.144, 329.12], ["M9", 617.144, 333.12], ["M9", 617.144, 337.12], ["M9", 710.894, 325.12], ["M9", 710.894, 329.12], ["M9", 710.894, 333.12], ["M9", 710.894, 337.12], ["M9", 717.144, 325.12], ["M9", 717.144, 329.12], ["M9", 717.144, 333.12], ["M9", 717.144, 337.12], ["M9", 810.894, 325.12], ["M9", 810.894, 329.12], ["M9", 810.894, 333.12], ["M9", 810.894, 337.12], ["M9", 817.144, 325.12], ["M9", 817.144, 329.12], ["M9", 817.144, 333.12], ["M9", 817.144, 337.12], ["M9", 910.894, 325.12], ["M9", 910.894, 329.12], ["M9", 910.894, 333.12], ["M9", 910.894, 337.12], ["M9", 917.144, 325.12], ["M9", 917.144, 329.12], ["M9", 917.144, 333.12], ["M9", 917.144, 337.12], ["M9", 60.894, 375.12], ["M9", 60.894, 379.12], ["M9", 60.894, 383.12], ["M9", 60.894, 387.12], ["M9", 67.144, 375.12], ["M9", 67.144, 379.12], ["M9", 67.144, 383.12], ["M9", 67.144, 387.12], ["M9", 160.894, 375.12], ["M9", 160.894, 379.12], ["M9", 160.894, 383.12], ["M9", 160.894, 387.12], ["M9", 167.144, 375.12], ["M9", 167.144, 379.12], ["M9", 167.144, 383.12], ["M9", 167.144, 387.12], ["M9", 260.894, 375.12], ["M9", 260.894, 379.12], ["M9", 260.894, 383.12], ["M9", 260.894, 387.12], ["M9", 267.144, 375.12], ["M9", 267.144, 379.12], ["M9", 267.144, 383.12], ["M9", 267.144, 387.12], ["M9", 360.894, 375.12], ["M9", 360.894, 379.12], ["M9", 360.894, 383.12], ["M9", 360.894, 387.12], ["M9", 367.144, 375.12], ["M9", 367.144, 379.12], ["M9", 367.144, 383.12], ["M9", 367.144, 387.12], ["M9", 460.894, 375.12], ["M9", 460.894, 379.12], ["M9", 460.894, 383.12], ["M9", 460.894, 387.12], ["M9", 467.144, 375.12], ["M9", 467.144, 379.12], ["M9", 467.144, 383.12], ["M9", 467.144, 387.12], ["M9", 560.894, 375.12], ["M9", 560.894, 379.12], ["M9", 560.894, 383.12], ["M9", 560.894, 387.12], ["M9", 567.144, 375.12], ["M9", 567.144, 379.12], ["M9", 567.144, 383.12], ["M9", 567.144, 387.12], ["M9", 660.894, 375.12], ["M9", 660.894, 379.12], ["M9", 660.894, 383.12], ["M9", 660.894, 387.12], ["M9", 667.144, 375.12], ["M9", 667.144, 379.12], ["M9", 667.144, 383.12], ["M9", 667.144, 387.12], ["M9", 760.894, 375.12], ["M9", 760.894, 379.12], ["M9", 760.894, 383.12], ["M9", 760.894, 387.12], ["M9", 767.144, 375.12], ["M9", 767.144, 379.12], ["M9", 767.144, 383.12], ["M9", 767.144, 387.12], ["M9", 860.894, 375.12], ["M9", 860.894, 379.12], ["M9", 860.894, 383.12], ["M9", 860.894, 387.12], ["M9", 867.144, 375.12], ["M9", 867.144, 379.12], ["M9", 867.144, 383.12], ["M9", 867.144, 387.12], ["M9", 10.894, 425.12], ["M9", 10.894, 429.12], ["M9", 10.894, 433.12], ["M9", 10.894, 437.12], ["M9", 17.144, 425.12], ["M9", 17.144, 429.12], ["M9", 17.144, 433.12], ["M9", 17.144, 437.12], ["M9", 110.894, 425.12], ["M9", 110.894, 429.12], ["M9", 110.894, 433.12], ["M9", 110.894, 437.12], ["M9", 117.144, 425.12], ["M9", 117.144, 429.12], ["M9", 117.144, 433.12], ["M9", 117.144, 437.12], ["M9", 210.894, 425.12], ["M9", 210.894, 429.12], ["M9", 210.894, 433.12], ["M9", 210.894, 437.12], ["M9", 217.144, 425.12], ["M9", 217.144, 429.12], ["M9", 217.144, 433.12], ["M9", 217.144, 437.12], ["M9", 310.894, 425.12], ["M9", 310.894, 429.12], ["M9", 310.894, 433.12], ["M9", 310.894, 437.12], ["M9", 317.144, 425.12], ["M9", 317.144, 429.12], ["M9", 317.144, 433.12], ["M9", 317.144, 437.12], ["M9", 410.894, 425.12], ["M9", 410.894, 429.12], ["M9", 410.894, 433.12], ["M9", 410.894, 437.12], ["M9", 417.144, 425.12], ["M9", 417.144, 429.12], ["M9", 417.144, 433.12], ["M9", 417.144, 437.12], ["M9", 510.894, 425.12], ["M9", 510.894, 429.12], ["M9", 510.894, 433.12], ["M9", 510.894, 437.12], ["M9", 517.144, 425.12], ["M9", 517.144, 429.12], ["M9", 517.144, 433.12], ["M9", 517.144, 437.12], ["M9", 610.894, 425.12], ["M9", 610.894, 429.12], ["M9", 610.894, 433.12], ["M9", 610.894, 437.12], ["M9", 617.144, 425.12], ["M9", 617.144, 429.12], ["M9", 617.144, 433.12], ["M9", 617.144, 437.12], ["M9", 710.894, 425.12], ["M9", 710.894, 429.12], ["M9", 710.894, 433.12], ["M9", 710.894, 437.12], ["M9", 717.144, 425.12], ["M9", 717.144, 429.12], ["M9", 717.144, 433.12], ["M9", 717.144, 437.12], ["M9", 810.894, 425.12], ["M9", 810.894, 429.12], ["M9", 810.894, 433.12], ["M9", 810.894, 437.12], ["M9", 817.144, 425.12], ["M9", 817.144, 429.12], ["M9", 817.144, 433.12], ["M9", 817.144, 437.12], ["M9", 910.894, 425.12], ["M9", 910.894, 429.12], ["M9", 910.894, 433.12], ["M9", 910.894, 437.12], ["M9", 917.144, 425.12], ["M9", 917.144, 429.12], ["M9", 917.144, 433.12], ["M9", 917.144, 437.12]]
VSS = [["M9", 57.769, 25.12], ["M9", 57.769, 29.12], ["M9", 57.769, 33.12], ["M9", 57.769, 37.12], ["M9", 64.019, 25.12], ["M9", 64.019, 29.12], ["M9", 64.019, 33.12], ["M9", 64.019, 37.12], ["M9", 157.769, 25.12], ["M9", 157.769, 29.12], ["M9", 157.769, 33.12], ["M9", 157.769, 37.12], ["M9", 164.019, 25.12], ["M9", 164.019, 29.12], ["M9", 164.019, 33.12], ["M9", 164.019, 37.12], ["M9", 257.769, 25.12], ["M9", 257.769, 29.12], ["M9", 257.769, 33.12], ["M9", 257.769, 37.12], ["M9", 264.019, 25.12], ["M9", 264.019, 29.12], ["M9", 264.019, 33.12], ["M9", 264.019, 37.12], ["M9", 357.769, 25.12], ["M9", 357.769, 29.12], ["M9", 357.769, 33.12], ["M9", 357.769, 37.12], ["M9", 364.019, 25.12], ["M9", 364.019, 29.12], ["M9", 364.019, 33.12], ["M9", 364.019, 37.12], ["M9", 457.769, 25.12], ["M9", 457.769, 29.12], ["M9", 457.769, 33.12], ["M9", 457.769, 37.12], ["M9", 464.019, 25.12], ["M9", 464.019, 29.12], ["M9", 464.019, 33.12], ["M9", 464.019, 37.12], ["M9", 557.769, 25.12], ["M9", 557.769, 29.12], ["M9", 557.769, 33.12], ["M9", 557.769, 37.12], ["M9", 564.019, 25.12], ["M9", 564.019, 29.12], ["M9", 564.019, 33.12], ["M9", 564.019, 37.12], ["M9", 657.769, 25.12], ["M9", 657.769, 29.12], ["M9", 657.769, 33.12], ["M9", 657.769, 37.12], ["M9", 664.019, 25.12], ["M9", 664.019, 29.12], ["M9", 664.019, 33.12], ["M9", 664.019, 37.12], ["M9", 757.769, 25.12], ["M9", 757.769, 29.12], ["M9", 757.769, 33.12], ["M9", 757.769, 37.12], ["M9", 764.019, 25.12], ["M9", 764.019, 29.12], ["M9", 764.019, 33.12], ["M9", 764.019, 37.12], ["M9", 857.769, 25.12], ["M9", 857.769, 29.12], ["M9", 857.769, 33.12], ["M9", 857.769, 37.12], ["M9", 864.019, 25.12], ["M9", 864.019, 29.12], ["M9", 864.019, 33.12], ["M9", 864.019, 37.12], ["M9", 7.769, 75.12], ["M9", 7.769, 79.12], ["M9", 7.769, 83.12], ["M9", 7.769, 87.12], ["M9", 14.019, 75.12], ["M9", 14.019, 79.12], ["M9", 14.019, 83.12], ["M9", 14.019, 87.12], ["M9", 107.769, 75.12], ["M9", 107.769, 79.12], ["M9", 107.769, 83.12], ["M9", 107.769, 87.12], ["M9", 114.019, 75.12], ["M9", 114.019, 79.12], ["M9", 114.019, 83.12], ["M9", 114.019, 87.12], ["M9", 207.769, 75.12], ["M9", 207.769, 79.12], ["M9", 207.769, 83.12], ["M9", 207.769, 87.12], ["M9", 214.019, 75.12], ["M9", 214.019, 79.12], ["M9", 214.019, 83.12], ["M9", 214.019, 87.12], ["M9", 307.769, 75.12], ["M9", 307.769, 79.12], ["M9", 307.769, 83.12], ["M9", 307.769, 87.12], ["M9", 314.019, 75.12], ["M9", 314.019, 79.12], ["M9", 314.019, 83.12], ["M9", 314.019, 87.12], ["M9", 407.769, 75.12], ["M9", 407.769, 79.12], ["M9", 407.769, 83.12], ["M9", 407.769, 87.12], ["M9", 414.019, 75.12], ["M9", 414.019, 79.12], ["M9", 414.019, 83.12], ["M9", 414.019, 87.12], ["M9", 507.769, 75.12], ["M9", 507.769, 79.12], ["M9", 507.769, 83.12], ["M9", 507.769, 87.12], ["M9", 514.019, 75.12], ["M9", 514.019, 79.12], ["M9", 514.019, 83.12], ["M9", 514.019, 87.12], ["M9", 607.769, 75.12], ["M9", 607.769, 79.12], ["M9", 607.769, 83.12], ["M9", 607.769, 87.12], ["M9", 614.019, 75.12], ["M9", 614.019, 79.12], ["M9", 614.019, 83.12], ["M9", 614.019, 87.12], ["M9", 707.769, 75.12], ["M9", 707.769, 79.12], ["M9", 707.769, 83.12], ["M9", 707.769, 87.12], ["M9", 714.019, 75.12], ["M9", 714.019, 79.12], ["M9", 714.019, 83.12], ["M9", 714.019, 87.12], ["M9", 807.769, 75.12], ["M9", 807.769, 79.12], ["M9", 807.769, 83.12], ["M9", 807.769, 87.12], ["M9", 814.019, 75.12], ["M9", 814.019, 79.12], ["M9", 814.019, 83.12], ["M9", 814.019, 87.12], ["M9", 907.769, 75.12], ["M9", 907.769, 79.12], ["M9", 907.769, 83.12], ["M9", 907.769, 87.12], ["M9", 914.019, 75.12], ["M9", 914.019, 79.12], ["M9", 914.019, 83.12], ["M9", 914.019, 87.12], ["M9", 57.769, 125.12], ["M9", 57.769, 129.12], ["M9", 57.769, 133.12], ["M9", 57.769, 137.12], ["M9", 64.019, 125.12], ["M9", 64.019, 129.12], ["M9", 64.019, 133.12], ["M9", 64.019, 137.12], ["M9", 157.769, 125.12], ["M9", 157.769, 129.12], ["M9", 157.769, 133.12], ["M9", 157.769, 137.12], ["M9", 164.019, 125.12], ["M9", 164.019, 129.12], ["M9", 164.019, 133.12], ["M9", 164.019, 137.12], ["M9", 257.769, 125.12], ["M9", 257.769, 129.12], ["M9", 257.769, 133.12], ["M9", 257.769, 137.12], ["M9", 264.019, 125.12], ["M9", 264.019, 129.12], ["M9", 264.019, 133.12], ["M9", 264.019, 137.12], ["M9", 357.769, 125.12], ["M9", 357.769, 129.12], ["M9", 357.769, 133.12], ["M9", 357.769, 137.12], ["M9", 364.019, 125.12], ["M9", 364.019, 129.12], ["M9", 364.019, 133.12], ["M9", 364.019, 137.12], ["M9", 457.769, 125.12], ["M9", 457.769, 129.12], ["M9", 457.769, 133.12], ["M9", 457.769, 137.12], ["M9", 464.019, 125.12], ["M9", 464.019, 129.12], ["M9", 464.019, 133.12], ["M9", 464.019, 137.12], ["M9", 557.769, 125.12], ["M9", 557.769, 129.12], ["M9", 557.769, 133.12], ["M9", 557.769, 137.12], ["M9", 564.019, 125.12], ["M9", 564.019, 129.12], ["M9", 564.019, 133.12], ["M9", 564.019, 137.12], ["M9", 657.769, 125.12], ["M9", 657.769, 129.12], ["M9", 657.769, 133.12], ["M9", 657.769, 137.12], ["M9", 664.019, 125.12], ["M9", 664.019, 129.12], ["M9", 664.019, 133.12], ["M9", 664.019, 137.12], ["M9", 757.769, 125.12], ["M9", 757.769, 129.12], ["M9", 757.769, 133.12], ["M9", 757.769, 137.12], ["M9", 764.019, 125.12], ["M9", 764.019, 129.12], ["M9", 764.019, 133.12], ["M9", 764.019, 137.12], ["M9", 857.769, 125.12], ["M9", 857.769, 129.12], ["M9", 857.769, 133.12], ["M9", 857.769, 137.12], ["M9", 864.019, 125.12], ["M9", 864.019, 129.12], ["M9", 864.019, 133.12], ["M9", 864.019, 137.12], ["M9", 7.769, 175.12], ["M9", 7.769, 179.12], ["M9", 7.769, 183.12], ["M9", 7.769, 187.12], ["M9", 14.019, 175.12], ["M9", 14.019, 179.12], ["M9", 14.019, 183.12], ["M9", 14.019, 187.12], ["M9", 107.769, 175.12], ["M9", 107.769, 179.12], ["M9", 107.769, 183.12], ["M9", 107.769, 187.12], ["M9", 114.019, 175.12], ["M9", 114.019, 179.12], ["M9", 114.019, 183.12], ["M9", 114.019, 187.12], ["M9", 207.769, 175.12], ["M9", 207.769, 179.12], ["M9", 207.769, 183.12], ["M9", 207.769, 187.12], ["M9", 214.019, 175.12], ["M9", 214.019, 179.12], ["M9", 214.019, 183.12], ["M9", 214.019, 187.12], ["M9", 307.769, 175.12], ["M9", 307.769, 179.12], ["M9", 307.769, 183.12], ["M9", 307.769, 187.12], ["M9", 314.019, 175.12], ["M9", 314.019, 179.12], ["M9", 314.019, 183.12], ["M9", 314.019, 187.12], ["M9", 407.769, 175.12], ["M9", 407.769, 179.12], ["M9", 407.769, 183.12], ["M9", 407.769, 187.12], ["M9", 414.019, 175.12], ["M9", 414.019, 179.12], ["M9", 414.019, 183.12], ["M9", 414.019, 187.12], ["M9", 507.769, 175.12], ["M9", 507.769, 179.12], ["M9", 507.769, 183.12], ["M9", 507.769, 187.12], ["M9", 514.019, 175.12], ["M9", 514.019, 179.12], ["M9", 514.019, 183.12], ["M9", 514.019, 187.12], ["M9", 607.769, 175.12], ["M9", 607.769, 179.12], ["M9", 607.769, 183.12], ["M9", 607.769, 187.12], ["M9", 614.019, 175.12], ["M9", 614.019, 179.12], ["M9", 614.019, 183.12], ["M9", 614.019, 187.12], ["M9", 707.769, 175.12], ["M9", 707.769, 179.12], ["M9", 707.769, 183.12], ["M9", 707.769, 187.12], ["M9", 714.019, 175.12], ["M9", 714.019, 179.12], ["M9", 714.019, 183.12], ["M9", 714.019, 187.12], ["M9", 807.769, 175.12], ["M9", 807.769, 179.12], ["M9", 807.769, 183.12], ["M9", 807.769, 187.12], ["M9", 814.019, 175.12], ["M9", 814.019, 179.12], ["M9", 814.019, 183.12], ["M9", 814.019, 187.12], ["M9", 907.769, 175.12], ["M9", 907.769, 179.12], ["M9", 907.769, 183.12], ["M9", 907.769, 187.12], ["M9", 914.019, 175.12], ["M9", 914.019, 179.12], ["M9", 914.019, 183.12], ["M9", 914.019, 187.12], ["M9", 57.769, 225.12], ["M9", 57.769, 229.12], ["M9", 57.769, 233.12], ["M9", 57.769, 237.12], ["M9", 64.019, 225.12], ["M9", 64.019, 229.12], ["M9", 64.019, 233.12], ["M9", 64.019, 237.12], ["M9", 157.769, 225.12], ["M9", 157.769, 229.12], ["M9", 157.769, 233.12], ["M9", 157.769, 237.12], ["M9", 164.019, 225.12], ["M9", 164.019, 229.12], ["M9", 164.019, 233.12], ["M9", 164.019, 237.12], ["M9", 257.769, 225.12], ["M9", 257.769, 229.12], ["M9", 257.769, 233.12], ["M9", 257.769, 237.12], ["M9", 264.019, 225.12], ["M9", 264.019, 229.12], ["M9", 264.019, 233.12], ["M9", 264.019, 237.12], ["M9", 357.769, 225.12], ["M9", 357.769, 229.12], ["M9", 357.769, 233.12], ["M9", 357.769, 237.12], ["M9", 364.019, 225.12], ["M9", 364.019, 229.12], ["M9", 364.019, 233.12], ["M9", 364.019, 237.12], ["M9", 457.769, 225.12], ["M9", 457.769, 229.12], ["M9", 457.769, 233.12], ["M9", 457.769, 237.12], ["M9", 464.019, 225.12], ["M9", 464.019, 229.12], ["M9", 464.019, 233.12], ["M9", 464.019, 237.12], ["M9", 557.769, 225.12], ["M9", 557.769, 229.12], ["M9", 557.769, 233.12], ["M9", 557.769, 237.12], ["M9", 564.019, 225.12], ["M9", 564.019, 229.12], ["M9", 564.019, 233.12], ["M9", 564.019, 237.12], ["M9", 657.769, 225.12], ["M9", 657.769, 229.12], ["M9", 657.769, 233.12], ["M9", 657.769, 237.12], ["M9", 664.019, 225.12], ["M9", 664.019, 229.12], ["M9", 664.019, 233.12], ["M9", 664.019, 237.12], ["M9", 757.769, 225.12], ["M9", 757.769, 229.12], ["M9", 757.769, 233.12], ["M9", 757.769, 237.12], ["M9", 764.019, 225.12], ["M9", 764.019, 229.12], ["M9", 764.019, 233.12], ["M9", 764.019, 237.12], ["M9", 857.769, 225.12], ["M9", 857.769, 229.12], ["M9", 857.769, 233.12], ["M9", 857.769, 237.12], ["M9", 864.019, 225.12], ["M9", 864.019, 229.12], ["M9", 864.019, 233.12], ["M9", 864.019, 237.12], ["M9", 7.769, 275.12], ["M9", 7.769, 279.12], ["M9", 7.769, 283.12], ["M9", 7.769, 287.12], ["M9", 14.019, 275.12], ["M9", 14.019, 279.12], ["M9", 14.019, 283.12], ["M9", 14.019, 287.12], ["M9", 107.769, 275.12], ["M9", 107.769, 279.12], ["M9", 107.769, 283.12], ["M9", 107.769, 287.12], ["M9", 114.019, 275.12], ["M9", 114.019, 279.12], ["M9", 114.019, 283.12], ["M9", 114.019, 287.12], ["M9", 207.769, 275.12], ["M9", 207.769, 279.12], ["M9", 207.769, 283.12], ["M9", 207.769, 287.12], ["M9", 214.019, 275.12], ["M9", 214.019, 279.12], ["M9", 214.019, 283.12], ["M9", 214.019, 287.12], ["M9", 307.769, 275.12], ["M9", 307.769, 279.12], ["M9", 307.769, 283.12], ["M9", 307.769, 287.12], ["M9", 314.019, 275.12], ["M9", 314.019, 279.12], ["M9", 314.019, 283.12], ["M9", 314.019, 287.12], ["M9", 407.769, 275.12], ["M9", 407.769, 279.12], ["M9", 407.769, 283.12], ["M9", 407.769, 287.12], ["M9", 414.019, 275.12], ["M9", 414.019, 279.12], ["M9", 414.019, 283.12], ["M9", 414.019, 287.12], ["M9", 507.769, 275.12], ["M9", 507.769, 279.12], ["M9", 507.769, 283.12], ["M9", 507.769, 287.12], ["M9", 514.019, 275.12], ["M9", 514.019, 279.12], ["M9", 514.019, 283.12], ["M9", 514.019, 287.12], ["M9", 607.769, 275.12], ["M9", 607.769, 279.12], ["M9", 607.769, 283.12], ["M9", 607.769, 287.12], ["M9", 614.019, 275.12], ["M9", 614.019, 279.12], ["M9", 614.019, 283.12], ["M9", 614.019, 287.12], ["M9", 707.769, 275.12], ["M9", 707.769, 279.12], ["M9", 707.769, 283.12], ["M9", 707.769, 287.12], ["M9", 714.019, 275.12], ["M9", 714.019, 279.12], ["M9", 714.019, 283.12], ["M9", 714.019, 287.12], ["M9", 807.769, 275.12], ["M9", 807.769, 279.12], ["M9", 807.769, 283.12], ["M9", 807.769, 287.12], ["M9", 814.019, 275.12], ["M9", 814.019, 279.12], ["M9", 814.019, 283.12], ["M9", 814.019, 287.12], ["M9", 907.769, 275.12], ["M9", 907.769, 279.12], ["M9", 907.769, 283.12], ["M9", 907.769, 287.12], ["M9", 914.019, 275.12], ["M9", 914.019, 279.12], ["M9", 914.019, 283.12], ["M9", 914.019, 287.12], ["M9", 57.769, 325.12], ["M9", 57.769, 329.12], ["M9", 57.769, 333.12], ["M9", 57.769, 337.12], ["M9", 64.019, 325.12], ["M9", 64.019, 329.12], ["M9", 64.019, 333.12], ["M9", 64.019, 337.12], ["M9", 157.769, 325.12], ["M9", 157.769, 329.12], ["M9", 157.769, 333.12], ["M9", 157.769, 337.12], ["M9", 164.019, 325.12], ["M9", 164.019, 329.12], ["M9", 164.019, 333.12], ["M9", 164.019, 337.12], ["M9", 257.769, 325.12], ["M9", 257.769, 329.12], ["M9", 257.769, 333.12], ["M9", 257.769, 337.12], ["M9", 264.019, 325.12], ["M9", 264.019, 329.12], ["M9", 264.019, 333.12], ["M9", 264.019, 337.12], ["M9", 357.769, 325.12], ["M9", 357.769, 329.12], ["M9", 357.769, 333.12], ["M9", 357.769, 337.12], ["M9", 364.019, 325.12], ["M9", 364.019, 329.12], ["M9", 364.019, 333.12], ["M9", 364.019, 337.12], ["M9", 457.769, 325.12], ["M9", 457.769, 329.12], ["M9", 457.769, 333.12], ["M9", 457.769, 337.12], ["M9", 464.019, 325.12], ["M9", 464.019, 329.12], ["M9", 464.019, 333.12], ["M9", 464.019, 337.12], ["M9", 557.769, 325.12], ["M9", 557.769, 329.12], ["M9", 557.769, 333.12], ["M9", 557.769, 337.12], ["M9", 564.019, 325.12], ["M9", 564.019, 329.12], ["M9", 564.019, 333.12], ["M9", 564.019, 337.12], ["M9", 657.769, 325.12], ["M9", 657.769, 329.12], ["M9", 657.769, 333.12], ["M9", 657.769, 337.12], ["M9", 664.019, 325.12], ["M9", 664.019, 329.12], ["M9", 664.019, 333.12], ["M9", 664.019, 337.12], ["M9", 757.769, 325.12], ["M9", 757.769, 329.12], ["M9", 757.769, 333.12], ["M9", 757.769, 337.12], ["M9", 764.019, 325.12], ["M9", 764.019, 329.12], ["M9", 764.019, 333.12], ["M9", 764.019, 337.12], ["M9", 857.769, 325.12], ["M9", 857.769, 329.12], ["M9", 857.769, 333.12], ["M9", 857.769, 337.12], ["M9", 864.019, 325.12], ["M9", 864.019, 329.12], ["M9", 864.019, 333.12], ["M9", 864.019, 337.12], ["M9", 7.769, 375.12], ["M9", 7.769, 379.12], ["M9", 7.769, 383.12], ["M9", 7.769, 387.12], ["M9", 14.019, 375.12], ["M9", 14.019, 379.12], ["M9", 14.019, 383.12], ["M9", 14.019, 387.12], ["M9", 107.769, 375.12], ["M9", 107.769, 379.12], ["M9", 107.769, 383.12], ["M9", 107.769, 387.12], ["M9", 114.019, 375.12], ["M9", 114.019, 379.12], ["M9", 114.019, 383.12], ["M9", 114.019, 387.12], ["M9", 207.769, 375.12], ["M9", 207.769, 379.12], ["M9", 207.769, 383.12], ["M9", 207.769, 387.12], ["M9", 214.019, 375.12], ["M9", 214.019, 379.12], ["M9", 214.019, 383.12], ["M9", 214.019, 387.12], ["M9", 307.769, 375.12], ["M9", 307.769, 379.12], ["M9", 307.769, 383.12], ["M9", 307.769, 387.12], ["M9", 314.019, 375.12], ["M9", 314.019, 379.12], ["M9", 314.019, 383.12], ["M9", 314.019, 387.12], ["M9", 407.769, 375.12], ["M9", 407.769, 379.12], ["M9", 407.769, 383.12], ["M9", 407.769, 387.12], ["M9", 414.019, 375.12], ["M9", 414.019, 379.12], ["M9", 414.019, 383.12], ["M9", 414.019, 387.12], ["M9", 507.769, 375.12], ["M9", 507.769, 379.12], ["M9", 507.769, 383.12], ["M9", 507.769, 387.12], ["M9", 514.019, 375.12], ["M9", 514.019, 379.12], ["M9", 514.019, 383.12], ["M9", 514.019, 387.12], ["M9", 607.769, 375.12], ["M9", 607.769, 379.12], ["M9", 607.769, 383.12], ["M9", 607.769, 387.12], ["M9", 614.019, 375.12], ["M9", 614.019, 379.12], ["M9", 614.019, 383.12], ["M9", 614.019, 387.12], ["M9", 707.769, 375.12], ["M9", 707.769, 379.12], ["M9", 707.769, 383.12], ["M9", 707.769, 387.12], ["M9", 714.019, 375.12], ["M9", 714.019, 379.12], ["M9", 714.019, 383.12], ["M9", 714.019, 387.12], ["M9", 807.769, 375.12], ["M9", 807.769, 379.12], ["M9", 807.769, 383.12], ["M9", 807.769, 387.12], ["M9", 814.019, 375.12], ["M9", 814.019, 379.12], ["M9", 814.019, 383.12], ["M9", 814.019, 387.12], ["M9", 907.769, 375.12], ["M9", 907.769, 379.12], ["M9", 907.769, 383.12], ["M9", 907.769, 387.12], ["M9", 914.019, 375.12], ["M9", 914.019, 379.12], ["M9", 914.019, 383.12], ["M9", 914.019, 387.12], ["M9", 57.769, 425.12], ["M9", 57.769, 429.12], ["M9", 57.769, 433.12], ["M9", 57.769, 437.12], ["M9", 64.019, 425.12], ["M9", 64.019, 429.12], ["M9", 64.019, 433.12], ["M9", 64.019, 437.12], ["M9", 157.769, 425.12], ["M9", 157.769, 429.12], ["M9", 157.769, 433.12], ["M9", 157.769, 437.12], ["M9", 164.019, 425.12], ["M9", 164.019, 429.12], ["M9", 164.019, 433.12], ["M9", 164.019, 437.12], ["M9", 257.769, 425.12], ["M9", 257.769, 429.12], ["M9", 257.769, 433.12], ["M9", 257.769, 437.12], ["M9", 264.019, 425.12], ["M9", 264.019, 429.12], ["M9", 264.019, 433.12], ["M9", 264.019, 437.12], ["M9", 357.769, 425.12], ["M9", 357.769, 429.12], ["M9", 357.769, 433.12], ["M9", 357.769, 437.12], ["M9", 364.019, 425.12], ["M9", 364.019, 429.12], ["M9", 364.019, 433.12], ["M9", 364.019, 437.12], ["M9", 457.769, 425.12], ["M9", 457.769, 429.12], ["M9", 457.769, 433.12], ["M9", 457.769, 437.12], ["M9", 464.019, 425.12], ["M9", 464.019, 429.12], ["M9", 464.019, 433.12], ["M9", 464.019, 437.12], ["M9", 557.769, 425.12], ["M9", 557.769, 429.12], ["M9", 557.769, 433.12], ["M9", 557.769, 437.12], ["M9", 564.019, 425.12], ["M9", 564.019, 429.12], ["M9", 564.019, 433.12], ["M9", 564.019, 437.12], ["M9", 657.769, 425.12], ["M9", 657.769, 429.12], ["M9", 657.769, 433.12], ["M9", 657.769, 437.12], ["M9", 664.019, 425.12], ["M9", 664.019, 429.12], ["M9", 664.019, 433.12], ["M9", 664.019, 437.12], ["M9", 757.769, 425.12], ["M9", 757.769, 429.12], ["M9", 757.769, 433.12], ["M9", 757.769, 437.12], ["M9", 764.019, 425.12], ["M9", 764.019, 429.12], ["M9", 764.019, 433.12], ["M9", 764.019, 437.12], ["M9", 857.769, 425.12], ["M9", 857.769, 429.12], ["M9", 857.769, 433.12], ["M9", 857.769, 437.12], ["M9", 864.019, 425.12], ["M9", 864.019, 429.12], ["M9", 864.019, 433.12], ["M9", 864.019, 437.12]]
