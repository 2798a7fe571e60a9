#!/usr/bin/env python3
"""Run tb/bist_fail_tb.sv in Verilator on the whole ce_top, with one RAM given a stuck cell.

(python3 tb/bist_fail_check.py [--defect G:R:BIT[:ADDRESS[:VALUE]]]... [--expect none|G:R[,G:R]]
 [--work DIR] [--jobs N] [--timeout S] [--seed N])
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")

# instance and width of RAM r, in BIST_STATUS order
RAMS = [("u_pilot_ram0", 128), ("u_pilot_ram1", 128), ("u_cov_ram0", 64), ("u_cov_ram1", 64)]

# The defect leaves the RAM at this time, between the bench's two BIST runs.
HEAL_NS = 8000

CELLS = """\
module AO222x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2, input wire C1, input wire C2);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule
module BUFx2_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = A;
endmodule
module INVx1_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module INVx2_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

DEFECT_DECLARATIONS = """\

   // bench defect, a stuck cell in the instance whose path ends in +ram_defect
   reg                      defect_on;
   reg    [ADDR_WIDTH-1:0]  defect_address;
   reg    [BITS-1:0]        defect_mask;
   reg                      defect_value;
   string                   defect_name;
   string                   own_name;
   integer                  defect_bit;
   integer                  defect_word;
   integer                  defect_level;
   integer                  defect_until;

   initial
   begin
      defect_on = 0;
      defect_address = 0;
      defect_mask = 0;
      defect_value = 0;
      own_name = $sformatf("%m");
      if ($value$plusargs("ram_defect=%s", defect_name) && own_name.len() > defect_name.len() &&
          own_name.substr(own_name.len() - defect_name.len() - 1, own_name.len() - 1) == {".", defect_name})
      begin
         if (!$value$plusargs("ram_defect_bit=%d", defect_bit)) defect_bit = 0;
         if (!$value$plusargs("ram_defect_address=%d", defect_word)) defect_word = 0;
         if (!$value$plusargs("ram_defect_value=%d", defect_level)) defect_level = 1;
         if (!$value$plusargs("ram_defect_until_ns=%d", defect_until)) defect_until = -1;
         defect_on = 1;
         defect_address = defect_word[ADDR_WIDTH-1:0];
         defect_mask = {{(BITS-1){1'b0}}, 1'b1} << defect_bit;
         defect_value = defect_level[0];
         $display("ram defect at %m: bit %0d of word %0d stuck at %0d until %0d ns", defect_bit, defect_address,
                  defect_value, defect_until);
      end
   end
"""


def make_rams(work):
    """Copies of the kit's models that store the written word and can carry the defect."""
    declaration = "   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];\n"
    write = "            mem[addr_in] <= (wd_in) | (mem[addr_in]);\n"
    # The kit's models OR a write into the old word, which March C- would see
    # as a failure in every RAM, so the copy stores the word as the macro does.
    stored = ("            mem[addr_in] <= defect_on && addr_in == defect_address &&\n"
              "                            (defect_until < 0 || $time < defect_until) ?\n"
              "                            (wd_in & ~defect_mask) | ({BITS{defect_value}} & defect_mask) : wd_in;\n")
    paths = []
    for ram in ("fakeram_256x128", "fakeram_256x64"):
        text = open(os.path.join(PLATFORM, ram + ".v")).read()
        if text.count(declaration) != 1 or text.count(write) != 1:
            raise RuntimeError(f"{ram}.v: the memory or its write statement is not where the edit expects it")
        path = os.path.join(work, ram + ".v")
        with open(path, "w") as out:
            out.write(text.replace(declaration, declaration + DEFECT_DECLARATIONS).replace(write, stored))
        paths.append(path)
    return paths


def default_defects():
    """One stuck cell in each of the 32 RAMs, with the end bits and words among them."""
    defects = []
    for part in range(8):
        for ram in range(4):
            index = 4 * part + ram
            width = RAMS[ram][1]
            bit, address = {0: (0, 0), 1: (width - 1, 255), 6: (width - 1, 255)}.get(
                index % 8, ((29 * index) % width, (71 * index) % 256))
            defects.append((part, ram, bit, address, (part + ram) % 2))
    return defects


def parse_defect(spec):
    fields = spec.split(":")
    if not 3 <= len(fields) <= 5 or not all(field.isdigit() for field in fields):
        raise argparse.ArgumentTypeError(f"defect {spec}: expected G:R:BIT[:ADDRESS[:VALUE]]")
    numbers = [int(field) for field in fields] + [165, 1][len(fields) - 3:]
    part, ram, bit, address, value = numbers
    if part > 7 or ram > 3 or bit >= RAMS[ram][1] or address > 255 or value > 1:
        raise argparse.ArgumentTypeError(f"defect {spec}: out of range (G 0-7, R 0-3, BIT below the width, "
                                         "ADDRESS 0-255, VALUE 0 or 1)")
    return part, ram, bit, address, value


def parse_expect(spec):
    if spec == "none":
        return 0
    mask = 0
    for item in spec.split(","):
        match = re.fullmatch(r"([0-7]):([0-3])", item)
        if not match:
            raise argparse.ArgumentTypeError(f"expect {spec}: expected none or G:R[,G:R]")
        mask |= 1 << (4 * int(match.group(1)) + int(match.group(2)))
    return mask


def run_one(bench, name, defect, expect_fail, seed, timeout):
    """One bench run. Returns (passed, message, seconds)."""
    arguments = [bench, f"+verilator+seed+{seed}", f"+seed={seed}", f"+expect_fail={expect_fail:08x}"]
    if defect:
        part, ram, bit, address, value = defect
        arguments += [f"+ram_defect=u_part{part}.{RAMS[ram][0]}.u_macro", f"+ram_defect_bit={bit}",
                      f"+ram_defect_address={address}", f"+ram_defect_value={value}",
                      f"+ram_defect_until_ns={HEAL_NS}"]
    start = time.monotonic()
    try:
        run = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {timeout} s", time.monotonic() - start
    seconds = time.monotonic() - start
    output = run.stdout + run.stderr
    verdicts = [line for line in output.splitlines() if line.startswith("BENCH")]
    status = re.findall(r"^bench (first|second) run BIST_STATUS (0x[0-9a-fA-Fxz]+) at DONE", output, re.M)
    placed = re.findall(r"^ram defect at (\S+):", output, re.M)
    problems = [line for line in verdicts if line.startswith("BENCH FAIL")][:4]
    if run.returncode != 0:
        problems.append(f"exit {run.returncode}")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append("no BENCH PASS")
    if [which for which, _ in status] != ["first", "second"]:
        problems.append("no BIST_STATUS line at DONE for both runs")
    if len(placed) != (1 if defect else 0):
        problems.append(f"the defect was placed in {len(placed)} RAMs: {' '.join(placed) or 'none'}")
    where = f" ({placed[0]})" if placed else ""
    if problems:
        problems += [f"{which} run read {value}" for which, value in status]
        return False, "; ".join(problems) + where, seconds
    return True, f"BIST_STATUS {status[0][1]}, then {status[1][1]}{where}", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--defect", action="append", type=parse_defect, default=[],
                        help="partition G, RAM R (BIST_STATUS order), bit, word address (default 165) and stuck "
                             "value (default 1); replaces the default runs, a good one and one for each RAM, "
                             "and may be repeated")
    parser.add_argument("--expect", type=parse_expect,
                        help="the failing RAMs that the first BIST run of every bench run must report "
                             "(default: none in the good run, the defect's own RAM in the others)")
    parser.add_argument("--work", help="folder for the model (default: a temporary one)")
    parser.add_argument("--jobs", type=int, default=3, choices=range(1, 5), help="runs at a time")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first run, counted up for the others")
    args = parser.parse_args()

    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="bist_fail_"))
    os.makedirs(work, exist_ok=True)

    # whole design, the kit cells it instantiates, RAM models and the bench
    with open(os.path.join(work, "cells.sv"), "w") as out:
        out.write(CELLS)
    try:
        rams = make_rams(work)
    except (OSError, RuntimeError) as error:
        print(error)
        print("BIST DEFECT FAIL: no RAM models")
        return 1
    design = json.load(open(os.path.join(ROOT, "designs", "ce_top.json")))
    sources = rams + [os.path.join(work, "cells.sv")] + [os.path.join(ROOT, name) for name in design["files"]]
    sources += [os.path.join(ROOT, "tb", name) for name in ("bench_pkg.sv", "tap_driver.sv", "bist_fail_tb.sv")]

    start = time.monotonic()
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                            "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                            "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                            "--top-module", "bist_fail_tb", "--Mdir", os.path.join(work, "model"), "-o", "bench",
                            "-j", "3", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *sources],
                           capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        print("BIST DEFECT FAIL: the bench did not build")
        return 1
    print(f"built in {time.monotonic() - start:.0f} s")

    defects = args.defect or default_defects()
    runs = [] if args.defect else [("good", None, 0 if args.expect is None else args.expect)]
    for defect in defects:
        part, ram, bit, address, value = defect
        expect_fail = 1 << (4 * part + ram) if args.expect is None else args.expect
        runs.append((f"part{part}_ram{ram}_bit{bit}_word{address}_stuck{value}", defect, expect_fail))

    bench = os.path.join(work, "model", "bench")
    failures = 0
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, bench, name, defect, expect_fail, args.seed + index, args.timeout)
                   for index, (name, defect, expect_fail) in enumerate(runs)]
        for (name, defect, expect_fail), future in zip(runs, futures):
            passed, message, seconds = future.result()
            failures += not passed
            print(f"{'pass' if passed else 'FAIL'} {name}, expecting fail flags 0x{expect_fail:08x}: "
                  f"{message} ({seconds:.1f} s)")
    print(f"{len(runs)} runs in {time.monotonic() - start:.0f} s")
    if failures:
        print(f"BIST DEFECT FAIL: {failures} of {len(runs)} runs failed")
        return 1
    print(f"BIST DEFECT PASS: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
