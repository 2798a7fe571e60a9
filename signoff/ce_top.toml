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
reason = "BIST status, core_clk to test_clk; DONE and the fail flags hold until BIST_START is cleared"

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
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains, their lockup latches and the scan_out retiming flops are stitched after synthesis"

# bumps: VDD and VSS in a checkerboard on a 50 um pitch, each a set of source
# points on the M9 straps under its whole pad, written by flow/ce_top/floorplan.py
[power.sources]
VDD = [["M9", 16.077, 2.82], ["M9", 16.077, 6.82], ["M9", 16.077, 10.82], ["M9", 16.077, 14.82], ["M9", 22.327, 2.82], ["M9", 22.327, 6.82], ["M9", 22.327, 10.82], ["M9", 22.327, 14.82], ["M9", 116.077, 2.82], ["M9", 116.077, 6.82], ["M9", 116.077, 10.82], ["M9", 116.077, 14.82], ["M9", 122.327, 2.82], ["M9", 122.327, 6.82], ["M9", 122.327, 10.82], ["M9", 122.327, 14.82], ["M9", 216.077, 2.82], ["M9", 216.077, 6.82], ["M9", 216.077, 10.82], ["M9", 216.077, 14.82], ["M9", 222.327, 2.82], ["M9", 222.327, 6.82], ["M9", 222.327, 10.82], ["M9", 222.327, 14.82], ["M9", 316.077, 2.82], ["M9", 316.077, 6.82], ["M9", 316.077, 10.82], ["M9", 316.077, 14.82], ["M9", 322.327, 2.82], ["M9", 322.327, 6.82], ["M9", 322.327, 10.82], ["M9", 322.327, 14.82], ["M9", 416.077, 2.82], ["M9", 416.077, 6.82], ["M9", 416.077, 10.82], ["M9", 416.077, 14.82], ["M9", 422.327, 2.82], ["M9", 422.327, 6.82], ["M9", 422.327, 10.82], ["M9", 422.327, 14.82], ["M9", 516.077, 2.82], ["M9", 516.077, 6.82], ["M9", 516.077, 10.82], ["M9", 516.077, 14.82], ["M9", 522.327, 2.82], ["M9", 522.327, 6.82], ["M9", 522.327, 10.82], ["M9", 522.327, 14.82], ["M9", 616.077, 2.82], ["M9", 616.077, 6.82], ["M9", 616.077, 10.82], ["M9", 616.077, 14.82], ["M9", 622.327, 2.82], ["M9", 622.327, 6.82], ["M9", 622.327, 10.82], ["M9", 622.327, 14.82], ["M9", 716.077, 2.82], ["M9", 716.077, 6.82], ["M9", 716.077, 10.82], ["M9", 716.077, 14.82], ["M9", 722.327, 2.82], ["M9", 722.327, 6.82], ["M9", 722.327, 10.82], ["M9", 722.327, 14.82], ["M9", 816.077, 2.82], ["M9", 816.077, 6.82], ["M9", 816.077, 10.82], ["M9", 816.077, 14.82], ["M9", 822.327, 2.82], ["M9", 822.327, 6.82], ["M9", 822.327, 10.82], ["M9", 822.327, 14.82], ["M9", 916.077, 2.82], ["M9", 916.077, 6.82], ["M9", 916.077, 10.82], ["M9", 916.077, 14.82], ["M9", 922.327, 2.82], ["M9", 922.327, 6.82], ["M9", 922.327, 10.82], ["M9", 922.327, 14.82], ["M9", 66.077, 52.82], ["M9", 66.077, 56.82], ["M9", 66.077, 60.82], ["M9", 66.077, 64.82], ["M9", 72.327, 52.82], ["M9", 72.327, 56.82], ["M9", 72.327, 60.82], ["M9", 72.327, 64.82], ["M9", 166.077, 52.82], ["M9", 166.077, 56.82], ["M9", 166.077, 60.82], ["M9", 166.077, 64.82], ["M9", 172.327, 52.82], ["M9", 172.327, 56.82], ["M9", 172.327, 60.82], ["M9", 172.327, 64.82], ["M9", 266.077, 52.82], ["M9", 266.077, 56.82], ["M9", 266.077, 60.82], ["M9", 266.077, 64.82], ["M9", 272.327, 52.82], ["M9", 272.327, 56.82], ["M9", 272.327, 60.82], ["M9", 272.327, 64.82], ["M9", 366.077, 52.82], ["M9", 366.077, 56.82], ["M9", 366.077, 60.82], ["M9", 366.077, 64.82], ["M9", 372.327, 52.82], ["M9", 372.327, 56.82], ["M9", 372.327, 60.82], ["M9", 372.327, 64.82], ["M9", 466.077, 52.82], ["M9", 466.077, 56.82], ["M9", 466.077, 60.82], ["M9", 466.077, 64.82], ["M9", 472.327, 52.82], ["M9", 472.327, 56.82], ["M9", 472.327, 60.82], ["M9", 472.327, 64.82], ["M9", 566.077, 52.82], ["M9", 566.077, 56.82], ["M9", 566.077, 60.82], ["M9", 566.077, 64.82], ["M9", 572.327, 52.82], ["M9", 572.327, 56.82], ["M9", 572.327, 60.82], ["M9", 572.327, 64.82], ["M9", 666.077, 52.82], ["M9", 666.077, 56.82], ["M9", 666.077, 60.82], ["M9", 666.077, 64.82], ["M9", 672.327, 52.82], ["M9", 672.327, 56.82], ["M9", 672.327, 60.82], ["M9", 672.327, 64.82], ["M9", 766.077, 52.82], ["M9", 766.077, 56.82], ["M9", 766.077, 60.82], ["M9", 766.077, 64.82], ["M9", 772.327, 52.82], ["M9", 772.327, 56.82], ["M9", 772.327, 60.82], ["M9", 772.327, 64.82], ["M9", 866.077, 52.82], ["M9", 866.077, 56.82], ["M9", 866.077, 60.82], ["M9", 866.077, 64.82], ["M9", 872.327, 52.82], ["M9", 872.327, 56.82], ["M9", 872.327, 60.82], ["M9", 872.327, 64.82], ["M9", 16.077, 102.82], ["M9", 16.077, 106.82], ["M9", 16.077, 110.82], ["M9", 16.077, 114.82], ["M9", 22.327, 102.82], ["M9", 22.327, 106.82], ["M9", 22.327, 110.82], ["M9", 22.327, 114.82], ["M9", 116.077, 102.82], ["M9", 116.077, 106.82], ["M9", 116.077, 110.82], ["M9", 116.077, 114.82], ["M9", 122.327, 102.82], ["M9", 122.327, 106.82], ["M9", 122.327, 110.82], ["M9", 122.327, 114.82], ["M9", 216.077, 102.82], ["M9", 216.077, 106.82], ["M9", 216.077, 110.82], ["M9", 216.077, 114.82], ["M9", 222.327, 102.82], ["M9", 222.327, 106.82], ["M9", 222.327, 110.82], ["M9", 222.327, 114.82], ["M9", 316.077, 102.82], ["M9", 316.077, 106.82], ["M9", 316.077, 110.82], ["M9", 316.077, 114.82], ["M9", 322.327, 102.82], ["M9", 322.327, 106.82], ["M9", 322.327, 110.82], ["M9", 322.327, 114.82], ["M9", 416.077, 102.82], ["M9", 416.077, 106.82], ["M9", 416.077, 110.82], ["M9", 416.077, 114.82], ["M9", 422.327, 102.82], ["M9", 422.327, 106.82], ["M9", 422.327, 110.82], ["M9", 422.327, 114.82], ["M9", 516.077, 102.82], ["M9", 516.077, 106.82], ["M9", 516.077, 110.82], ["M9", 516.077, 114.82], ["M9", 522.327, 102.82], ["M9", 522.327, 106.82], ["M9", 522.327, 110.82], ["M9", 522.327, 114.82], ["M9", 616.077, 102.82], ["M9", 616.077, 106.82], ["M9", 616.077, 110.82], ["M9", 616.077, 114.82], ["M9", 622.327, 102.82], ["M9", 622.327, 106.82], ["M9", 622.327, 110.82], ["M9", 622.327, 114.82], ["M9", 716.077, 102.82], ["M9", 716.077, 106.82], ["M9", 716.077, 110.82], ["M9", 716.077, 114.82], ["M9", 722.327, 102.82], ["M9", 722.327, 106.82], ["M9", 722.327, 110.82], ["M9", 722.327, 114.82], ["M9", 816.077, 102.82], ["M9", 816.077, 106.82], ["M9", 816.077, 110.82], ["M9", 816.077, 114.82], ["M9", 822.327, 102.82], ["M9", 822.327, 106.82], ["M9", 822.327, 110.82], ["M9", 822.327, 114.82], ["M9", 916.077, 102.82], ["M9", 916.077, 106.82], ["M9", 916.077, 110.82], ["M9", 916.077, 114.82], ["M9", 922.327, 102.82], ["M9", 922.327, 106.82], ["M9", 922.327, 110.82], ["M9", 922.327, 114.82], ["M9", 66.077, 152.82], ["M9", 66.077, 156.82], ["M9", 66.077, 160.82], ["M9", 66.077, 164.82], ["M9", 72.327, 152.82], ["M9", 72.327, 156.82], ["M9", 72.327, 160.82], ["M9", 72.327, 164.82], ["M9", 166.077, 152.82], ["M9", 166.077, 156.82], ["M9", 166.077, 160.82], ["M9", 166.077, 164.82], ["M9", 172.327, 152.82], ["M9", 172.327, 156.82], ["M9", 172.327, 160.82], ["M9", 172.327, 164.82], ["M9", 266.077, 152.82], ["M9", 266.077, 156.82], ["M9", 266.077, 160.82], ["M9", 266.077, 164.82], ["M9", 272.327, 152.82], ["M9", 272.327, 156.82], ["M9", 272.327, 160.82], ["M9", 272.327, 164.82], ["M9", 366.077, 152.82], ["M9", 366.077, 156.82], ["M9", 366.077, 160.82], ["M9", 366.077, 164.82], ["M9", 372.327, 152.82], ["M9", 372.327, 156.82], ["M9", 372.327, 160.82], ["M9", 372.327, 164.82], ["M9", 466.077, 152.82], ["M9", 466.077, 156.82], ["M9", 466.077, 160.82], ["M9", 466.077, 164.82], ["M9", 472.327, 152.82], ["M9", 472.327, 156.82], ["M9", 472.327, 160.82], ["M9", 472.327, 164.82], ["M9", 566.077, 152.82], ["M9", 566.077, 156.82], ["M9", 566.077, 160.82], ["M9", 566.077, 164.82], ["M9", 572.327, 152.82], ["M9", 572.327, 156.82], ["M9", 572.327, 160.82], ["M9", 572.327, 164.82], ["M9", 666.077, 152.82], ["M9", 666.077, 156.82], ["M9", 666.077, 160.82], ["M9", 666.077, 164.82], ["M9", 672.327, 152.82], ["M9", 672.327, 156.82], ["M9", 672.327, 160.82], ["M9", 672.327, 164.82], ["M9", 766.077, 152.82], ["M9", 766.077, 156.82], ["M9", 766.077, 160.82], ["M9", 766.077, 164.82], ["M9", 772.327, 152.82], ["M9", 772.327, 156.82], ["M9", 772.327, 160.82], ["M9", 772.327, 164.82], ["M9", 866.077, 152.82], ["M9", 866.077, 156.82], ["M9", 866.077, 160.82], ["M9", 866.077, 164.82], ["M9", 872.327, 152.82], ["M9", 872.327, 156.82], ["M9", 872.327, 160.82], ["M9", 872.327, 164.82], ["M9", 16.077, 202.82], ["M9", 16.077, 206.82], ["M9", 16.077, 210.82], ["M9", 16.077, 214.82], ["M9", 22.327, 202.82], ["M9", 22.327, 206.82], ["M9", 22.327, 210.82], ["M9", 22.327, 214.82], ["M9", 116.077, 202.82], ["M9", 116.077, 206.82], ["M9", 116.077, 210.82], ["M9", 116.077, 214.82], ["M9", 122.327, 202.82], ["M9", 122.327, 206.82], ["M9", 122.327, 210.82], ["M9", 122.327, 214.82], ["M9", 216.077, 202.82], ["M9", 216.077, 206.82], ["M9", 216.077, 210.82], ["M9", 216.077, 214.82], ["M9", 222.327, 202.82], ["M9", 222.327, 206.82], ["M9", 222.327, 210.82], ["M9", 222.327, 214.82], ["M9", 316.077, 202.82], ["M9", 316.077, 206.82], ["M9", 316.077, 210.82], ["M9", 316.077, 214.82], ["M9", 322.327, 202.82], ["M9", 322.327, 206.82], ["M9", 322.327, 210.82], ["M9", 322.327, 214.82], ["M9", 416.077, 202.82], ["M9", 416.077, 206.82], ["M9", 416.077, 210.82], ["M9", 416.077, 214.82], ["M9", 422.327, 202.82], ["M9", 422.327, 206.82], ["M9", 422.327, 210.82], ["M9", 422.327, 214.82], ["M9", 516.077, 202.82], ["M9", 516.077, 206.82], ["M9", 516.077, 210.82], ["M9", 516.077, 214.82], ["M9", 522.327, 202.82], ["M9", 522.327, 206.82], ["M9", 522.327, 210.82], ["M9", 522.327, 214.82], ["M9", 616.077, 202.82], ["M9", 616.077, 206.82], ["M9", 616.077, 210.82], ["M9", 616.077, 214.82], ["M9", 622.327, 202.82], ["M9", 622.327, 206.82], ["M9", 622.327, 210.82], ["M9", 622.327, 214.82], ["M9", 716.077, 202.82], ["M9", 716.077, 206.82], ["M9", 716.077, 210.82], ["M9", 716.077, 214.82], ["M9", 722.327, 202.82], ["M9", 722.327, 206.82], ["M9", 722.327, 210.82], ["M9", 722.327, 214.82], ["M9", 816.077, 202.82], ["M9", 816.077, 206.82], ["M9", 816.077, 210.82], ["M9", 816.077, 214.82], ["M9", 822.327, 202.82], ["M9", 822.327, 206.82], ["M9", 822.327, 210.82], ["M9", 822.327, 214.82], ["M9", 916.077, 202.82], ["M9", 916.077, 206.82], ["M9", 916.077, 210.82], ["M9", 916.077, 214.82], ["M9", 922.327, 202.82], ["M9", 922.327, 206.82], ["M9", 922.327, 210.82], ["M9", 922.327, 214.82], ["M9", 66.077, 252.82], ["M9", 66.077, 256.82], ["M9", 66.077, 260.82], ["M9", 66.077, 264.82], ["M9", 72.327, 252.82], ["M9", 72.327, 256.82], ["M9", 72.327, 260.82], ["M9", 72.327, 264.82], ["M9", 166.077, 252.82], ["M9", 166.077, 256.82], ["M9", 166.077, 260.82], ["M9", 166.077, 264.82], ["M9", 172.327, 252.82], ["M9", 172.327, 256.82], ["M9", 172.327, 260.82], ["M9", 172.327, 264.82], ["M9", 266.077, 252.82], ["M9", 266.077, 256.82], ["M9", 266.077, 260.82], ["M9", 266.077, 264.82], ["M9", 272.327, 252.82], ["M9", 272.327, 256.82], ["M9", 272.327, 260.82], ["M9", 272.327, 264.82], ["M9", 366.077, 252.82], ["M9", 366.077, 256.82], ["M9", 366.077, 260.82], ["M9", 366.077, 264.82], ["M9", 372.327, 252.82], ["M9", 372.327, 256.82], ["M9", 372.327, 260.82], ["M9", 372.327, 264.82], ["M9", 466.077, 252.82], ["M9", 466.077, 256.82], ["M9", 466.077, 260.82], ["M9", 466.077, 264.82], ["M9", 472.327, 252.82], ["M9", 472.327, 256.82], ["M9", 472.327, 260.82], ["M9", 472.327, 264.82], ["M9", 566.077, 252.82], ["M9", 566.077, 256.82], ["M9", 566.077, 260.82], ["M9", 566.077, 264.82], ["M9", 572.327, 252.82], ["M9", 572.327, 256.82], ["M9", 572.327, 260.82], ["M9", 572.327, 264.82], ["M9", 666.077, 252.82], ["M9", 666.077, 256.82], ["M9", 666.077, 260.82], ["M9", 666.077, 264.82], ["M9", 672.327, 252.82], ["M9", 672.327, 256.82], ["M9", 672.327, 260.82], ["M9", 672.327, 264.82], ["M9", 766.077, 252.82], ["M9", 766.077, 256.82], ["M9", 766.077, 260.82], ["M9", 766.077, 264.82], ["M9", 772.327, 252.82], ["M9", 772.327, 256.82], ["M9", 772.327, 260.82], ["M9", 772.327, 264.82], ["M9", 866.077, 252.82], ["M9", 866.077, 256.82], ["M9", 866.077, 260.82], ["M9", 866.077, 264.82], ["M9", 872.327, 252.82], ["M9", 872.327, 256.82], ["M9", 872.327, 260.82], ["M9", 872.327, 264.82], ["M9", 16.077, 302.82], ["M9", 16.077, 306.82], ["M9", 16.077, 310.82], ["M9", 16.077, 314.82], ["M9", 22.327, 302.82], ["M9", 22.327, 306.82], ["M9", 22.327, 310.82], ["M9", 22.327, 314.82], ["M9", 116.077, 302.82], ["M9", 116.077, 306.82], ["M9", 116.077, 310.82], ["M9", 116.077, 314.82], ["M9", 122.327, 302.82], ["M9", 122.327, 306.82], ["M9", 122.327, 310.82], ["M9", 122.327, 314.82], ["M9", 216.077, 302.82], ["M9", 216.077, 306.82], ["M9", 216.077, 310.82], ["M9", 216.077, 314.82], ["M9", 222.327, 302.82], ["M9", 222.327, 306.82], ["M9", 222.327, 310.82], ["M9", 222.327, 314.82], ["M9", 316.077, 302.82], ["M9", 316.077, 306.82], ["M9", 316.077, 310.82], ["M9", 316.077, 314.82], ["M9", 322.327, 302.82], ["M9", 322.327, 306.82], ["M9", 322.327, 310.82], ["M9", 322.327, 314.82], ["M9", 416.077, 302.82], ["M9", 416.077, 306.82], ["M9", 416.077, 310.82], ["M9", 416.077, 314.82], ["M9", 422.327, 302.82], ["M9", 422.327, 306.82], ["M9", 422.327, 310.82], ["M9", 422.327, 314.82], ["M9", 516.077, 302.82], ["M9", 516.077, 306.82], ["M9", 516.077, 310.82], ["M9", 516.077, 314.82], ["M9", 522.327, 302.82], ["M9", 522.327, 306.82], ["M9", 522.327, 310.82], ["M9", 522.327, 314.82], ["M9", 616.077, 302.82], ["M9", 616.077, 306.82], ["M9", 616.077, 310.82], ["M9", 616.077, 314.82], ["M9", 622.327, 302.82], ["M9", 622.327, 306.82], ["M9", 622.327, 310.82], ["M9", 622.327, 314.82], ["M9", 716.077, 302.82], ["M9", 716.077, 306.82], ["M9", 716.077, 310.82], ["M9", 716.077, 314.82], ["M9", 722.327, 302.82], ["M9", 722.327, 306.82], ["M9", 722.327, 310.82], ["M9", 722.327, 314.82], ["M9", 816.077, 302.82], ["M9", 816.077, 306.82], ["M9", 816.077, 310.82], ["M9", 816.077, 314.82], ["M9", 822.327, 302.82], ["M9", 822.327, 306.82], ["M9", 822.327, 310.82], ["M9", 822.327, 314.82], ["M9", 916.077, 302.82], ["M9", 916.077, 306.82], ["M9", 916.077, 310.82], ["M9", 916.077, 314.82], ["M9", 922.327, 302.82], ["M9", 922.327, 306.82], ["M9", 922.327, 310.82], ["M9", 922.327, 314.82], ["M9", 66.077, 352.82], ["M9", 66.077, 356.82], ["M9", 66.077, 360.82], ["M9", 66.077, 364.82], ["M9", 72.327, 352.82], ["M9", 72.327, 356.82], ["M9", 72.327, 360.82], ["M9", 72.327, 364.82], ["M9", 166.077, 352.82], ["M9", 166.077, 356.82], ["M9", 166.077, 360.82], ["M9", 166.077, 364.82], ["M9", 172.327, 352.82], ["M9", 172.327, 356.82], ["M9", 172.327, 360.82], ["M9", 172.327, 364.82], ["M9", 266.077, 352.82], ["M9", 266.077, 356.82], ["M9", 266.077, 360.82], ["M9", 266.077, 364.82], ["M9", 272.327, 352.82], ["M9", 272.327, 356.82], ["M9", 272.327, 360.82], ["M9", 272.327, 364.82], ["M9", 366.077, 352.82], ["M9", 366.077, 356.82], ["M9", 366.077, 360.82], ["M9", 366.077, 364.82], ["M9", 372.327, 352.82], ["M9", 372.327, 356.82], ["M9", 372.327, 360.82], ["M9", 372.327, 364.82], ["M9", 466.077, 352.82], ["M9", 466.077, 356.82], ["M9", 466.077, 360.82], ["M9", 466.077, 364.82], ["M9", 472.327, 352.82], ["M9", 472.327, 356.82], ["M9", 472.327, 360.82], ["M9", 472.327, 364.82], ["M9", 566.077, 352.82], ["M9", 566.077, 356.82], ["M9", 566.077, 360.82], ["M9", 566.077, 364.82], ["M9", 572.327, 352.82], ["M9", 572.327, 356.82], ["M9", 572.327, 360.82], ["M9", 572.327, 364.82], ["M9", 666.077, 352.82], ["M9", 666.077, 356.82], ["M9", 666.077, 360.82], ["M9", 666.077, 364.82], ["M9", 672.327, 352.82], ["M9", 672.327, 356.82], ["M9", 672.327, 360.82], ["M9", 672.327, 364.82], ["M9", 766.077, 352.82], ["M9", 766.077, 356.82], ["M9", 766.077, 360.82], ["M9", 766.077, 364.82], ["M9", 772.327, 352.82], ["M9", 772.327, 356.82], ["M9", 772.327, 360.82], ["M9", 772.327, 364.82], ["M9", 866.077, 352.82], ["M9", 866.077, 356.82], ["M9", 866.077, 360.82], ["M9", 866.077, 364.82], ["M9", 872.327, 352.82], ["M9", 872.327, 356.82], ["M9", 872.327, 360.82], ["M9", 872.327, 364.82], ["M9", 16.077, 402.82], ["M9", 16.077, 406.82], ["M9", 16.077, 410.82], ["M9", 16.077, 414.82], ["M9", 22.327, 402.82], ["M9", 22.327, 406.82], ["M9", 22.327, 410.82], ["M9", 22.327, 414.82], ["M9", 116.077, 402.82], ["M9", 116.077, 406.82], ["M9", 116.077, 410.82], ["M9", 116.077, 414.82], ["M9", 122.327, 402.82], ["M9", 122.327, 406.82], ["M9", 122.327, 410.82], ["M9", 122.327, 414.82], ["M9", 216.077, 402.82], ["M9", 216.077, 406.82], ["M9", 216.077, 410.82], ["M9", 216.077, 414.82], ["M9", 222.327, 402.82], ["M9", 222.327, 406.82], ["M9", 222.327, 410.82], ["M9", 222.327, 414.82], ["M9", 316.077, 402.82], ["M9", 316.077, 406.82], ["M9", 316.077, 410.82], ["M9", 316.077, 414.82], ["M9", 322.327, 402.82], ["M9", 322.327, 406.82], ["M9", 322.327, 410.82], ["M9", 322.327, 414.82], ["M9", 416.077, 402.82], ["M9", 416.077, 406.82], ["M9", 416.077, 410.82], ["M9", 416.077, 414.82], ["M9", 422.327, 402.82], ["M9", 422.327, 406.82], ["M9", 422.327, 410.82], ["M9", 422.327, 414.82], ["M9", 516.077, 402.82], ["M9", 516.077, 406.82], ["M9", 516.077, 410.82], ["M9", 516.077, 414.82], ["M9", 522.327, 402.82], ["M9", 522.327, 406.82], ["M9", 522.327, 410.82], ["M9", 522.327, 414.82], ["M9", 616.077, 402.82], ["M9", 616.077, 406.82], ["M9", 616.077, 410.82], ["M9", 616.077, 414.82], ["M9", 622.327, 402.82], ["M9", 622.327, 406.82], ["M9", 622.327, 410.82], ["M9", 622.327, 414.82], ["M9", 716.077, 402.82], ["M9", 716.077, 406.82], ["M9", 716.077, 410.82], ["M9", 716.077, 414.82], ["M9", 722.327, 402.82], ["M9", 722.327, 406.82], ["M9", 722.327, 410.82], ["M9", 722.327, 414.82], ["M9", 816.077, 402.82], ["M9", 816.077, 406.82], ["M9", 816.077, 410.82], ["M9", 816.077, 414.82], ["M9", 822.327, 402.82], ["M9", 822.327, 406.82], ["M9", 822.327, 410.82], ["M9", 822.327, 414.82], ["M9", 916.077, 402.82], ["M9", 916.077, 406.82], ["M9", 916.077, 410.82], ["M9", 916.077, 414.82], ["M9", 922.327, 402.82], ["M9", 922.327, 406.82], ["M9", 922.327, 410.82], ["M9", 922.327, 414.82], ["M9", 66.077, 452.82], ["M9", 66.077, 456.82], ["M9", 66.077, 460.82], ["M9", 66.077, 464.82], ["M9", 72.327, 452.82], ["M9", 72.327, 456.82], ["M9", 72.327, 460.82], ["M9", 72.327, 464.82], ["M9", 166.077, 452.82], ["M9", 166.077, 456.82], ["M9", 166.077, 460.82], ["M9", 166.077, 464.82], ["M9", 172.327, 452.82], ["M9", 172.327, 456.82], ["M9", 172.327, 460.82], ["M9", 172.327, 464.82], ["M9", 266.077, 452.82], ["M9", 266.077, 456.82], ["M9", 266.077, 460.82], ["M9", 266.077, 464.82], ["M9", 272.327, 452.82], ["M9", 272.327, 456.82], ["M9", 272.327, 460.82], ["M9", 272.327, 464.82], ["M9", 366.077, 452.82], ["M9", 366.077, 456.82], ["M9", 366.077, 460.82], ["M9", 366.077, 464.82], ["M9", 372.327, 452.82], ["M9", 372.327, 456.82], ["M9", 372.327, 460.82], ["M9", 372.327, 464.82], ["M9", 466.077, 452.82], ["M9", 466.077, 456.82], ["M9", 466.077, 460.82], ["M9", 466.077, 464.82], ["M9", 472.327, 452.82], ["M9", 472.327, 456.82], ["M9", 472.327, 460.82], ["M9", 472.327, 464.82], ["M9", 566.077, 452.82], ["M9", 566.077, 456.82], ["M9", 566.077, 460.82], ["M9", 566.077, 464.82], ["M9", 572.327, 452.82], ["M9", 572.327, 456.82], ["M9", 572.327, 460.82], ["M9", 572.327, 464.82], ["M9", 666.077, 452.82], ["M9", 666.077, 456.82], ["M9", 666.077, 460.82], ["M9", 666.077, 464.82], ["M9", 672.327, 452.82], ["M9", 672.327, 456.82], ["M9", 672.327, 460.82], ["M9", 672.327, 464.82], ["M9", 766.077, 452.82], ["M9", 766.077, 456.82], ["M9", 766.077, 460.82], ["M9", 766.077, 464.82], ["M9", 772.327, 452.82], ["M9", 772.327, 456.82], ["M9", 772.327, 460.82], ["M9", 772.327, 464.82], ["M9", 866.077, 452.82], ["M9", 866.077, 456.82], ["M9", 866.077, 460.82], ["M9", 866.077, 464.82], ["M9", 872.327, 452.82], ["M9", 872.327, 456.82], ["M9", 872.327, 460.82], ["M9", 872.327, 464.82]]
VSS = [["M9", 62.952, 2.82], ["M9", 62.952, 6.82], ["M9", 62.952, 10.82], ["M9", 62.952, 14.82], ["M9", 69.202, 2.82], ["M9", 69.202, 6.82], ["M9", 69.202, 10.82], ["M9", 69.202, 14.82], ["M9", 162.952, 2.82], ["M9", 162.952, 6.82], ["M9", 162.952, 10.82], ["M9", 162.952, 14.82], ["M9", 169.202, 2.82], ["M9", 169.202, 6.82], ["M9", 169.202, 10.82], ["M9", 169.202, 14.82], ["M9", 262.952, 2.82], ["M9", 262.952, 6.82], ["M9", 262.952, 10.82], ["M9", 262.952, 14.82], ["M9", 269.202, 2.82], ["M9", 269.202, 6.82], ["M9", 269.202, 10.82], ["M9", 269.202, 14.82], ["M9", 362.952, 2.82], ["M9", 362.952, 6.82], ["M9", 362.952, 10.82], ["M9", 362.952, 14.82], ["M9", 369.202, 2.82], ["M9", 369.202, 6.82], ["M9", 369.202, 10.82], ["M9", 369.202, 14.82], ["M9", 462.952, 2.82], ["M9", 462.952, 6.82], ["M9", 462.952, 10.82], ["M9", 462.952, 14.82], ["M9", 469.202, 2.82], ["M9", 469.202, 6.82], ["M9", 469.202, 10.82], ["M9", 469.202, 14.82], ["M9", 562.952, 2.82], ["M9", 562.952, 6.82], ["M9", 562.952, 10.82], ["M9", 562.952, 14.82], ["M9", 569.202, 2.82], ["M9", 569.202, 6.82], ["M9", 569.202, 10.82], ["M9", 569.202, 14.82], ["M9", 662.952, 2.82], ["M9", 662.952, 6.82], ["M9", 662.952, 10.82], ["M9", 662.952, 14.82], ["M9", 669.202, 2.82], ["M9", 669.202, 6.82], ["M9", 669.202, 10.82], ["M9", 669.202, 14.82], ["M9", 762.952, 2.82], ["M9", 762.952, 6.82], ["M9", 762.952, 10.82], ["M9", 762.952, 14.82], ["M9", 769.202, 2.82], ["M9", 769.202, 6.82], ["M9", 769.202, 10.82], ["M9", 769.202, 14.82], ["M9", 862.952, 2.82], ["M9", 862.952, 6.82], ["M9", 862.952, 10.82], ["M9", 862.952, 14.82], ["M9", 869.202, 2.82], ["M9", 869.202, 6.82], ["M9", 869.202, 10.82], ["M9", 869.202, 14.82], ["M9", 12.952, 52.82], ["M9", 12.952, 56.82], ["M9", 12.952, 60.82], ["M9", 12.952, 64.82], ["M9", 19.202, 52.82], ["M9", 19.202, 56.82], ["M9", 19.202, 60.82], ["M9", 19.202, 64.82], ["M9", 112.952, 52.82], ["M9", 112.952, 56.82], ["M9", 112.952, 60.82], ["M9", 112.952, 64.82], ["M9", 119.202, 52.82], ["M9", 119.202, 56.82], ["M9", 119.202, 60.82], ["M9", 119.202, 64.82], ["M9", 212.952, 52.82], ["M9", 212.952, 56.82], ["M9", 212.952, 60.82], ["M9", 212.952, 64.82], ["M9", 219.202, 52.82], ["M9", 219.202, 56.82], ["M9", 219.202, 60.82], ["M9", 219.202, 64.82], ["M9", 312.952, 52.82], ["M9", 312.952, 56.82], ["M9", 312.952, 60.82], ["M9", 312.952, 64.82], ["M9", 319.202, 52.82], ["M9", 319.202, 56.82], ["M9", 319.202, 60.82], ["M9", 319.202, 64.82], ["M9", 412.952, 52.82], ["M9", 412.952, 56.82], ["M9", 412.952, 60.82], ["M9", 412.952, 64.82], ["M9", 419.202, 52.82], ["M9", 419.202, 56.82], ["M9", 419.202, 60.82], ["M9", 419.202, 64.82], ["M9", 512.952, 52.82], ["M9", 512.952, 56.82], ["M9", 512.952, 60.82], ["M9", 512.952, 64.82], ["M9", 519.202, 52.82], ["M9", 519.202, 56.82], ["M9", 519.202, 60.82], ["M9", 519.202, 64.82], ["M9", 612.952, 52.82], ["M9", 612.952, 56.82], ["M9", 612.952, 60.82], ["M9", 612.952, 64.82], ["M9", 619.202, 52.82], ["M9", 619.202, 56.82], ["M9", 619.202, 60.82], ["M9", 619.202, 64.82], ["M9", 712.952, 52.82], ["M9", 712.952, 56.82], ["M9", 712.952, 60.82], ["M9", 712.952, 64.82], ["M9", 719.202, 52.82], ["M9", 719.202, 56.82], ["M9", 719.202, 60.82], ["M9", 719.202, 64.82], ["M9", 812.952, 52.82], ["M9", 812.952, 56.82], ["M9", 812.952, 60.82], ["M9", 812.952, 64.82], ["M9", 819.202, 52.82], ["M9", 819.202, 56.82], ["M9", 819.202, 60.82], ["M9", 819.202, 64.82], ["M9", 912.952, 52.82], ["M9", 912.952, 56.82], ["M9", 912.952, 60.82], ["M9", 912.952, 64.82], ["M9", 919.202, 52.82], ["M9", 919.202, 56.82], ["M9", 919.202, 60.82], ["M9", 919.202, 64.82], ["M9", 62.952, 102.82], ["M9", 62.952, 106.82], ["M9", 62.952, 110.82], ["M9", 62.952, 114.82], ["M9", 69.202, 102.82], ["M9", 69.202, 106.82], ["M9", 69.202, 110.82], ["M9", 69.202, 114.82], ["M9", 162.952, 102.82], ["M9", 162.952, 106.82], ["M9", 162.952, 110.82], ["M9", 162.952, 114.82], ["M9", 169.202, 102.82], ["M9", 169.202, 106.82], ["M9", 169.202, 110.82], ["M9", 169.202, 114.82], ["M9", 262.952, 102.82], ["M9", 262.952, 106.82], ["M9", 262.952, 110.82], ["M9", 262.952, 114.82], ["M9", 269.202, 102.82], ["M9", 269.202, 106.82], ["M9", 269.202, 110.82], ["M9", 269.202, 114.82], ["M9", 362.952, 102.82], ["M9", 362.952, 106.82], ["M9", 362.952, 110.82], ["M9", 362.952, 114.82], ["M9", 369.202, 102.82], ["M9", 369.202, 106.82], ["M9", 369.202, 110.82], ["M9", 369.202, 114.82], ["M9", 462.952, 102.82], ["M9", 462.952, 106.82], ["M9", 462.952, 110.82], ["M9", 462.952, 114.82], ["M9", 469.202, 102.82], ["M9", 469.202, 106.82], ["M9", 469.202, 110.82], ["M9", 469.202, 114.82], ["M9", 562.952, 102.82], ["M9", 562.952, 106.82], ["M9", 562.952, 110.82], ["M9", 562.952, 114.82], ["M9", 569.202, 102.82], ["M9", 569.202, 106.82], ["M9", 569.202, 110.82], ["M9", 569.202, 114.82], ["M9", 662.952, 102.82], ["M9", 662.952, 106.82], ["M9", 662.952, 110.82], ["M9", 662.952, 114.82], ["M9", 669.202, 102.82], ["M9", 669.202, 106.82], ["M9", 669.202, 110.82], ["M9", 669.202, 114.82], ["M9", 762.952, 102.82], ["M9", 762.952, 106.82], ["M9", 762.952, 110.82], ["M9", 762.952, 114.82], ["M9", 769.202, 102.82], ["M9", 769.202, 106.82], ["M9", 769.202, 110.82], ["M9", 769.202, 114.82], ["M9", 862.952, 102.82], ["M9", 862.952, 106.82], ["M9", 862.952, 110.82], ["M9", 862.952, 114.82], ["M9", 869.202, 102.82], ["M9", 869.202, 106.82], ["M9", 869.202, 110.82], ["M9", 869.202, 114.82], ["M9", 12.952, 152.82], ["M9", 12.952, 156.82], ["M9", 12.952, 160.82], ["M9", 12.952, 164.82], ["M9", 19.202, 152.82], ["M9", 19.202, 156.82], ["M9", 19.202, 160.82], ["M9", 19.202, 164.82], ["M9", 112.952, 152.82], ["M9", 112.952, 156.82], ["M9", 112.952, 160.82], ["M9", 112.952, 164.82], ["M9", 119.202, 152.82], ["M9", 119.202, 156.82], ["M9", 119.202, 160.82], ["M9", 119.202, 164.82], ["M9", 212.952, 152.82], ["M9", 212.952, 156.82], ["M9", 212.952, 160.82], ["M9", 212.952, 164.82], ["M9", 219.202, 152.82], ["M9", 219.202, 156.82], ["M9", 219.202, 160.82], ["M9", 219.202, 164.82], ["M9", 312.952, 152.82], ["M9", 312.952, 156.82], ["M9", 312.952, 160.82], ["M9", 312.952, 164.82], ["M9", 319.202, 152.82], ["M9", 319.202, 156.82], ["M9", 319.202, 160.82], ["M9", 319.202, 164.82], ["M9", 412.952, 152.82], ["M9", 412.952, 156.82], ["M9", 412.952, 160.82], ["M9", 412.952, 164.82], ["M9", 419.202, 152.82], ["M9", 419.202, 156.82], ["M9", 419.202, 160.82], ["M9", 419.202, 164.82], ["M9", 512.952, 152.82], ["M9", 512.952, 156.82], ["M9", 512.952, 160.82], ["M9", 512.952, 164.82], ["M9", 519.202, 152.82], ["M9", 519.202, 156.82], ["M9", 519.202, 160.82], ["M9", 519.202, 164.82], ["M9", 612.952, 152.82], ["M9", 612.952, 156.82], ["M9", 612.952, 160.82], ["M9", 612.952, 164.82], ["M9", 619.202, 152.82], ["M9", 619.202, 156.82], ["M9", 619.202, 160.82], ["M9", 619.202, 164.82], ["M9", 712.952, 152.82], ["M9", 712.952, 156.82], ["M9", 712.952, 160.82], ["M9", 712.952, 164.82], ["M9", 719.202, 152.82], ["M9", 719.202, 156.82], ["M9", 719.202, 160.82], ["M9", 719.202, 164.82], ["M9", 812.952, 152.82], ["M9", 812.952, 156.82], ["M9", 812.952, 160.82], ["M9", 812.952, 164.82], ["M9", 819.202, 152.82], ["M9", 819.202, 156.82], ["M9", 819.202, 160.82], ["M9", 819.202, 164.82], ["M9", 912.952, 152.82], ["M9", 912.952, 156.82], ["M9", 912.952, 160.82], ["M9", 912.952, 164.82], ["M9", 919.202, 152.82], ["M9", 919.202, 156.82], ["M9", 919.202, 160.82], ["M9", 919.202, 164.82], ["M9", 62.952, 202.82], ["M9", 62.952, 206.82], ["M9", 62.952, 210.82], ["M9", 62.952, 214.82], ["M9", 69.202, 202.82], ["M9", 69.202, 206.82], ["M9", 69.202, 210.82], ["M9", 69.202, 214.82], ["M9", 162.952, 202.82], ["M9", 162.952, 206.82], ["M9", 162.952, 210.82], ["M9", 162.952, 214.82], ["M9", 169.202, 202.82], ["M9", 169.202, 206.82], ["M9", 169.202, 210.82], ["M9", 169.202, 214.82], ["M9", 262.952, 202.82], ["M9", 262.952, 206.82], ["M9", 262.952, 210.82], ["M9", 262.952, 214.82], ["M9", 269.202, 202.82], ["M9", 269.202, 206.82], ["M9", 269.202, 210.82], ["M9", 269.202, 214.82], ["M9", 362.952, 202.82], ["M9", 362.952, 206.82], ["M9", 362.952, 210.82], ["M9", 362.952, 214.82], ["M9", 369.202, 202.82], ["M9", 369.202, 206.82], ["M9", 369.202, 210.82], ["M9", 369.202, 214.82], ["M9", 462.952, 202.82], ["M9", 462.952, 206.82], ["M9", 462.952, 210.82], ["M9", 462.952, 214.82], ["M9", 469.202, 202.82], ["M9", 469.202, 206.82], ["M9", 469.202, 210.82], ["M9", 469.202, 214.82], ["M9", 562.952, 202.82], ["M9", 562.952, 206.82], ["M9", 562.952, 210.82], ["M9", 562.952, 214.82], ["M9", 569.202, 202.82], ["M9", 569.202, 206.82], ["M9", 569.202, 210.82], ["M9", 569.202, 214.82], ["M9", 662.952, 202.82], ["M9", 662.952, 206.82], ["M9", 662.952, 210.82], ["M9", 662.952, 214.82], ["M9", 669.202, 202.82], ["M9", 669.202, 206.82], ["M9", 669.202, 210.82], ["M9", 669.202, 214.82], ["M9", 762.952, 202.82], ["M9", 762.952, 206.82], ["M9", 762.952, 210.82], ["M9", 762.952, 214.82], ["M9", 769.202, 202.82], ["M9", 769.202, 206.82], ["M9", 769.202, 210.82], ["M9", 769.202, 214.82], ["M9", 862.952, 202.82], ["M9", 862.952, 206.82], ["M9", 862.952, 210.82], ["M9", 862.952, 214.82], ["M9", 869.202, 202.82], ["M9", 869.202, 206.82], ["M9", 869.202, 210.82], ["M9", 869.202, 214.82], ["M9", 12.952, 252.82], ["M9", 12.952, 256.82], ["M9", 12.952, 260.82], ["M9", 12.952, 264.82], ["M9", 19.202, 252.82], ["M9", 19.202, 256.82], ["M9", 19.202, 260.82], ["M9", 19.202, 264.82], ["M9", 112.952, 252.82], ["M9", 112.952, 256.82], ["M9", 112.952, 260.82], ["M9", 112.952, 264.82], ["M9", 119.202, 252.82], ["M9", 119.202, 256.82], ["M9", 119.202, 260.82], ["M9", 119.202, 264.82], ["M9", 212.952, 252.82], ["M9", 212.952, 256.82], ["M9", 212.952, 260.82], ["M9", 212.952, 264.82], ["M9", 219.202, 252.82], ["M9", 219.202, 256.82], ["M9", 219.202, 260.82], ["M9", 219.202, 264.82], ["M9", 312.952, 252.82], ["M9", 312.952, 256.82], ["M9", 312.952, 260.82], ["M9", 312.952, 264.82], ["M9", 319.202, 252.82], ["M9", 319.202, 256.82], ["M9", 319.202, 260.82], ["M9", 319.202, 264.82], ["M9", 412.952, 252.82], ["M9", 412.952, 256.82], ["M9", 412.952, 260.82], ["M9", 412.952, 264.82], ["M9", 419.202, 252.82], ["M9", 419.202, 256.82], ["M9", 419.202, 260.82], ["M9", 419.202, 264.82], ["M9", 512.952, 252.82], ["M9", 512.952, 256.82], ["M9", 512.952, 260.82], ["M9", 512.952, 264.82], ["M9", 519.202, 252.82], ["M9", 519.202, 256.82], ["M9", 519.202, 260.82], ["M9", 519.202, 264.82], ["M9", 612.952, 252.82], ["M9", 612.952, 256.82], ["M9", 612.952, 260.82], ["M9", 612.952, 264.82], ["M9", 619.202, 252.82], ["M9", 619.202, 256.82], ["M9", 619.202, 260.82], ["M9", 619.202, 264.82], ["M9", 712.952, 252.82], ["M9", 712.952, 256.82], ["M9", 712.952, 260.82], ["M9", 712.952, 264.82], ["M9", 719.202, 252.82], ["M9", 719.202, 256.82], ["M9", 719.202, 260.82], ["M9", 719.202, 264.82], ["M9", 812.952, 252.82], ["M9", 812.952, 256.82], ["M9", 812.952, 260.82], ["M9", 812.952, 264.82], ["M9", 819.202, 252.82], ["M9", 819.202, 256.82], ["M9", 819.202, 260.82], ["M9", 819.202, 264.82], ["M9", 912.952, 252.82], ["M9", 912.952, 256.82], ["M9", 912.952, 260.82], ["M9", 912.952, 264.82], ["M9", 919.202, 252.82], ["M9", 919.202, 256.82], ["M9", 919.202, 260.82], ["M9", 919.202, 264.82], ["M9", 62.952, 302.82], ["M9", 62.952, 306.82], ["M9", 62.952, 310.82], ["M9", 62.952, 314.82], ["M9", 69.202, 302.82], ["M9", 69.202, 306.82], ["M9", 69.202, 310.82], ["M9", 69.202, 314.82], ["M9", 162.952, 302.82], ["M9", 162.952, 306.82], ["M9", 162.952, 310.82], ["M9", 162.952, 314.82], ["M9", 169.202, 302.82], ["M9", 169.202, 306.82], ["M9", 169.202, 310.82], ["M9", 169.202, 314.82], ["M9", 262.952, 302.82], ["M9", 262.952, 306.82], ["M9", 262.952, 310.82], ["M9", 262.952, 314.82], ["M9", 269.202, 302.82], ["M9", 269.202, 306.82], ["M9", 269.202, 310.82], ["M9", 269.202, 314.82], ["M9", 362.952, 302.82], ["M9", 362.952, 306.82], ["M9", 362.952, 310.82], ["M9", 362.952, 314.82], ["M9", 369.202, 302.82], ["M9", 369.202, 306.82], ["M9", 369.202, 310.82], ["M9", 369.202, 314.82], ["M9", 462.952, 302.82], ["M9", 462.952, 306.82], ["M9", 462.952, 310.82], ["M9", 462.952, 314.82], ["M9", 469.202, 302.82], ["M9", 469.202, 306.82], ["M9", 469.202, 310.82], ["M9", 469.202, 314.82], ["M9", 562.952, 302.82], ["M9", 562.952, 306.82], ["M9", 562.952, 310.82], ["M9", 562.952, 314.82], ["M9", 569.202, 302.82], ["M9", 569.202, 306.82], ["M9", 569.202, 310.82], ["M9", 569.202, 314.82], ["M9", 662.952, 302.82], ["M9", 662.952, 306.82], ["M9", 662.952, 310.82], ["M9", 662.952, 314.82], ["M9", 669.202, 302.82], ["M9", 669.202, 306.82], ["M9", 669.202, 310.82], ["M9", 669.202, 314.82], ["M9", 762.952, 302.82], ["M9", 762.952, 306.82], ["M9", 762.952, 310.82], ["M9", 762.952, 314.82], ["M9", 769.202, 302.82], ["M9", 769.202, 306.82], ["M9", 769.202, 310.82], ["M9", 769.202, 314.82], ["M9", 862.952, 302.82], ["M9", 862.952, 306.82], ["M9", 862.952, 310.82], ["M9", 862.952, 314.82], ["M9", 869.202, 302.82], ["M9", 869.202, 306.82], ["M9", 869.202, 310.82], ["M9", 869.202, 314.82], ["M9", 12.952, 352.82], ["M9", 12.952, 356.82], ["M9", 12.952, 360.82], ["M9", 12.952, 364.82], ["M9", 19.202, 352.82], ["M9", 19.202, 356.82], ["M9", 19.202, 360.82], ["M9", 19.202, 364.82], ["M9", 112.952, 352.82], ["M9", 112.952, 356.82], ["M9", 112.952, 360.82], ["M9", 112.952, 364.82], ["M9", 119.202, 352.82], ["M9", 119.202, 356.82], ["M9", 119.202, 360.82], ["M9", 119.202, 364.82], ["M9", 212.952, 352.82], ["M9", 212.952, 356.82], ["M9", 212.952, 360.82], ["M9", 212.952, 364.82], ["M9", 219.202, 352.82], ["M9", 219.202, 356.82], ["M9", 219.202, 360.82], ["M9", 219.202, 364.82], ["M9", 312.952, 352.82], ["M9", 312.952, 356.82], ["M9", 312.952, 360.82], ["M9", 312.952, 364.82], ["M9", 319.202, 352.82], ["M9", 319.202, 356.82], ["M9", 319.202, 360.82], ["M9", 319.202, 364.82], ["M9", 412.952, 352.82], ["M9", 412.952, 356.82], ["M9", 412.952, 360.82], ["M9", 412.952, 364.82], ["M9", 419.202, 352.82], ["M9", 419.202, 356.82], ["M9", 419.202, 360.82], ["M9", 419.202, 364.82], ["M9", 512.952, 352.82], ["M9", 512.952, 356.82], ["M9", 512.952, 360.82], ["M9", 512.952, 364.82], ["M9", 519.202, 352.82], ["M9", 519.202, 356.82], ["M9", 519.202, 360.82], ["M9", 519.202, 364.82], ["M9", 612.952, 352.82], ["M9", 612.952, 356.82], ["M9", 612.952, 360.82], ["M9", 612.952, 364.82], ["M9", 619.202, 352.82], ["M9", 619.202, 356.82], ["M9", 619.202, 360.82], ["M9", 619.202, 364.82], ["M9", 712.952, 352.82], ["M9", 712.952, 356.82], ["M9", 712.952, 360.82], ["M9", 712.952, 364.82], ["M9", 719.202, 352.82], ["M9", 719.202, 356.82], ["M9", 719.202, 360.82], ["M9", 719.202, 364.82], ["M9", 812.952, 352.82], ["M9", 812.952, 356.82], ["M9", 812.952, 360.82], ["M9", 812.952, 364.82], ["M9", 819.202, 352.82], ["M9", 819.202, 356.82], ["M9", 819.202, 360.82], ["M9", 819.202, 364.82], ["M9", 912.952, 352.82], ["M9", 912.952, 356.82], ["M9", 912.952, 360.82], ["M9", 912.952, 364.82], ["M9", 919.202, 352.82], ["M9", 919.202, 356.82], ["M9", 919.202, 360.82], ["M9", 919.202, 364.82], ["M9", 62.952, 402.82], ["M9", 62.952, 406.82], ["M9", 62.952, 410.82], ["M9", 62.952, 414.82], ["M9", 69.202, 402.82], ["M9", 69.202, 406.82], ["M9", 69.202, 410.82], ["M9", 69.202, 414.82], ["M9", 162.952, 402.82], ["M9", 162.952, 406.82], ["M9", 162.952, 410.82], ["M9", 162.952, 414.82], ["M9", 169.202, 402.82], ["M9", 169.202, 406.82], ["M9", 169.202, 410.82], ["M9", 169.202, 414.82], ["M9", 262.952, 402.82], ["M9", 262.952, 406.82], ["M9", 262.952, 410.82], ["M9", 262.952, 414.82], ["M9", 269.202, 402.82], ["M9", 269.202, 406.82], ["M9", 269.202, 410.82], ["M9", 269.202, 414.82], ["M9", 362.952, 402.82], ["M9", 362.952, 406.82], ["M9", 362.952, 410.82], ["M9", 362.952, 414.82], ["M9", 369.202, 402.82], ["M9", 369.202, 406.82], ["M9", 369.202, 410.82], ["M9", 369.202, 414.82], ["M9", 462.952, 402.82], ["M9", 462.952, 406.82], ["M9", 462.952, 410.82], ["M9", 462.952, 414.82], ["M9", 469.202, 402.82], ["M9", 469.202, 406.82], ["M9", 469.202, 410.82], ["M9", 469.202, 414.82], ["M9", 562.952, 402.82], ["M9", 562.952, 406.82], ["M9", 562.952, 410.82], ["M9", 562.952, 414.82], ["M9", 569.202, 402.82], ["M9", 569.202, 406.82], ["M9", 569.202, 410.82], ["M9", 569.202, 414.82], ["M9", 662.952, 402.82], ["M9", 662.952, 406.82], ["M9", 662.952, 410.82], ["M9", 662.952, 414.82], ["M9", 669.202, 402.82], ["M9", 669.202, 406.82], ["M9", 669.202, 410.82], ["M9", 669.202, 414.82], ["M9", 762.952, 402.82], ["M9", 762.952, 406.82], ["M9", 762.952, 410.82], ["M9", 762.952, 414.82], ["M9", 769.202, 402.82], ["M9", 769.202, 406.82], ["M9", 769.202, 410.82], ["M9", 769.202, 414.82], ["M9", 862.952, 402.82], ["M9", 862.952, 406.82], ["M9", 862.952, 410.82], ["M9", 862.952, 414.82], ["M9", 869.202, 402.82], ["M9", 869.202, 406.82], ["M9", 869.202, 410.82], ["M9", 869.202, 414.82], ["M9", 12.952, 452.82], ["M9", 12.952, 456.82], ["M9", 12.952, 460.82], ["M9", 12.952, 464.82], ["M9", 19.202, 452.82], ["M9", 19.202, 456.82], ["M9", 19.202, 460.82], ["M9", 19.202, 464.82], ["M9", 112.952, 452.82], ["M9", 112.952, 456.82], ["M9", 112.952, 460.82], ["M9", 112.952, 464.82], ["M9", 119.202, 452.82], ["M9", 119.202, 456.82], ["M9", 119.202, 460.82], ["M9", 119.202, 464.82], ["M9", 212.952, 452.82], ["M9", 212.952, 456.82], ["M9", 212.952, 460.82], ["M9", 212.952, 464.82], ["M9", 219.202, 452.82], ["M9", 219.202, 456.82], ["M9", 219.202, 460.82], ["M9", 219.202, 464.82], ["M9", 312.952, 452.82], ["M9", 312.952, 456.82], ["M9", 312.952, 460.82], ["M9", 312.952, 464.82], ["M9", 319.202, 452.82], ["M9", 319.202, 456.82], ["M9", 319.202, 460.82], ["M9", 319.202, 464.82], ["M9", 412.952, 452.82], ["M9", 412.952, 456.82], ["M9", 412.952, 460.82], ["M9", 412.952, 464.82], ["M9", 419.202, 452.82], ["M9", 419.202, 456.82], ["M9", 419.202, 460.82], ["M9", 419.202, 464.82], ["M9", 512.952, 452.82], ["M9", 512.952, 456.82], ["M9", 512.952, 460.82], ["M9", 512.952, 464.82], ["M9", 519.202, 452.82], ["M9", 519.202, 456.82], ["M9", 519.202, 460.82], ["M9", 519.202, 464.82], ["M9", 612.952, 452.82], ["M9", 612.952, 456.82], ["M9", 612.952, 460.82], ["M9", 612.952, 464.82], ["M9", 619.202, 452.82], ["M9", 619.202, 456.82], ["M9", 619.202, 460.82], ["M9", 619.202, 464.82], ["M9", 712.952, 452.82], ["M9", 712.952, 456.82], ["M9", 712.952, 460.82], ["M9", 712.952, 464.82], ["M9", 719.202, 452.82], ["M9", 719.202, 456.82], ["M9", 719.202, 460.82], ["M9", 719.202, 464.82], ["M9", 812.952, 452.82], ["M9", 812.952, 456.82], ["M9", 812.952, 460.82], ["M9", 812.952, 464.82], ["M9", 819.202, 452.82], ["M9", 819.202, 456.82], ["M9", 819.202, 460.82], ["M9", 819.202, 464.82], ["M9", 912.952, 452.82], ["M9", 912.952, 456.82], ["M9", 912.952, 460.82], ["M9", 912.952, 464.82], ["M9", 919.202, 452.82], ["M9", 919.202, 456.82], ["M9", 919.202, 460.82], ["M9", 919.202, 464.82]]
