#!/usr/bin/env python3
"""Write a copy of rtl/ with one fault of the test clock controller or the TAP.

usage: plant.py FAULT OUTDIR   (from the project's root)

Each fault is a single text change. The copy is for the testmode run's bad
inputs and is never part of the design.
"""
import shutil
import sys
from pathlib import Path

FAULTS = {
    # TEST_CTRL captures zero instead of BIST_START
    "test_ctrl_capture": (
        "top/ce_tap.sv",
        "InstructionTestCtrl:   dr_capture = {30'b0, 3'b000, bist_start_q};",
        "InstructionTestCtrl:   dr_capture = {30'b0, 4'b0000};",
    ),
    # TEST_CTRL bits 3:1 read as ones
    "test_ctrl_bits": (
        "top/ce_tap.sv",
        "InstructionTestCtrl:   dr_capture = {30'b0, 3'b000, bist_start_q};",
        "InstructionTestCtrl:   dr_capture = {30'b0, 3'b111, bist_start_q};",
    ),
    # neither tap_trst_n nor Test-Logic-Reset clears BIST_START
    "test_ctrl_reset": (
        "top/ce_tap.sv",
        "    if (!trst_n) begin\n      bist_start_q <= 1'b0;\n    end else if (state_q == TestLogicReset) begin\n      bist_start_q <= 1'b0;",
        "    if (!trst_n) begin\n      bist_start_q <= bist_start_q;\n    end else if (state_q == TestLogicReset) begin\n      bist_start_q <= bist_start_q;",
    ),
    # the AHB slave's shift pulse one fabric_clk cycle after shift_clk0
    "fabric_phase": (
        "top/ce_clock_control.sv",
        "(shift_enable_q[0] & (phase_q == Phase0))",
        "(shift_enable_q[0] & (phase_q == Phase1))",
    ),
    # the top's shift clock runs in scan mode whatever scan_en says
    "top_shift_free": (
        "top/ce_clock_control.sv",
        "        shift_enable_q[0] <= run_q;",
        "        shift_enable_q[0] <= 1'b1;",
    ),
    # the shift counter leaves scan_mode low in Phase3, so every phase comes one
    # fabric_clk cycle late but keeps its place in the session
    "counter_late": (
        "top/ce_clock_control.sv",
        "      phase_q             <= Phase0;",
        "      phase_q             <= Phase3;",
    ),
    # the shift counter stands still for one fabric_clk cycle as a capture starts
    "counter_pause": (
        "top/ce_clock_control.sv",
        "      if (counter_running_q) begin\n        phase_q <= {phase_q[0], ~phase_q[1]};",
        "      if (counter_running_q && !(test_state_q == TestDisable && wait_q == 3'd7)) begin\n"
        "        phase_q <= {phase_q[0], ~phase_q[1]};",
    ),
    # the top's capture gate on the inverted core_clk
    "capture_falling": (
        "top/ce_clock_control.sv",
        "  ce_clock_gate u_capture_gate_top (\n    .clk         (core_clk),",
        "  ce_clock_gate u_capture_gate_top (\n    .clk         (~core_clk),",
    ),
    # four capture pulses of core_clk instead of two in a session's first capture
    "capture_pulses": (
        "top/ce_clock_control.sv",
        "      capture_second_q <= ~capture_second_q;\n      if (capture_second_q) begin",
        "      capture_second_q <= ~capture_second_q;\n"
        "      capture_third_q  <= capture_second_q | capture_third_q;\n"
        "      if (capture_second_q && capture_third_q) begin",
    ),
}

# extra lines that a fault needs elsewhere in its file
SUPPORT = {
    "capture_pulses": [
        ("  logic        capture_done_q;\n",
         "  logic        capture_done_q;\n  logic        capture_third_q;\n"),
        ("      capture_second_q <= 1'b0;\n      capture_done_q   <= 1'b0;\n",
         "      capture_second_q <= 1'b0;\n      capture_third_q  <= 1'b0;\n      capture_done_q   <= 1'b0;\n"),
    ],
}


def plant(fault, out):
    path, old, new = FAULTS[fault]
    out = Path(out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree("rtl", out)
    target = out / path
    text = target.read_text()
    for before, after in [(old, new)] + SUPPORT.get(fault, []):
        if text.count(before) != 1:
            sys.exit(f"plant.py: {fault}: {path} no longer holds the text to change")
        text = text.replace(before, after)
    target.write_text(text)


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit("usage: plant.py {" + ",".join(FAULTS) + "} OUTDIR")
    plant(sys.argv[1], sys.argv[2])
