#!/usr/bin/env python3
"""Static IR drop of the functional and staggered-shift scenarios, at the partition and at the top."""

import argparse
import bisect
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
WORK = "build/ir"
ACTIVITY = "build/ir/activity"
THREADS = 2

DATABASES = {"ce_part": "build/ce_part/groute.odb", "ce_top": "build/ce_top/cts.odb"}
PART_LIBERTY = "build/ce_part/views/ce_part_slow.lib"
RAILS = ("VDD", "VSS")

# SS supply and the drop budgets of doc/specification.rst (Budgets)
SUPPLY_V = 0.63
LIMIT_PCT = {"ce_part": 0.5, "ce_top": 2.5}
TOTAL_LIMIT_PCT = 3.0

# scenarios
CORE_PERIOD_PS = 1017.25
FUNCTION_FACTOR = 1.25
SHIFT_WINDOW_PS = 2500.0
SHIFT_TOGGLE = 0.5
SRAM_MW = {"fakeram_256x64": 2.0, "fakeram_256x128": 3.5}

# workload activity
WINDOW_CYCLES = 1024
# Yosys renames a few registers (FSM bits, merged flops). A mapping that finds fewer than half of
# them in the trace is taken to be broken.
TRACE_MIN_SHARE = 0.5
PROBE_SCOPE = ["ce_top_tb", "dut", "u_part0"]

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). They take the
# values of the platform's extraction rules instead.
UPPER_LAYER_RC = {"M8": 8.4e-3, "M9": 8.9e-3}

# A gate-level trace that names fewer of the partition's driven nets than this is taken to be broken.
GATE_MIN_SHARE = 0.9

# psm's grid power must equal the session's own figure within this share
POWER_TOLERANCE = 0.01

# The top feeds each partition from its M7 straps, which cross the partition's M6 pins (flow/ce_top/pdn.tcl:
# 0.544 um wide, each net every 10.368 um, first VSS centre 3.088 um from the top's origin). The partition is
# fed only where they cross, so its sources sit there. The columns' pitch is a whole number of strap pitches,
# so every column sees the same pattern.
TOP_M7_PITCH = 10.368
TOP_M7_WIDTH = 0.544
TOP_M7_VSS_X = 3.088
COLUMN_X = (12.096, 240.192, 468.288, 696.384)
SUPPLY_PIN_LAYER = "M6"

# layers whose tracks the grid takes, for the regrid step
ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def root_path(*parts):
    return os.path.join(ROOT, *parts)


def liberty_files():
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz",
                      "OA_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib",
                      "SIMPLE_{}_SS_nldm_211120.lib.gz"):
            files.append(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + group.format(flavor)))
    files += [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in sorted(SRAM_MW)]
    return files


# ---------------------------------------------------------------- activity

CELL_MODELS = """\
module INVx1_ASAP7_75t_R (input A, output Y); assign Y = ~A; endmodule
module INVx2_ASAP7_75t_R (input A, output Y); assign Y = ~A; endmodule
module BUFx2_ASAP7_75t_R (input A, output Y); assign Y = A; endmodule
module AO222x2_ASAP7_75t_R (input A1, A2, B1, B2, C1, C2, output Y);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule
module ICGx1_ASAP7_75t_R (input CLK, ENA, SE, output GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

PROBE = """\
module ir_probe;
  string path;
  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "workload.vcd";
    $dumpfile(path);
    $dumpvars(0, ce_top_tb.dut.u_part0);
  end
endmodule
"""

# Verilator stops with an internal error when it traces the bench's tasks. The top's files must
# stay traced, or nothing below them is.
TRACE_CONFIG = """\
`verilator_config
tracing_off -file "*/tb/*"
"""


def write_if_changed(path, text):
    if not os.path.isfile(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)


def build_bench(work):
    """Verilator image of the top bench with a VCD probe, and run-time copies of the models it needs."""
    folder = os.path.join(work, "bench")
    os.makedirs(folder, exist_ok=True)
    sources = []
    for name, text in (("cells.sv", CELL_MODELS), ("ir_probe.sv", PROBE), ("trace.vlt", TRACE_CONFIG)):
        path = os.path.join(folder, name)
        write_if_changed(path, text)
        sources.append(path)

    # The kit's SRAM models OR each write into the old word.
    for macro in sorted(SRAM_MW):
        text = open(os.path.join(PLATFORM, "verilog", f"{macro}.v")).read()
        text = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
        if "mem[addr_in] <= wd_in;" not in text:
            raise RuntimeError(f"{macro}.v: write statement not found")
        path = os.path.join(folder, f"{macro}.v")
        write_if_changed(path, text)
        sources.append(path)

    design = json.load(open(root_path("designs", "ce_top.json")))
    files = [root_path(f) for f in design["files"] + design["bench"]["files"]]
    image = os.path.join(folder, "obj", "Vir_bench")
    newest = max(os.path.getmtime(f) for f in files + sources)
    if os.path.isfile(image) and os.path.getmtime(image) > newest:
        return image
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-max-array", "1024",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--timescale", "1ns/1ps",
               "-j", str(THREADS), "--prefix", "Vir_bench", "-Mdir", os.path.join(folder, "obj")]
    command += [sources[2], sources[0]] + files + sources[3:] + [sources[1]]
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)
    return image


def read_header(handle):
    """VCD identifiers under the probe scope, with each signal's name, width and lowest index."""
    signals = {}
    stack = []
    for line in handle:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == b"$scope":
            stack.append(tokens[2].decode())
        elif tokens[0] == b"$upscope":
            stack.pop()
        elif tokens[0] == b"$var" and stack[:len(PROBE_SCOPE)] == PROBE_SCOPE:
            width = int(tokens[2])
            msb, lsb = width - 1, 0
            if tokens[5] != b"$end":
                bounds = tokens[5].decode().strip("[]").split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            name = ".".join(stack[len(PROBE_SCOPE):] + [tokens[4].decode()])
            signals.setdefault(tokens[3], []).append({"name": name, "width": width, "msb": msb, "lsb": lsb})
        elif tokens[0] == b"$enddefinitions":
            break
    return signals


UNKNOWN = bytes.maketrans(b"xzXZ", b"0000")


def scan_changes(path, on_window, on_change):
    """Stream a VCD: on_window(time) at each timestamp, on_change(index, old ^ new) on each change."""
    with open(path, "rb") as handle:
        signals = read_header(handle)
        index = {ident: number for number, ident in enumerate(signals)}
        previous = [None] * len(index)
        for line in handle:
            first = line[0]
            if first == 35:
                on_window(int(line[1:]))
                continue
            if first == 98:
                value, ident = line[1:].split()
                number = index.get(ident)
                if number is None:
                    continue
                new = int(value.translate(UNKNOWN), 2)
            elif first == 36:
                continue
            else:
                number = index.get(line[1:].rstrip())
                if number is None:
                    continue
                new = 1 if first == 49 else 0
            old = previous[number]
            previous[number] = new
            if old is not None and old != new:
                on_change(number, old ^ new)
    return signals


def activity(args):
    work = root_path(WORK)
    folder = root_path(ACTIVITY)
    os.makedirs(folder, exist_ok=True)
    image = build_bench(work)
    vcd = os.path.join(folder, "workload.vcd")
    with open(os.path.join(folder, "bench.log"), "w") as log:
        subprocess.run([image, "+test=workload", f"+vcd={vcd}", f"+period_ns={CORE_PERIOD_PS / 1000}"],
                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)
    if "BENCH PASS" not in open(os.path.join(folder, "bench.log")).read():
        raise RuntimeError("the workload run did not pass")

    # first pass: bit toggles in each window, to find the busiest
    window_ps = WINDOW_CYCLES * CORE_PERIOD_PS
    totals = {}
    state = {"window": 0}

    def on_time(time_ps):
        state["window"] = int(time_ps // window_ps)

    def count(number, changed):
        totals[state["window"]] = totals.get(state["window"], 0) + changed.bit_count()

    scan_changes(vcd, on_time, count)
    peak = max(totals, key=totals.get)

    # second pass: toggles of every bit in that window
    toggles = {}

    def count_bits(number, changed):
        if state["window"] != peak:
            return
        bits = toggles.setdefault(number, {})
        while changed:
            low = changed & -changed
            position = low.bit_length() - 1
            bits[position] = bits.get(position, 0) + 1
            changed ^= low

    signals = scan_changes(vcd, on_time, count_bits)
    if not args.keep_vcd:
        os.remove(vcd)

    table = {}
    for number, ident in enumerate(signals):
        for signal in signals[ident]:
            counts = toggles.get(number, {})
            table[signal["name"]] = {"msb": signal["msb"], "lsb": signal["lsb"],
                                     "toggles": [counts.get(bit, 0) for bit in range(signal["width"])]}
    bits = sum(len(entry["toggles"]) for entry in table.values())
    result = {
        "run": "+test=workload", "scope": ".".join(PROBE_SCOPE), "window_cycles": WINDOW_CYCLES,
        "peak_window": peak, "from_ns": round(peak * window_ps / 1000, 3),
        "to_ns": round((peak + 1) * window_ps / 1000, 3),
        "window_toggles": [totals.get(window, 0) for window in range(max(totals) + 1)],
        "mean_toggle_per_bit_cycle": totals[peak] / bits / WINDOW_CYCLES,
        "signals": table,
    }
    with open(os.path.join(folder, "workload.json"), "w") as handle:
        json.dump(result, handle)
    plateau = sorted(totals.values())[len(totals) * 3 // 4]
    print(f"workload: {len(table)} signals ({bits} bits) of {result['scope']}, busiest window {peak} "
          f"({result['from_ns']} to {result['to_ns']} ns) with {totals[peak]} bit toggles, "
          f"third quartile {plateau}")


# ---------------------------------------------------------------- OpenROAD sessions

def run_session(level, scenario, database, out, extra, threads=THREADS):
    """Each scenario runs in an OpenROAD session of its own, with its log kept beside its results."""
    os.makedirs(out, exist_ok=True)
    command = ["openroad", "-python", "-no_splash", "-threads", str(threads), "-exit",
               os.path.abspath(__file__), "session", level, scenario, database, out] + extra
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM)
    log_path = os.path.join(out, "openroad.log")
    result_path = os.path.join(out, "result.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0 or not os.path.isfile(result_path):
        errors = [line.strip() for line in open(log_path, errors="replace") if line.startswith("[ERROR")]
        raise RuntimeError(f"OpenROAD stopped ({status}{', ' + errors[0] if errors else ''}), "
                           f"see {os.path.relpath(log_path, ROOT)}")
    return json.load(open(result_path))


REGISTER = re.compile(r"^(?P<path>(?:.*/)?)(?P<name>[^/]+?)(?P<index>(?:\[\d+\])*)\$_\w+_$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


def signal_bit(table, path, name, indices):
    """The VCD signal and bit position that a register of the netlist comes from, if traced."""
    scope = ".".join(part for part in re.split(r"[/.]", path) if part)
    prefix = f"{scope}.{name}" if scope else name
    candidates = []
    if indices:
        candidates.append((prefix + "".join(f"[{i}]" for i in indices[:-1]), indices[-1]))
        candidates.append((prefix + "".join(f"[{i}]" for i in indices), None))
    else:
        candidates.append((prefix, None))
    for key, bit in candidates:
        entry = table.get(key)
        if entry is None:
            continue
        if bit is None:
            bit = entry["lsb"]
        position = bit - entry["lsb"] if entry["msb"] >= entry["lsb"] else entry["lsb"] - bit
        if 0 <= position < len(entry["toggles"]):
            return entry, position
    return None, None


def registers(block):
    return [inst.getName() for inst in block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())]


def set_output_activity(tcl, name, rate):
    tcl(f"set_power_activity -pins [get_pins -of_objects [get_cells {{{name}}}] -filter {{direction == output}}] "
        f"-activity {rate:.6f}")


def workload_activity(tcl, block, table):
    """Register outputs and inputs take their toggles from the busiest window. A register that the
    trace lacks (a memory array, a renamed one) takes the mean of its own module."""
    rates = {}
    by_module = {}
    unmatched = []
    for name in registers(block):
        plain = name.replace("\\", "")
        module = plain.split("/")[0] if "/" in plain else ""
        match = REGISTER.match(plain)
        entry = None
        if match:
            indices = [int(i) for i in re.findall(r"\[(\d+)\]", match.group("index"))]
            entry, position = signal_bit(table, match.group("path"), match.group("name"), indices)
        if entry is None:
            unmatched.append((name, module))
            continue
        rates[name] = entry["toggles"][position] / WINDOW_CYCLES
        by_module.setdefault(module, []).append(rates[name])

    if len(rates) < TRACE_MIN_SHARE * (len(rates) + len(unmatched)):
        raise RuntimeError(f"only {len(rates)} of {len(rates) + len(unmatched)} registers found in the trace")
    mean = sum(rates.values()) / len(rates)
    for name, rate in rates.items():
        set_output_activity(tcl, name, rate)
    for name, module in unmatched:
        values = by_module.get(module)
        set_output_activity(tcl, name, sum(values) / len(values) if values else mean)

    ports = 0
    tcl("set_power_activity -input -activity 0")
    for bterm in block.getBTerms():
        port = bterm.getName()
        if bterm.getIoType() != "INPUT" or bterm.getSigType() != "SIGNAL":
            continue
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
        if not match:
            continue
        entry, position = signal_bit(table, "", match.group(1),
                                     [int(match.group(2))] if match.group(2) else [])
        if entry is None:
            continue
        rate = entry["toggles"][position] / WINDOW_CYCLES
        tcl(f"set_power_activity -input_ports [get_ports {{{port}}}] -activity {rate:.6f}")
        ports += 1
    return {"registers_from_trace": len(rates), "registers_from_module_mean": len(unmatched),
            "register_mean_activity": round(mean, 5), "input_ports_from_trace": ports}


def gate_activity(tcl, block, path, out):
    """Every net driven inside the partition, and every input port, takes its toggles and its time at 1
    from the gate-level run of the window, found by its own name or by a pin on it. Nets that the run
    does not name keep what propagates."""
    try:
        trace = json.load(open(path))
        cycles = trace["cycles"]
        table = trace["nets"]
    except (OSError, ValueError, KeyError) as error:
        raise RuntimeError(f"gate activity {path} unreadable: {error}")
    lines = []
    mapped = missing = 0
    classes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                   if iterm.isOutputSignal()]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if not drivers and not ports:
            continue
        # A net that the trace lacks by its own name is found by a pin on it (inst.Y), as Yosys names
        # the ports of an inlined cell.
        names = [net.getName()] + [f"{iterm.getInst().getName()}.{iterm.getMTerm().getName()}"
                                   for iterm in net.getITerms()]
        entry = next((table[name] for name in (n.replace("\\", "") for n in names) if name in table), None)
        if entry is None:
            missing += 1
            continue
        mapped += 1
        rate, duty = entry[0] / cycles, min(max(entry[1], 0.0), 1.0)
        masters = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(SEQUENTIAL.match(master) for master in masters):
            kind = "registers"
        elif net.getSigType() == "CLOCK" or any(master.startswith("ICG") for master in masters):
            kind = "clock"
        elif drivers:
            kind = "logic"
        else:
            kind = "inputs"
        total, count = classes.get(kind, (0.0, 0))
        classes[kind] = (total + rate, count + 1)
        for pin in drivers:
            lines.append(f"set_power_activity -pins [get_pins {{{pin}}}] -activity {rate:.6f} -duty {duty:.4f}")
        for port in ports:
            lines.append(f"set_power_activity -input_ports [get_ports {{{port}}}] -activity {rate:.6f} "
                         f"-duty {duty:.4f}")
    if mapped < GATE_MIN_SHARE * (mapped + missing):
        raise RuntimeError(f"gate activity names {mapped} of {mapped + missing} driven nets, "
                           f"{GATE_MIN_SHARE:.0%} needed")
    script = os.path.join(out, "gate_activity.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tcl("set_power_activity -input -activity 0")
    tcl(f"source {script}")
    return {"nets_from_trace": mapped, "nets_not_in_trace": missing, "window_cycles": cycles,
            "window_ns": [trace["from_ns"], trace["to_ns"]], "gate_trace": trace["trace"],
            "mean_rate": {kind: {"nets": count, "per_cycle": round(total / count, 4)}
                          for kind, (total, count) in sorted(classes.items())}}


def vectorless_activity(tcl, block, rate):
    """Every register output and input toggles at one rate; the logic between takes what propagates."""
    names = registers(block)
    for name in names:
        set_output_activity(tcl, name, rate)
    tcl(f"set_power_activity -input -activity {rate}")
    return len(names)


def power_totals(tcl, path):
    tcl(f"report_power -format json > {path}")
    return json.load(open(path))["Total"]


def analyze(tcl, out, net, source_file=None):
    voltage_file = os.path.join(out, f"{net}.voltage.csv")
    command = f"analyze_power_grid -net {net} -voltage_file {voltage_file} -error_file {out}/{net}.error.rpt"
    if source_file:
        command += f" -vsrc {source_file}"
    tcl(command)
    return voltage_file


def read_ir_log(log_path):
    """The IR reports of a session, in order: net, total power and worst drop."""
    text = open(log_path).read()
    blocks = re.findall(r"Net\s+:\s+(\S+).*?Total power\s+:\s+(\S+) W.*?Worstcase IR drop:\s+(\S+) V", text, re.S)
    return [(net, float(power), float(drop)) for net, power, drop in blocks]


def worst_pins(voltage_file, net, count=3):
    """The lowest supply (or highest ground) at cell pins, where the grid's worst lies, since every
    sink is a cell pin."""
    rows = []
    with open(voltage_file) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip().split(",")
            volts = float(fields[5])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            rows.append((drop, fields[0], float(fields[3]), float(fields[4])))
    rows.sort(reverse=True)
    worst = [{"drop_mv": round(d * 1000, 4), "instance": i, "x": x, "y": y} for d, i, x, y in rows[:count]]
    blocks = [d for d, i, _, _ in rows if PARTITION_LOAD.match(i)]
    return worst, (round(max(blocks) * 1000, 4) if blocks else None)


def sram_power(tcl, block, scale, active):
    """Each SRAM draws its figure (active) or its Liberty leakage (idle). psm adds an instance's user
    power to its Liberty power, so only the difference is given."""
    srams = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in SRAM_MW:
            continue
        internal, switching, leakage, total = (float(v) for v in tcl(
            f"sta::instance_power [get_cells {{{inst.getName()}}}] [sta::cmd_scene]").split())
        target = SRAM_MW[master] * 1e-3 * scale if active else leakage
        tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {target - total:.6e}")
        srams[inst.getName()] = {"master": master, "liberty_w": total, "target_w": target}
    return srams


def session_part(tcl, block, scenario, out, options):
    tcl("source flow/ce_part/parasitics.tcl")
    if scenario == "func":
        tcl("read_sdc constraints/ce_part/func.sdc")
        clock = "core_clk"
        # 1.25 times the peak: the same toggles per cycle at 1.25 times the clock rate
        tcl(f"create_clock -name {clock} -period {CORE_PERIOD_PS / FUNCTION_FACTOR:.4f} [get_ports clk]")
    else:
        tcl("read_sdc constraints/ce_part/shift.sdc")
        clock = "shift_clk"
        # one shift cycle's energy in the column's 2.5 ns window
        tcl(f"create_clock -name {clock} -period {SHIFT_WINDOW_PS} [get_ports clk]")
    tcl("set_propagated_clock [all_clocks]")
    tcl("estimate_parasitics -placement")

    details = {"clock": clock}
    if scenario == "func" and options.gate_activity:
        details.update(gate_activity(tcl, block, options.gate_activity, out))
        details["activity"] = "gate-level window"
    elif scenario == "func" and options.vectorless is None:
        table = json.load(open(options.activity))["signals"]
        details.update(workload_activity(tcl, block, table))
        details["activity"] = "workload"
    elif scenario == "func":
        vectorless_activity(tcl, block, options.vectorless)
        details["activity"] = f"vectorless {options.vectorless} per cycle"
    elif options.shift_activity:
        details.update(gate_activity(tcl, block, options.shift_activity, out))
        details["activity"] = "gate-level scan shift"
    else:
        # Shift data is random fill, so each scan flop toggles every other cycle. Functional inputs
        # are held and only the chains' own inputs move.
        vectorless_activity(tcl, block, SHIFT_TOGGLE)
        tcl("set_power_activity -input -activity 0")
        tcl(f"set_power_activity -input_ports [get_ports scan_in*] -activity {SHIFT_TOGGLE}")
        details["activity"] = f"vectorless {SHIFT_TOGGLE} per shift cycle"

    totals = power_totals(tcl, os.path.join(out, "power.json"))
    tcl(f"report_power > {out}/power.rpt")
    srams = sram_power(tcl, block, FUNCTION_FACTOR if scenario == "func" else 1.0, scenario == "func")
    liberty_srams = sum(s["liberty_w"] for s in srams.values())
    power_w = totals["total"] - liberty_srams + sum(s["target_w"] for s in srams.values())
    groups = json.load(open(os.path.join(out, "power.json")))
    return {"power_w": power_w, "psm_expected_w": power_w - liberty_srams, "leakage_w": totals["leakage"],
            "cells_w": totals["total"] - liberty_srams, "srams": srams,
            "groups_mw": {name: round(groups[name]["total"] * 1000, 3) for name in ("Sequential", "Combinational",
                                                                                  "Clock", "Macro")},
            **details}


PARTITION = re.compile(r"^u_part(\d)$")
PARTITION_LOAD = re.compile(r"^(u_part\d|ir_load_u_part\d_\w+)$")


def with_partition_loads(database, out):
    """A copy of the top with a load instance on every crossing of its M7 straps with a partition's own M6
    pins. psm joins a block's whole current to one node of each pin, so the partition's power goes to these
    loads in equal shares and the partition itself draws nothing. The copy is made before any timing is
    loaded, because the timer cannot take a new master later in a session (it crashed)."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    partitions = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "ce_part")
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    pin_layer = tech.findLayer(SUPPLY_PIN_LAYER)
    size = round(0.2 * dbu)
    library = odb.dbLib_create(db, "ir_loads", tech, "/")
    masters = {}
    for net in RAILS:
        master = odb.dbMaster_create(library, f"IR_LOAD_{net}")
        master.setWidth(size)
        master.setHeight(size)
        master.setType("BLOCK")
        mterm = odb.dbMTerm_create(master, net, "INOUT", "POWER" if net == "VDD" else "GROUND")
        odb.dbBox_create(odb.dbMPin_create(mterm), pin_layer, 0, 0, size, size)
        master.setFrozen()
        masters[net] = master

    straps = {net: strap_boxes(block, net, "M7") for net in RAILS}
    loads = {}
    for name in partitions:
        inst = block.findInst(name)
        bounds = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            raise RuntimeError(f"{name}: orientation {orient}, R0 or MX expected")
        for net in RAILS:
            pins = []
            for mpin in inst.getMaster().findMTerm(net).getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() == pin_layer:
                        if orient == "R0":
                            low, high = bounds.yMin() + box.yMin(), bounds.yMin() + box.yMax()
                        else:
                            low, high = bounds.yMax() - box.yMax(), bounds.yMax() - box.yMin()
                        pins.append((bounds.xMin() + box.xMin(), low, bounds.xMin() + box.xMax(), high))
            created = []
            for x0, y0, x1, y1 in straps[net]:
                if x1 < bounds.xMin() or x0 > bounds.xMax() or y1 < bounds.yMin() or y0 > bounds.yMax():
                    continue
                for px0, py0, px1, py1 in pins:
                    low_x, high_x = max(x0, px0), min(x1, px1)
                    low_y, high_y = max(y0, py0), min(y1, py1)
                    if high_x - low_x < size or high_y - low_y < size:
                        continue
                    load = odb.dbInst_create(block, masters[net], f"ir_load_{name}_{net}_{len(created)}")
                    load.setLocation((low_x + high_x) // 2 - size // 2, (low_y + high_y) // 2 - size // 2)
                    load.setPlacementStatus("PLACED")
                    load.findITerm(net).connect(block.findNet(net))
                    created.append(load.getName())
            if not created:
                raise RuntimeError(f"{name} {net}: no M7 strap crosses its {SUPPLY_PIN_LAYER} pins")
            loads[f"{name} {net}"] = created
    target = os.path.join(out, "loads.odb")
    odb.write_db(db, target)
    return target, loads


def session_top(tcl, block, scenario, out, options):
    tcl(f"source {PLATFORM}/setRC.tcl")
    for layer, resistance in UPPER_LAYER_RC.items():
        tcl(f"set_layer_rc -layer {layer} -resistance {resistance}")
    tcl(f"read_sdc constraints/ce_top/{'func' if scenario == 'func' else 'shift'}.sdc")
    if scenario == "func":
        tcl(f"create_clock -name core_clk -period {CORE_PERIOD_PS / FUNCTION_FACTOR:.4f} [get_ports core_clk]")
    else:
        # core_clk goes to the window's period. set_power_activity counts toggles per period of the
        # shortest clock, which in shift is core_clk (1017.25 ps), so every rate read 2.46 times too
        # high. core_clk only keeps the reset synchronizer running in shift.
        tcl(f"create_clock -name core_clk -period {SHIFT_WINDOW_PS} [get_ports core_clk]")
    tcl("set_propagated_clock [all_clocks]")
    tcl("estimate_parasitics -placement")

    # set_power_activity divides by the shortest clock period, and a generated clock has none
    # until timing is updated: before that, func read infinite switching power and shift stopped
    # on a division of zero by zero.
    tcl("sta::worst_slack_cmd max")

    # The trace covers one partition only. In func the top's registers take the partition's mean
    # register activity of the busiest window, and in shift every scan flop toggles at the shift rate
    # in every window, which overstates the top's share of windows 1 to 3.
    if scenario == "func":
        rate = options.top_activity
        vectorless_activity(tcl, block, rate)
    else:
        rate = options.shift_rate
        vectorless_activity(tcl, block, rate)
        tcl("set_power_activity -input -activity 0")
        tcl(f"set_power_activity -input_ports [get_ports scan_in*] -activity {rate}")
    totals = power_totals(tcl, os.path.join(out, "power.json"))
    tcl(f"report_power > {out}/power.rpt")

    # Column k holds partitions k and k + 4, as the shift clocks are wired.
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "ce_part":
            match = PARTITION.match(inst.getName())
            if not match:
                raise RuntimeError(f"partition instance {inst.getName()} has no index")
            partitions[inst.getName()] = {"column": int(match.group(1)) % 4,
                                          "x_um": inst.getLocation()[0] / block.getDbUnitsPerMicron()}
    if len(partitions) != 8:
        raise RuntimeError(f"{len(partitions)} partitions in the database, 8 expected")
    loads = options.loads
    liberty_total = 0.0
    for name, entry in sorted(partitions.items()):
        if scenario == "func" or entry["column"] == int(scenario[-1]):
            entry["power_w"] = options.part_power
        else:
            entry["power_w"] = options.part_idle
        liberty = float(tcl(f"sta::instance_power [get_cells {{{name}}}] [sta::cmd_scene]").split()[3])
        liberty_total += liberty
        tcl(f"set_pdnsim_inst_power -inst {{{name}}} -power {-liberty:.6e}")
        entry["loads"] = {}
        for net in RAILS:
            names = loads[f"{name} {net}"]
            entry["loads"][net] = len(names)
            share = entry["power_w"] / len(names)
            for load in names:
                tcl(f"set_pdnsim_inst_power -inst {load} -power {share:.6e}")
    own = totals["total"] - liberty_total
    power_w = own + sum(entry["power_w"] for entry in partitions.values())
    return {"power_w": power_w, "psm_expected_w": power_w - liberty_total, "own_cells_w": own,
            "partitions": partitions, "activity": f"top registers vectorless {rate} per cycle"}


def strap_boxes(block, net, layer):
    boxes = []
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def source_files(block, out):
    """psm source files from the sign-off configuration, a small square on each point. psm moves a
    point that misses its net's top metal to the nearest node without a word, so every point must lie
    on one of that net's M9 straps."""
    sources = tomllib.load(open(root_path("signoff", "ce_top.toml"), "rb"))["power"]["sources"]
    dbu = block.getDbUnitsPerMicron()
    files = {}
    for net in RAILS:
        boxes = strap_boxes(block, net, "M9")
        missed = []
        path = os.path.join(out, f"{net}.vsrc")
        volts = SUPPLY_V if net == "VDD" else 0.0
        with open(path, "w") as handle:
            for layer, x, y in sources[net]:
                if layer != "M9":
                    raise RuntimeError(f"{net} source on {layer}, M9 expected")
                px, py = round(x * dbu), round(y * dbu)
                if not any(x0 <= px <= x1 and y0 <= py <= y1 for x0, y0, x1, y1 in boxes):
                    missed.append((x, y))
                handle.write(f"{x}, {y}, 0.5, {volts}\n")
        if not sources[net] or missed:
            raise RuntimeError(f"{net}: {len(missed)} of {len(sources[net])} source points off the M9 "
                               f"straps, first {missed[:3]}")
        files[net] = path
    return files, {net: len(sources[net]) for net in RAILS}


def column_straps(column):
    """Centres of the top's M7 straps in the partition's own x, per net."""
    vss = (TOP_M7_VSS_X - COLUMN_X[column]) % TOP_M7_PITCH
    return {"VSS": vss, "VDD": (vss + TOP_M7_PITCH / 2) % TOP_M7_PITCH}


def partition_source_files(block, out, column):
    """A source on each crossing of a top M7 strap with one of the partition's M6 supply pins."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    files = {}
    counts = {}
    for net, first in column_straps(column).items():
        pins = []
        for bterm in block.findNet(net).getBTerms():
            for bpin in bterm.getBPins():
                pins += [box for box in bpin.getBoxes() if box.getTechLayer().getName() == SUPPLY_PIN_LAYER]
        path = os.path.join(out, f"{net}.vsrc")
        volts = SUPPLY_V if net == "VDD" else 0.0
        points = 0
        with open(path, "w") as handle:
            for box in pins:
                y = (box.yMin() + box.yMax()) / 2 / dbu
                x = first
                while x * dbu <= die.xMax():
                    # Only a crossing that covers the pin's full strap width carries the top's via array.
                    if box.xMin() <= (x - TOP_M7_WIDTH / 2) * dbu and (x + TOP_M7_WIDTH / 2) * dbu <= box.xMax():
                        handle.write(f"{x:.4f}, {y:.4f}, {TOP_M7_WIDTH}, {volts}\n")
                        points += 1
                    x += TOP_M7_PITCH
        if not pins or not points:
            raise RuntimeError(f"{net}: {len(pins)} {SUPPLY_PIN_LAYER} pins and {points} strap crossings")
        files[net] = path
        counts[net] = points
    return files, counts


def checked_tcl(design):
    """evalTclString hands back an error's message as if it were a result, so every command runs
    under catch and an error stops the session."""
    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::ir_result")
        result = design.evalTclString("set ::ir_result")
        if status != "0":
            raise RuntimeError(f"{command.split()[0]}: {result}")
        return result
    return tcl


def session(argv):
    from openroad import Design, Tech

    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("scenario")
    parser.add_argument("database")
    parser.add_argument("out")
    parser.add_argument("--activity")
    parser.add_argument("--vectorless", type=float)
    parser.add_argument("--top-activity", type=float)
    parser.add_argument("--part-power", type=float)
    parser.add_argument("--part-idle", type=float)
    parser.add_argument("--part-liberty")
    parser.add_argument("--edit")
    parser.add_argument("--column", type=int, default=0)
    parser.add_argument("--gate-activity")
    parser.add_argument("--shift-activity")
    parser.add_argument("--shift-rate", type=float, default=SHIFT_TOGGLE)
    options = parser.parse_args(argv)

    tech = Tech()
    for library in liberty_files() + ([options.part_liberty] if options.part_liberty else []):
        tech.readLiberty(library)
    design = Design(tech)
    database = options.database
    if options.level == "ce_top":
        database, options.loads = with_partition_loads(options.database, options.out)
    design.readDb(database)
    block = design.getBlock()
    tcl = checked_tcl(design)
    if options.edit:
        tcl(f"source {options.edit}")

    # Repair buffers are added after the flow's last global_connect, and psm leaves out every cell
    # whose supply pins are on no net. The connection is made here, in memory only.
    tcl("global_connect")

    out = options.out
    if options.level == "ce_part":
        details = session_part(tcl, block, options.scenario, out, options)
        sources, details["source_points"] = partition_source_files(block, out, options.column)
        details["column"] = options.column
    else:
        details = session_top(tcl, block, options.scenario, out, options)
        sources, details["source_points"] = source_files(block, out)

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    details["die_um"] = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]
    details["outlines"] = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and not inst.getName().startswith("ir_load_"):
            box = inst.getBBox()
            details["outlines"].append([inst.getName(), box.xMin() / dbu, box.yMin() / dbu,
                                        box.xMax() / dbu, box.yMax() / dbu])

    tcl(f"set_pdnsim_net_voltage -net VDD -voltage {SUPPLY_V}")
    tcl("set_pdnsim_net_voltage -net VSS -voltage 0")
    rails = {}
    for net in RAILS:
        voltage_file = analyze(tcl, out, net, sources[net])
        worst, at_partitions = worst_pins(voltage_file, net)
        rails[net] = {"voltage_file": os.path.relpath(voltage_file, ROOT), "worst_pins": worst}
        if at_partitions is not None:
            rails[net]["at_partition_pins_mv"] = at_partitions
    with open(os.path.join(out, "result.json"), "w") as handle:
        json.dump({"level": options.level, "scenario": options.scenario, "rails": rails, **details},
                  handle, indent=1)


# ---------------------------------------------------------------- regrid

def strip_grid(block):
    """Signal wires, supply shapes and supply pins go, so that the copy keeps only its placement."""
    import odb

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in list(net.getSWires()):
                odb.dbSWire_destroy(swire)
            for bterm in net.getBTerms():
                for bpin in list(bterm.getBPins()):
                    odb.dbBPin_destroy(bpin)
        elif net.getWire():
            odb.dbWire_destroy(net.getWire())


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def track_use(block):
    """Share of each routing layer's track length, inside the core, that the supply shapes take. A shape
    takes every track whose wire of minimum width would come closer than the layer's spacing."""
    core = block.getCoreArea()
    shapes = {layer: [] for layer in ROUTING_LAYERS}
    for net in (block.findNet(name) for name in RAILS):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer().getName() in shapes:
                        shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getName() in shapes:
                        shapes[layer.getName()].append((x + part.xMin(), y + part.yMin(),
                                                        x + part.xMax(), y + part.yMax()))
    use = {}
    for name, boxes in shapes.items():
        layer = block.getTech().findLayer(name)
        grid = block.findTrackGrid(layer)
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks = sorted(grid.getGridY() if horizontal else grid.getGridX())
        low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
        tracks = [t for t in tracks if low <= t <= high]
        along = (core.xMin(), core.xMax()) if horizontal else (core.yMin(), core.yMax())
        reach = layer.getSpacing() + layer.getWidth() // 2
        blocked = {}
        for x0, y0, x1, y1 in boxes:
            across = (y0, y1) if horizontal else (x0, x1)
            span = (x0, x1) if horizontal else (y0, y1)
            first = bisect.bisect_left(tracks, across[0] - reach + 1)
            last = bisect.bisect_right(tracks, across[1] + reach - 1)
            start = max(along[0], span[0] - layer.getSpacing())
            end = min(along[1], span[1] + layer.getSpacing())
            if end <= start:
                continue
            for index in range(first, last):
                blocked.setdefault(index, []).append((start, end))
        length = sum(merged_length(spans) for spans in blocked.values())
        full = len(tracks) * (along[1] - along[0])
        use[name] = {"tracks": len(tracks), "share_pct": round(100 * length / full, 2),
                     "track_equivalents": round(length / (along[1] - along[0]), 1),
                     "tracks_cut": len(blocked)}
    return use


def session_regrid(argv):
    from openroad import Design, Tech

    database, out, pdn = argv[0], argv[1], (argv[2] if len(argv) > 2 else None)
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    tcl = checked_tcl(design)
    result = {"database": database}
    if pdn:
        strip_grid(block)
        tcl(f"source {pdn}")
        tcl("pdngen")
        design.writeDb(out)
        result.update({"pdn": pdn, "written": out})
    result["tracks"] = track_use(block)
    with open(os.path.splitext(out)[0] + ".tracks.json", "w") as handle:
        json.dump(result, handle, indent=1)
    for name, entry in result["tracks"].items():
        print(f"{name}: {entry['share_pct']:.2f}% of the length of {entry['tracks']} tracks "
              f"({entry['track_equivalents']} whole tracks), {entry['tracks_cut']} tracks cut")


def regrid(args):
    """A copy of the partition with its grid built anew from a PDN script, and the tracks it takes."""
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    command = ["openroad", "-python", "-no_splash", "-threads", str(THREADS), "-exit",
               os.path.abspath(__file__), "session-regrid", args.part_odb, os.path.abspath(args.out)]
    if args.pdn:
        command.append(os.path.abspath(args.pdn))
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM)
    log_path = os.path.splitext(os.path.abspath(args.out))[0] + ".log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    lines = [line.rstrip() for line in open(log_path, errors="replace")]
    errors = [line for line in lines if line.startswith("[ERROR")]
    if status != 0 or errors or (args.pdn and not os.path.isfile(args.out)):
        raise RuntimeError(f"regrid stopped ({status}{', ' + errors[0] if errors else ''}), see {log_path}")
    for line in lines:
        if re.match(r"^M\d: ", line):
            print(line)


# ---------------------------------------------------------------- drop maps

MAP_PIXELS = 800
MAP_MIN_BIN_UM = 1.0
MAP_BINS = 400
MAP_SHADES = 64
MAP_COLOURS = ((0.0, (48, 18, 59)), (0.15, (70, 107, 227)), (0.3, (40, 170, 240)), (0.45, (26, 228, 182)),
               (0.6, (164, 252, 60)), (0.75, (251, 185, 56)), (0.9, (228, 70, 10)), (1.0, (122, 4, 3)))
WHITE, BLACK, EMPTY, FIRST_SHADE = 0, 1, 2, 8
TEXT_GREYS = (3, 4, 5)
TEXT_PX = 12


def map_palette():
    colours = [(255, 255, 255), (0, 0, 0), (222, 222, 222), (64, 64, 64), (128, 128, 128), (192, 192, 192),
               (255, 255, 255), (255, 255, 255)]
    for shade in range(MAP_SHADES):
        value = shade / (MAP_SHADES - 1)
        for (low, first), (high, second) in zip(MAP_COLOURS, MAP_COLOURS[1:]):
            if value <= high:
                part = (value - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * part) for a, b in zip(first, second)))
                break
    return colours


def write_png(path, pixels, palette):
    import struct
    import zlib

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\0generated by scripts/ir_scenarios.py"))
        handle.write(chunk(b"PLTE", bytes(value for colour in palette for value in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def put_text(canvas, x, top, text, background=None):
    """KLayout's standard font, rasterized at TEXT_PX a glyph cell; x and top in pixels. The font has
    capitals only, so lower case is set in small capitals to keep mV apart from MV."""
    import klayout.db as kdb
    import numpy

    generator = kdb.TextGenerator.default_generator()
    region = kdb.Region()
    advance = 0
    for run in re.findall(r"[a-z]+|[^a-z]+", text):
        scale = 0.75 if run.islower() else 1.0
        region += generator.text(run.upper(), 0.001, scale).moved(advance, 0)
        advance += round(len(run) * 600 * scale)
    step = round(800 / TEXT_PX)
    columns = advance // step + 2
    rows = TEXT_PX + 4
    cover = numpy.array(region.rasterize(kdb.Point(0, -3 * step), kdb.Vector(step, step), columns, rows))
    cover = cover[::-1] / (step * step)
    height, width = canvas.shape
    rows, columns = min(rows, height - top), min(columns, width - x)
    if rows <= 0 or columns <= 0:
        return
    area = canvas[top:top + rows, x:x + columns]
    if background is not None:
        area[:] = background
    cover = cover[:rows, :columns]
    for limit, index in zip((0.15, 0.35, 0.55, 0.75), TEXT_GREYS[::-1] + (BLACK,)):
        area[cover > limit] = index


def drop_map(result, net, level, label, path):
    """Worst drop at the cell pins of each square bin over the die, with the scale in mV and in % of the
    supply from zero to the worst drop. A black line marks the level's limit where it lies on the scale."""
    import numpy

    rail = result["rails"][net]
    x0, y0, x1, y1 = result["die_um"]
    bin_um = max(MAP_MIN_BIN_UM, (x1 - x0) / MAP_BINS)
    columns, rows = int((x1 - x0) / bin_um) + 1, int((y1 - y0) / bin_um) + 1
    zoom = max(1, round(MAP_PIXELS / columns))

    table = numpy.loadtxt(root_path(rail["voltage_file"]), delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    if not len(table):
        raise RuntimeError(f"{rail['voltage_file']}: no pins")
    drop = 1000 * ((SUPPLY_V - table[:, 2]) if net == "VDD" else table[:, 2])
    column = numpy.clip(((table[:, 0] - x0) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - ((table[:, 1] - y0) / bin_um).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drop)

    limit_mv = LIMIT_PCT[level] / 100 * SUPPLY_V * 1000
    full = max(rail["drop_mv"], worst.max(), 1e-6)
    shades = numpy.where(worst < 0, EMPTY,
                         FIRST_SHADE + numpy.clip(worst / full * MAP_SHADES, 0, MAP_SHADES - 1).astype(int))
    shades = numpy.repeat(numpy.repeat(shades.astype(numpy.uint8), zoom, axis=0), zoom, axis=1)

    # canvas: three title lines, the map, the scale to its right, a caption below
    left, top, bar = 12, 68, 18
    height, width = shades.shape
    canvas = numpy.full((top + height + 52, left + width + 230), WHITE, dtype=numpy.uint8)
    canvas[top:top + height, left:left + width] = shades

    def to_pixel(x, y):
        return left + int((x - x0) / bin_um * zoom), top + int((y1 - y) / bin_um * zoom)

    def rectangle(x_low, y_low, x_high, y_high, index=BLACK):
        (a, d), (b, c) = to_pixel(x_low, y_low), to_pixel(x_high, y_high)
        a, b = max(a, left), min(b, left + width - 1)
        c, d = max(c, top), min(d, top + height - 1)
        canvas[c, a:b + 1] = canvas[d, a:b + 1] = index
        canvas[c:d + 1, a] = canvas[c:d + 1, b] = index
        return a, c

    rectangle(x0, y0, x1, y1)
    for name, low_x, low_y, high_x, high_y in result.get("outlines", []):
        a, c = rectangle(low_x, low_y, high_x, high_y)
        tag = name.split("/")[0]
        if len(tag) * TEXT_PX * 3 // 4 < (high_x - low_x) / bin_um * zoom - 6:
            put_text(canvas, a + 3, c + 3, tag, background=WHITE)

    # worst pin, a ring
    where = rail["worst_pins"][0]
    centre_x, centre_y = to_pixel(where["x"], where["y"])
    yy, xx = numpy.ogrid[:canvas.shape[0], :canvas.shape[1]]
    distance = numpy.hypot(xx - centre_x, yy - centre_y)
    canvas[(distance >= 6) & (distance < 8)] = BLACK
    canvas[(distance >= 8) & (distance < 9.5)] = WHITE

    # scale
    bar_x = left + width + 16
    for index in range(height):
        value = full * (1 - index / max(1, height - 1))
        canvas[top + index, bar_x:bar_x + bar] = FIRST_SHADE + min(MAP_SHADES - 1, int(value / full * MAP_SHADES))
    canvas[top, bar_x:bar_x + bar] = canvas[top + height - 1, bar_x:bar_x + bar] = BLACK
    canvas[top:top + height, bar_x] = canvas[top:top + height, bar_x + bar - 1] = BLACK

    def tick(value, text):
        y = top + round((1 - value / full) * (height - 1))
        canvas[y, bar_x + bar:bar_x + bar + 5] = BLACK
        put_text(canvas, bar_x + bar + 8, max(0, y - TEXT_PX // 2 - 2), text)
        return y

    limit_y = top + round((1 - limit_mv / full) * (height - 1))
    if limit_mv <= full:
        canvas[limit_y, bar_x - 3:bar_x + bar + 5] = BLACK
        tick(limit_mv, f"limit {limit_mv:.2f} mV {LIMIT_PCT[level]}%")
    else:
        put_text(canvas, left, top + height + 28, f"limit {limit_mv:.2f} mV, {LIMIT_PCT[level]}%, above the scale")
    for step in range(5):
        value = full * step / 4
        y = top + round((1 - value / full) * (height - 1))
        if abs(y - limit_y) > TEXT_PX + 4:
            tick(value, f"{value:.2f} mV {100 * value / 1000 / SUPPLY_V:.3f}%")

    database = result.get("database", {})
    put_text(canvas, left, 6, f"{level} {label} {net}: worst {rail['drop_mv']:.2f} mV, {rail['drop_pct']:.3f}% of "
                              f"{SUPPLY_V} V (limit {LIMIT_PCT[level]}%), {result['power_w'] * 1000:.1f} mW")
    put_text(canvas, left, 26, f"worst at {where['instance'].replace(chr(92), '')} ({where['x']:.1f}, "
                               f"{where['y']:.1f}) um")
    put_text(canvas, left, 46, f"{os.path.basename(database.get('path', ''))} {database.get('sha256', '')}, "
                               f"{result.get('activity', '')}")
    put_text(canvas, left, top + height + 10,
             f"die {x1 - x0:.1f} x {y1 - y0:.1f} um, worst pin per {bin_um:.2f} um square, grey: no cell pin, "
             f"outlines: {'SRAMs' if level == 'ce_part' else 'partitions'}")
    write_png(path, canvas, map_palette())
    return os.path.relpath(path, ROOT)


def draw_maps(result, level, label, out):
    for net in RAILS:
        result["rails"][net]["map"] = drop_map(result, net, level, label, os.path.join(out, f"{net}.png"))


def maps(work, check):
    """Draw every scenario's maps again from its results, or with check only hold each rail's map to exist
    and to be newer than its voltage file."""
    for level in ("ce_part", "ce_top"):
        path = os.path.join(work, f"{level}.json")
        if not os.path.isfile(path):
            report(f"{level} maps", False, f"no {os.path.relpath(path, ROOT)}")
            continue
        results = json.load(open(path))
        if not results:
            report(f"{level} maps", False, f"{os.path.relpath(path, ROOT)} holds no scenario")
        for label, result in results.items():
            out = os.path.join(work, level, label)
            for net in RAILS:
                picture = os.path.join(out, f"{net}.png")
                name = f"{level} {label} {net} map"
                try:
                    voltage = root_path(result["rails"][net]["voltage_file"])
                    if not check:
                        drop_map(result, net, level, label, picture)
                    if not os.path.isfile(picture):
                        report(name, False, f"no {os.path.relpath(picture, ROOT)}")
                    elif os.path.getmtime(picture) < os.path.getmtime(voltage):
                        report(name, False, f"{os.path.relpath(picture, ROOT)} is older than its voltage file")
                    else:
                        report(name, True, os.path.relpath(picture, ROOT))
                except Exception as error:
                    report(name, False, str(error))


# ---------------------------------------------------------------- scenarios and checks

def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {"path": path, "sha256": digest.hexdigest()[:16], "written": stamp.strftime("%Y-%m-%d %H:%M UTC")}


def finish(result, out, level, label):
    """Worst drops at cell and partition pins, held to the level's limit. The grid's own power total
    must match the session's, or part of the load is missing from the grid."""
    reports = read_ir_log(os.path.join(out, "openroad.log"))
    if [net for net, _, _ in reports] != list(RAILS):
        raise RuntimeError(f"IR reports for {[net for net, _, _ in reports]}, {list(RAILS)} expected")
    for net, grid_w, reported in reports:
        rail = result["rails"][net]
        if not rail["worst_pins"]:
            raise RuntimeError(f"{net}: no cell pin in the voltage file")
        if abs(grid_w - result["psm_expected_w"]) > POWER_TOLERANCE * result["psm_expected_w"]:
            raise RuntimeError(f"{net}: psm loads {grid_w * 1000:.2f} mW, the session "
                               f"{result['psm_expected_w'] * 1000:.2f} mW")
        where = rail["worst_pins"][0]
        rail["drop_mv"] = where["drop_mv"]
        rail["grid_worst_mv"] = reported * 1000
        rail["drop_pct"] = 100 * rail["drop_mv"] / 1000 / SUPPLY_V
        detail = (f"{rail['drop_mv']:.2f} mV = {rail['drop_pct']:.3f}% of {SUPPLY_V} V (limit {LIMIT_PCT[level]}%), "
                  f"{result['power_w'] * 1000:.1f} mW, worst at {where['instance']} "
                  f"({where['x']:.1f}, {where['y']:.1f}) um")
        if "at_partition_pins_mv" in rail:
            detail += f", {rail['at_partition_pins_mv']:.2f} mV at the partitions' pins"
        report(f"{level} {label} {net}", rail["drop_pct"] <= LIMIT_PCT[level], detail)
    return result


def run_part(args, work):
    database = fingerprint(args.part_odb)
    results = {}
    for scenario in args.scenarios:
        out = os.path.join(work, "ce_part", scenario)
        extra = []
        if scenario == "func":
            if args.vectorless is not None:
                extra += ["--vectorless", str(args.vectorless)]
            elif args.gate_activity:
                extra += ["--gate-activity", os.path.abspath(args.gate_activity)]
            else:
                activity_file = root_path(ACTIVITY, "workload.json")
                if not os.path.isfile(activity_file):
                    raise RuntimeError(f"no workload activity ({os.path.relpath(activity_file, ROOT)}): "
                                       "run the activity step or give --vectorless")
                extra += ["--activity", activity_file]
        if scenario == "shift" and args.shift_activity:
            extra += ["--shift-activity", os.path.abspath(args.shift_activity)]
        if args.edit:
            extra += ["--edit", os.path.abspath(args.edit)]
        extra += ["--column", str(args.column)]
        try:
            result = run_session("ce_part", scenario, args.part_odb, out, extra)
            result["database"] = database
            results[scenario] = finish(result, out, "ce_part", scenario)
            draw_maps(result, "ce_part", scenario, out)
        except Exception as error:
            report(f"ce_part {scenario}", False, str(error))
    return results


def run_top(args, work, part):
    database = fingerprint(args.top_odb)
    activity_file = root_path(ACTIVITY, "workload.json")
    if args.top_activity is not None:
        top_activity = args.top_activity
    elif os.path.isfile(activity_file):
        top_activity = round(json.load(open(activity_file))["mean_toggle_per_bit_cycle"], 4)
    else:
        raise RuntimeError("no activity for the top's own cells: run the activity step or give --top-activity")
    # The top's own scan flops take the rate that the partition's gate-level shift measured, where
    # there is one. Their logic still takes what propagates.
    shift_rate = SHIFT_TOGGLE
    if args.shift_activity:
        shift_rate = json.load(open(args.shift_activity))["flop_rate_mean"]

    def one(label):
        source = part.get("func" if label == "func" else "shift")
        if source is None:
            raise RuntimeError("no partition result to take its power from")
        idle = part["shift"]["leakage_w"] if "shift" in part else 0.0
        out = os.path.join(work, "ce_top", label)
        extra = ["--top-activity", str(top_activity), "--part-power", f"{source['power_w']:.6e}",
                 "--part-idle", f"{idle:.6e}", "--part-liberty", args.part_liberty, "--shift-rate", str(shift_rate)]
        return out, run_session("ce_top", label, args.top_odb, out, extra, max(1, THREADS // args.jobs))

    # A top session takes about 5.5 GB, so --jobs 2 needs 11 GB.
    labels = args.top_scenarios or ["func"] + [f"shift{column}" for column in range(len(COLUMN_X))]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = {label: pool.submit(one, label) for label in labels}
        for label in labels:
            try:
                out, result = sessions[label].result()
                result["database"] = database
                results[label] = finish(result, out, "ce_top", label)
                draw_maps(result, "ce_top", label, out)
            except Exception as error:
                report(f"ce_top {label}", False, str(error))
    return results


def store(work, level, results, subset):
    """A run of some scenarios keeps the others' results of the same folder."""
    path = os.path.join(work, f"{level}.json")
    if subset and os.path.isfile(path):
        results = {**json.load(open(path)), **results}
    with open(path, "w") as handle:
        json.dump(results, handle, indent=1)
    return results


def summarize(work, part, top):
    lines = ["level    scenario  rail  power_mW  drop_mV  drop_%  limit_%  database"]
    for level, results in (("ce_part", part), ("ce_top", top)):
        for label, result in results.items():
            for net in RAILS:
                rail = result["rails"][net]
                lines.append(f"{level:8} {label:9} {net:4} {result['power_w'] * 1000:9.1f} {rail['drop_mv']:8.2f} "
                             f"{rail['drop_pct']:7.3f} {LIMIT_PCT[level]:8.1f}  {result['database']['path']} "
                             f"({result['database']['sha256']})")

    # partition and top together, each scenario against the whole budget
    for label, result in top.items():
        scenario = "func" if label == "func" else "shift"
        if scenario not in part:
            report(f"total {label}", False, "no partition result")
            continue
        for net in RAILS:
            total = result["rails"][net]["drop_pct"] + part[scenario]["rails"][net]["drop_pct"]
            report(f"total {label} {net}", total <= TOTAL_LIMIT_PCT,
                   f"top {result['rails'][net]['drop_pct']:.3f}% + partition "
                   f"{part[scenario]['rails'][net]['drop_pct']:.3f}% = {total:.3f}% (limit {TOTAL_LIMIT_PCT}%)")
            lines.append(f"total    {label:9} {net:4} {'':9} {'':8} {total:7.3f} {TOTAL_LIMIT_PCT:8.1f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "session":
        session(sys.argv[2:])
        return 0
    if len(sys.argv) > 1 and sys.argv[1] == "session-regrid":
        session_regrid(sys.argv[2:])
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["activity", "part", "top", "all", "regrid", "maps"])
    parser.add_argument("--part-odb", default=DATABASES["ce_part"])
    parser.add_argument("--top-odb", default=DATABASES["ce_top"])
    parser.add_argument("--scenario", choices=["func", "shift"], action="append", dest="scenarios",
                        help="partition scenarios (default: both)")
    parser.add_argument("--vectorless", type=float, help="functional toggles per cycle instead of the workload's")
    parser.add_argument("--gate-activity", help="gate_activity.json of scripts/gate_activity.py, for func")
    parser.add_argument("--shift-activity", help="gate_activity.json of scripts/gate_activity.py --shift, for shift")
    parser.add_argument("--top-activity", type=float, help="toggles per cycle of the top's own registers")
    parser.add_argument("--top-scenario", action="append", dest="top_scenarios",
                        choices=["func"] + [f"shift{column}" for column in range(len(COLUMN_X))],
                        help="top scenarios (default: all five)")
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=1, help="top sessions side by side")
    parser.add_argument("--part-results", help="ce_part.json of an earlier partition run, for the top step")
    parser.add_argument("--part-liberty", default=PART_LIBERTY, help="the partition's slow view, for the top")
    parser.add_argument("--edit", help="Tcl sourced on the partition database before the analysis")
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--column", type=int, choices=range(len(COLUMN_X)), default=0,
                        help="top column whose M7 strap phase feeds the partition")
    parser.add_argument("--pdn", help="regrid: the partition's PDN script (none: measure the grid as it is)")
    parser.add_argument("--out", help="regrid: the copy to write, with its track report beside it")
    parser.add_argument("--check", action="store_true",
                        help="maps: only check that every scenario has a map per rail, newer than its voltage file")
    args = parser.parse_args()
    subset = {"ce_part": bool(args.scenarios), "ce_top": bool(args.top_scenarios)}
    args.scenarios = args.scenarios or ["func", "shift"]
    args.part_odb = os.path.abspath(args.part_odb)
    args.top_odb = os.path.abspath(args.top_odb)
    args.part_liberty = os.path.abspath(args.part_liberty)
    os.chdir(ROOT)
    work = root_path(args.work)
    os.makedirs(work, exist_ok=True)

    try:
        if args.step == "regrid":
            regrid(args)
            return 0
        if args.step == "maps":
            maps(work, args.check)
        if args.step in ("activity", "all"):
            activity(args)
        part = {}
        if args.step == "top" and args.part_results:
            part = json.load(open(args.part_results))
        elif args.step in ("part", "top", "all"):
            if not os.path.isfile(args.part_odb):
                raise FileNotFoundError(f"no database {args.part_odb}")
            part = store(work, "ce_part", run_part(args, work), subset["ce_part"])
        top = {}
        if args.step in ("top", "all"):
            for name in (args.top_odb, args.part_liberty):
                if not os.path.isfile(name):
                    raise FileNotFoundError(f"no {name}")
            top = store(work, "ce_top", run_top(args, work, part), subset["ce_top"])
        if args.step not in ("activity", "maps"):
            summarize(work, part, top)
    except Exception as error:
        report(args.step, False, str(error))

    if args.step == "activity" and not failures:
        return 0
    if failures:
        print(f"IR FAIL: {len(failures)} failed ({', '.join(failures)})")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
