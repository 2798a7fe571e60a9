#!/usr/bin/env python3
"""Run tb/shift_enable_tb.sv in Icarus on the test clock controller's RTL.

(python3 tb/shift_enable_check.py [--clock-control FILE] [--work DIR])
"""

import argparse
import glob
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from reset_sim import models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--clock-control", default=os.path.join(ROOT, "rtl", "top", "ce_clock_control.sv"),
                        help="the module's source, for a modified copy")
    parser.add_argument("--work", help="folder for the models and the image (default: a temporary one)")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="shift_enable_")
    os.makedirs(work, exist_ok=True)
    try:
        cells = models(work)
    except FileNotFoundError as error:
        print(f"SHIFT ENABLE FAIL: no cell models ({error})")
        return 1
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "common", "ce_*.sv")))
    sources = [s for s in sources if not os.path.basename(s).startswith("ce_sram")]
    image = os.path.join(work, "shift_enable.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "shift_enable_tb",
                            os.path.join(ROOT, "tb", "shift_enable_tb.sv"), args.clock_control,
                            *sources, *cells], capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("SHIFT ENABLE FAIL: the bench did not build")
        return 1
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    print(run.stdout, end="")
    lines = [line for line in run.stdout.splitlines() if line.startswith("SHIFT ENABLE")]
    if run.returncode != 0 or not lines or not lines[-1].startswith("SHIFT ENABLE PASS"):
        if not lines or not lines[-1].startswith("SHIFT ENABLE FAIL"):
            print("SHIFT ENABLE FAIL: the run gave no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
