#!/usr/bin/env python3
"""Small stitched ce_top for the top-level runs of scan_sim.py.

(python3 ce_top_vehicle.py FOLDER [--variant good|capture|latch])

The clock control is rtl/top/ce_clock_control.sv synthesized by Yosys, with its
flops on ASAP7 cells, so the shift phases, the test clock controller and the clock
selectors are the real ones. Around it stand eight partitions of 16 scan flops
(two to a chain), a few top flops on each chain, two fabric_clk flops in
chain 3 between their latches, the lockup latches between columns and the
retiming flops, wired the way the top's stitching wires them. The folder gets
ce_top.v (with the clock control), ce_part.v and ce_top_chains.txt.

With --part-chains, the partitions are a real ce_part netlist stitched by the
flow, whose chain file gives the flops that each top chain passes, so the top
comes out at about full size for trials of the simulator.
"""

import argparse
import gzip
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
LIBERTY = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
LIBRARIES = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
             "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz"]
CONTROL_RTL = ["rtl/top/ce_clock_control.sv", "rtl/common/ce_sync.sv", "rtl/common/ce_reset_sync.sv",
               "rtl/common/ce_clock_buffer.sv", "rtl/common/ce_clock_inverter.sv",
               "rtl/common/ce_clock_gate.sv", "rtl/common/ce_clock_mux.sv"]

PORTS = """  input core_clk, input fabric_clk, input test_clk, input rst_n,
  input pil_tvalid, output pil_tready, input [255:0] pil_tdata, input [15:0] pil_tuser, input pil_tlast,
  output est_tvalid, input est_tready, output [255:0] est_tdata, output [31:0] est_tuser, output est_tlast,
  input ahb_hresetn, input ahb_hsel, input [31:0] ahb_haddr, input ahb_hwrite, input [1:0] ahb_htrans,
  input [2:0] ahb_hsize, input [2:0] ahb_hburst, input [3:0] ahb_hprot, input ahb_hmastlock,
  input [31:0] ahb_hwdata, input ahb_hready, output ahb_hreadyout, output ahb_hresp, output [31:0] ahb_hrdata,
  output ahb_irq, input scan_mode, input scan_en, input [15:0] scan_in, output [15:0] scan_out,
  input tap_tms, input tap_tdi, output tap_tdo, input tap_trst_n"""

PART_PORTS = """  input clk, input rst_n,
  input pil_tvalid, output pil_tready, input [255:0] pil_tdata, input [15:0] pil_tuser, input pil_tlast,
  output est_tvalid, input est_tready, output [255:0] est_tdata, output [31:0] est_tuser, output est_tlast,
  input cfg_req, input cfg_we, input [11:0] cfg_addr, input [31:0] cfg_wdata, output [31:0] cfg_rdata,
  output cfg_ack, output stat_busy, output stat_done, output stat_error,
  input nv_valid, input [15:0] nv_value,
  input mbist_en, input mbist_ce, input mbist_we, input [7:0] mbist_addr, input mbist_data,
  input mbist_check, input mbist_clear, output [3:0] mbist_fail,
  input scan_mode, input scan_en, input [7:0] scan_in, output [7:0] scan_out"""


def clock_control(folder):
    libraries = []
    for name in LIBRARIES:
        target = os.path.join(folder, name.removeprefix("asap7sc7p5t_").removesuffix(".gz"))
        opener = gzip.open if name.endswith(".gz") else open
        with opener(os.path.join(LIBERTY, name), "rb") as source, open(target, "wb") as handle:
            shutil.copyfileobj(source, handle)
        libraries.append(os.path.basename(target))
    sequential = libraries[0]
    netlist = os.path.join(folder, "clock_control.v")
    script = os.path.join(folder, "clock_control.ys")
    commands = "\n".join([
        "read_liberty -lib " + " ".join(libraries),
        "read_slang " + " ".join(os.path.join(ROOT, path) for path in CONTROL_RTL) + " --top ce_clock_control",
        "synth -flatten -top ce_clock_control",
        f"dfflibmap -liberty {sequential} -dont_use *DFFHQx4* -dont_use *DFFLQ*",
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
        "opt_clean -purge",
        f"write_verilog -noattr {netlist}",
    ])
    with open(script, "w") as handle:
        handle.write(commands + "\n")
    # The logic stays in Yosys gates, written as assignments. ABC's mapping
    # onto the merged ASAP7 libraries crashes here (status B), and the
    # bench needs only the clock cells, which the RTL instantiates.
    result = subprocess.run(["yosys", "-q", "-s", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, cwd=folder, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode or not os.path.isfile(netlist):
        sys.exit(f"ce_top_vehicle: yosys stopped\n{result.stdout[-2000:]}")
    return netlist


def partition(folder):
    lines = [f"module ce_part (\n{PART_PORTS}\n);", "  wire [7:0] head, qa, qb, da, db;"]
    for chain in range(8):
        lines += [
            f"  BUFx2_ASAP7_75t_R in_{chain} (.Y(head[{chain}]), .A(scan_in[{chain}]));",
            f"  SDFHx1_ASAP7_75t_R a_{chain} (.QN(qa[{chain}]), .D(da[{chain}]), .SE(scan_en), "
            f".SI(head[{chain}]), .CLK(clk));",
            f"  SDFHx1_ASAP7_75t_R b_{chain} (.QN(qb[{chain}]), .D(db[{chain}]), .SE(scan_en), "
            f".SI(qa[{chain}]), .CLK(clk));",
            f"  BUFx2_ASAP7_75t_R out_{chain} (.Y(scan_out[{chain}]), .A(qb[{chain}]));",
            f"  XOR2xp5_ASAP7_75t_R xa_{chain} (.Y(da[{chain}]), .A(qb[{chain}]), .B(pil_tdata[{chain}]));",
            f"  XOR2xp5_ASAP7_75t_R xb_{chain} (.Y(db[{chain}]), .A(qa[{chain}]), .B(qb[{(chain + 1) % 8}]));",
        ]
    lines += ["  assign pil_tready = 1'b0;", "  assign est_tvalid = 1'b0;", "  assign est_tdata = 256'd0;",
              "  assign est_tuser = 32'd0;", "  assign est_tlast = 1'b0;", "  assign cfg_rdata = 32'd0;",
              "  assign cfg_ack = 1'b0;", "  assign stat_busy = 1'b0;", "  assign stat_done = 1'b0;",
              "  assign stat_error = 1'b0;", "  assign mbist_fail = 4'd0;", "endmodule", ""]
    with open(os.path.join(folder, "ce_part.v"), "w") as handle:
        handle.write("\n".join(lines))


class Top:
    def __init__(self, last_latch, part_chains=None):
        self.part_chains = part_chains
        self.lines = []
        self.inverted = {}
        self.rows = []
        self.segments = []
        self.latches = []
        self.last_latch = last_latch

    def cell(self, text):
        self.lines.append("  " + text)

    def tree(self, name, source, depth):
        """A buffer chain standing for a clock tree, so that leaves sit at different depths."""
        net = source
        for level in range(depth):
            self.cell(f"wire {name}_{level};")
            self.cell(f"BUFx2_ASAP7_75t_R {name}_buffer{level} (.A({net}), .Y({name}_{level}));")
            net = f"{name}_{level}"
        return net

    def build(self):
        self.lines.append(f"module ce_top (\n{PORTS}\n);")
        for text in ["wire [3:0] column_clk;", "wire top_core_clk, top_fabric_clk, core_rst_n, fabric_rst_n;",
                     "wire scan_enable;", "assign pil_tready = 1'b0;", "assign est_tvalid = 1'b0;",
                     "assign est_tdata = 256'd0;", "assign est_tuser = 32'd0;", "assign est_tlast = 1'b0;",
                     "assign ahb_hreadyout = 1'b1;", "assign ahb_hresp = 1'b0;", "assign ahb_hrdata = 32'd0;",
                     "assign ahb_irq = 1'b0;", "assign tap_tdo = 1'b0;"]:
            self.cell(text)
        self.cell("ce_clock_control u_clock_control (.core_clk(core_clk), .fabric_clk(fabric_clk), "
                  ".test_clk(test_clk), .rst_n(rst_n), .ahb_hresetn(ahb_hresetn), .scan_mode(scan_mode), "
                  ".scan_en(scan_en), .core_rst_n(core_rst_n), .fabric_rst_n(fabric_rst_n), "
                  ".column_clk(column_clk), .top_core_clk(top_core_clk), .top_fabric_clk(top_fabric_clk), "
                  ".scan_enable(scan_enable));")
        for number in range(8):
            self.cell(f"wire [7:0] part{number}_scan_out;")

        # clock trees
        self.top_clock = self.tree("top_tree", "top_core_clk", 2)
        self.fabric_clock = self.tree("fabric_tree", "top_fabric_clk", 1)
        part_clock = [self.tree(f"part{number}_tree", f"column_clk[{number % 4}]",
                                1 + 2 * (number // 4) + (number % 4 == 2)) for number in range(8)]

        for chain in range(16):
            self.chain(chain)

        # partitions
        for number in range(8):
            row = number // 4
            scan_in = ", ".join(f"chain{row * 8 + inner}_part{number}_in" for inner in reversed(range(8)))
            self.cell(f"ce_part u_part{number} (.clk({part_clock[number]}), .rst_n(core_rst_n), "
                      ".pil_tvalid(1'b0), .pil_tdata(pil_tdata), .pil_tuser(16'd0), .pil_tlast(1'b0), "
                      ".est_tready(1'b1), .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(12'd0), .cfg_wdata(32'd0), "
                      ".nv_valid(1'b0), .nv_value(16'd0), .mbist_en(1'b0), .mbist_ce(1'b0), .mbist_we(1'b0), "
                      ".mbist_addr(8'd0), .mbist_data(1'b0), .mbist_check(1'b0), .mbist_clear(1'b0), "
                      f".scan_mode(scan_mode), .scan_en(scan_enable), .scan_in({{{scan_in}}}), "
                      f".scan_out(part{number}_scan_out));")
        self.lines.append("endmodule\n")

    def chain(self, chain):
        row, inner = divmod(chain, 8)
        self.net = f"chain{chain}_head"
        self.position = 0
        self.parity = 0
        self.cell(f"wire {self.net};")
        self.cell(f"BUFx4_ASAP7_75t_R scan_in_buffer_{chain} (.A(scan_in[{chain}]), .Y({self.net}));")

        # top segment, empty on chain 5, with the fabric_clk flops on chain 3
        count = 0 if chain == 5 else 2 if chain == 3 else 1 + chain % 3
        first = self.position
        data = "ahb_haddr[0]"
        for index in range(count):
            if chain == 3 and index == 1:
                self.latch(chain, f"scan_lockup_{chain}_to_fabric", self.top_clock)
                for fabric in range(2):
                    self.flop(chain, f"top_fabric_{fabric}", self.fabric_clock, f"top_{chain}_0_qn")
                self.latch(chain, f"scan_lockup_{chain}_from_fabric", self.fabric_clock)
            self.flop(chain, f"top_{chain}_{index}", self.top_clock, data)
            data = f"top_{chain}_{index}_qn"
        self.segments.append((chain, first, self.position - 1, "top"))

        # partitions west to east, a latch on the launching column's clock between them
        for column in range(4):
            number = row * 4 + column
            if column > 0:
                self.latch(chain, f"scan_lockup_{chain}_{column - 1}", f"column_clk[{column - 1}]")
            self.cell(f"wire chain{chain}_part{number}_in = {self.net};")
            first = self.position
            if self.part_chains:
                entries, inverted = self.part_chains[0][inner], self.part_chains[1][inner]
            else:
                entries, inverted = [(f"{flop}_{inner}", position) for position, flop in enumerate("ab")], 0
            for name, parity in entries:
                self.rows.append((chain, self.position, self.parity ^ parity, f"u_part{number}/{name}"))
                self.position += 1
            self.parity ^= inverted
            self.net = f"part{number}_scan_out[{inner}]"
            self.segments.append((chain, first, self.position - 1, f"u_part{number}"))

        # Column 3 to the retiming flop, which shifts 2.5 ns later on column 0's
        # phase. A latch that is open while column 3 is low still holds the
        # old bit at that edge and adds a stage, so the good variant opens it
        # while column 3 is high.
        cell = "DLLx1" if self.last_latch == "low" else "DHLx1"
        self.latch(chain, f"scan_lockup_{chain}_3", "column_clk[3]", cell)
        self.cell(f"wire retime{chain}_qn;")
        self.cell(f"DFFHQNx1_ASAP7_75t_R scan_retime_{chain} (.D({self.net}), .CLK({self.top_clock}), "
                  f".QN(retime{chain}_qn));")
        self.rows.append((chain, self.position, self.parity, f"scan_retime_{chain}"))
        self.inverted[chain] = self.parity ^ 1
        self.position += 1
        self.cell(f"BUFx4_ASAP7_75t_R scan_out_buffer_{chain} (.A(retime{chain}_qn), .Y(scan_out[{chain}]));")

    def flop(self, chain, name, clock, other):
        self.cell(f"wire {name}_qn, {name}_d;")
        self.cell(f"XOR2xp5_ASAP7_75t_R {name}_logic (.A({other}), .B(ahb_hwdata[{(chain + self.position) % 32}]), "
                  f".Y({name}_d));")
        self.cell(f"SDFHx1_ASAP7_75t_R {name} (.QN({name}_qn), .D({name}_d), .SE(scan_enable), .SI({self.net}), "
                  f".CLK({clock}));")
        self.rows.append((chain, self.position, self.parity, name))
        self.position += 1
        self.parity ^= 1
        self.net = f"{name}_qn"

    def latch(self, chain, name, clock, cell="DLLx1"):
        self.cell(f"wire {name}_q;")
        self.cell(f"{cell}_ASAP7_75t_R {name} (.D({self.net}), .CLK({clock}), .Q({name}_q));")
        self.latches.append((chain, self.position - 1, name, clock))
        self.net = f"{name}_q"

    def write(self, folder, control):
        with open(os.path.join(folder, "ce_top.v"), "w") as handle:
            handle.write(open(control).read() + "\n" + "\n".join(self.lines))
        lengths = [sum(1 for row in self.rows if row[0] == chain) for chain in range(16)]
        with open(os.path.join(folder, "ce_top_chains.txt"), "w") as handle:
            handle.write("# generated by tests/cases/scan_sim_bad/ce_top_vehicle.py\n")
            handle.write("# design ce_top, 16 chains, lengths " + " ".join(map(str, lengths)) + "\n")
            for chain in range(16):
                count = sum(1 for latch in self.latches if latch[0] == chain)
                handle.write(f"# chain {chain}: scan_in[{chain}] to scan_out[{chain}], {lengths[chain]} flops, "
                             f"{count} lockup latches, scan_out inverted {self.inverted[chain]}\n")
            handle.write("# segment chain first last cells\n")
            for chain, first, last, cells in self.segments:
                handle.write(f"# segment {chain} {first} {last} {cells}\n")
            handle.write("# latch chain after instance clock\n")
            for chain, after, name, clock in self.latches:
                handle.write(f"# latch {chain} {after} {name} {clock}\n")
            handle.write("# chain position parity instance\n")
            for row in self.rows:
                handle.write(" ".join(map(str, row)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--variant", choices=("good", "capture", "latch"), default="good",
                        help="capture: column 2 captures on free core_clk; latch: the last latch open while low")
    parser.add_argument("--part-chains", help="chain file of a real ce_part netlist, which then stands for the partitions")
    args = parser.parse_args()
    args.folder = os.path.abspath(args.folder)
    os.makedirs(args.folder, exist_ok=True)

    netlist = clock_control(args.folder)
    if args.variant == "capture":
        text = open(netlist).read()
        changed = text.replace(".C1(\\u_capture_gate2.gated_clk ),", ".C1(core_clk),", 1)
        if changed == text:
            sys.exit("ce_top_vehicle: no capture input on column 2's selector")
        with open(netlist, "w") as handle:
            handle.write(changed)
    part_chains = None
    if args.part_chains:
        sys.path.insert(0, os.path.join(ROOT, "scripts"))
        from scan_sim import read_chains
        part_chains = read_chains(args.part_chains)
    else:
        partition(args.folder)
    top = Top("low" if args.variant == "latch" else "high", part_chains)
    top.build()
    top.write(args.folder, netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
