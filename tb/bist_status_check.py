#!/usr/bin/env python3
"""Run tb/bist_status_tb.sv in Verilator on the BIST controller and the TAP.

(python3 tb/bist_status_check.py [--bist-control FILE] [--work DIR])
"""

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bist-control", default=os.path.join(ROOT, "rtl", "top", "ce_bist_control.sv"),
                        help="the controller's source, for a modified copy")
    parser.add_argument("--work", help="folder for the model (default: a temporary one)")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="bist_status_")
    os.makedirs(work, exist_ok=True)
    sources = [os.path.join(ROOT, "tb", name) for name in ("bench_pkg.sv", "tap_driver.sv", "bist_status_tb.sv")]
    sources += [args.bist_control, os.path.join(ROOT, "rtl", "top", "ce_tap.sv"),
                os.path.join(ROOT, "rtl", "common", "ce_sync.sv")]
    # Icarus has no unpacked real array parameter, which the bench sweeps over
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1fs", "-Wno-fatal",
                            "-Wno-lint", "-Wno-style", "-j", "3", "--Mdir", os.path.join(work, "model"),
                            "--top-module", "bist_status_tb", "-o", "bench", *sources],
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("BIST STATUS FAIL: the bench did not build")
        return 1
    run = subprocess.run([os.path.join(work, "model", "bench")], capture_output=True, text=True, timeout=600)
    print(run.stdout, end="")
    lines = [line for line in run.stdout.splitlines() if line.startswith("BENCH")]
    if run.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        print("BIST STATUS FAIL" + ("" if lines else ": the run gave no verdict"))
        return 1
    print("BIST STATUS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
