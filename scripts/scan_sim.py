#!/usr/bin/env python3
"""Scan shift simulation of a netlist: every chain loaded, captured and unloaded."""

import argparse
import glob
import hashlib
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_sim import KIT, ROOT, models  # noqa: E402

DEFAULTS = {
    "ce_part": {"netlist": "build/ce_part/cts.odb", "chains": "build/ce_part/scan/ce_part_chains.txt"},
    "ce_top": {"netlist": "build/ce_top/cts.odb", "chains": "build/ce_top/scan/ce_top_chains.txt"},
}
CHAIN_COUNT = {"ce_part": 8, "ce_top": 16}
# The reference run at the top drives these cell outputs with ideal clocks.
CONTROL = "u_clock_control"
CLOCK_ROOTS = {
    "ce_part": {},
    "ce_top": {**{f"{CONTROL}.u_column_mux{column}.u_mux": ("Y", "ideal_core") for column in range(4)},
               f"{CONTROL}.u_top_mux.u_mux": ("Y", "ideal_core"),
               f"{CONTROL}.u_fabric_gate.u_icg": ("GCLK", "ideal_fabric")},
}
# modules that flatten() leaves whole at the top
KEPT = {"ce_part"}
TOP_CLOCKS = {"top_core_clock": f"{CONTROL}.u_top_mux.u_mux", "top_fabric_clock": f"{CONTROL}.u_fabric_gate.u_icg"}
SCAN_CELL = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+$")
# flops with the same inside as a scan flop, which a chain may also pass (a retiming flop)
PLAIN_FLOP = re.compile(r"DFF[HL]QNx\w+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")
# Share of expected bits that may stay unknown. The SRAM read registers and
# the logic one pulse behind them take about 2.8% at the partition.
UNKNOWN_LIMIT = 0.05


# Taps, fillers and decaps have no Verilog model, so they stay out of the netlist.
PHYSICAL_ONLY = """read_db {database}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def verilog_name(name):
    return name if PLAIN.match(name) else f"\\{name} "


def netlist(path, work, design):
    """A Verilog netlist, written from the database first if given an .odb."""
    if not path.endswith(".odb"):
        return path
    target = os.path.join(work, f"{design}_{os.path.basename(path)[:-4]}.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(PHYSICAL_ONLY.format(database=path, netlist=target))
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode or not os.path.isfile(target):
        print(result.stdout[-2000:])
        raise RuntimeError(f"openroad wrote no netlist from {path}")

    # A net that shares its name with an instance is legal in the database
    # but not in Verilog, so such nets get a suffix in the written netlist.
    text = open(target).read()
    cells = {match.group(2) for match in INSTANCE.finditer(text)}
    clashes = {name for name in re.findall(r"^\s*wire\s+(\w+)\s*;", text, flags=re.M) if name in cells}
    if clashes:
        pattern = re.compile(r"(^\s*wire\s+|\()(" + "|".join(map(re.escape, sorted(clashes))) + r")(\s*[;)])",
                             flags=re.M)
        text = pattern.sub(lambda match: f"{match.group(1)}{match.group(2)}_net{match.group(3)}", text)
        with open(target, "w") as handle:
            handle.write(text)
        print(f"scan_sim: {len(clashes)} nets of {os.path.basename(path)} renamed, each named like an instance")
    return target


def instances(path):
    """(cell, instance) for every cell of every module, by module."""
    modules = {}
    text = open(path).read()
    for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, flags=re.M | re.S):
        cells = [(m.group(1), m.group(2).lstrip("\\")) for m in INSTANCE.finditer(body.group(2))
                 if m.group(1) not in ("input", "output", "inout", "wire", "assign", "module")]
        modules[body.group(1)] = cells
    return modules


def design_cells(level, paths, wanted=(), flat=False):
    """Flops, SRAMs and the wanted cells of the design, with testbench paths.

    At the top, a partition's cells are named through its instance
    (u_part0/u_pilot_ram0/...), which is how the top's chain file must name
    them. Wanted cells are named with dots whether the netlist keeps the
    hierarchy or flattened it (u_clock_control.u_top_mux.u_mux).

    With flat, the paths are those of the netlist that flatten() writes. A
    flop's path is then its state register, and every name below a kept
    module joins with dots into one escaped identifier, as Yosys names it.
    """
    modules = {}
    for path in paths:
        modules.update(instances(path))
    if level not in modules:
        raise RuntimeError(f"no module {level} in {', '.join(paths)}")
    flops, others, macros = [], [], []
    found, kinds = {}, {}

    def place(path, trail, name):
        return f"{path}.{verilog_name('.'.join(trail + [name]) if flat else name)}"

    def state(path, trail, name):
        return f"{path}.{verilog_name('.'.join(trail + [name, 'int_fwire_IQN']))}" if flat else place(path, trail, name)

    def walk(module, prefix, path, trail):
        for cell, name in modules[module]:
            dotted = prefix.replace("/", ".") + name
            if dotted in wanted:
                found[dotted] = place(path, trail, name)
                kinds[dotted] = cell
            if SCAN_CELL.match(cell):
                flops.append((prefix + name, state(path, trail, name)))
            elif PLAIN_FLOP.match(cell):
                others.append((prefix + name, state(path, trail, name)))
            elif cell.startswith("fakeram_"):
                width = int(cell.split("x")[-1])
                macros.append((place(path, trail, name), width))
            elif cell in modules and flat and cell not in KEPT:
                walk(cell, f"{prefix}{name}/", path, trail + [name])
            elif cell in modules:
                walk(cell, f"{prefix}{name}/", place(path, trail, name), [])

    walk(level, "", "dut", [])
    missing = [name for name in wanted if name not in found]
    if missing:
        raise RuntimeError(f"no cell {missing[0]} in the {level} netlist")
    return flops, others, macros, found, sorted(set(kinds.values()))


FLATTEN = """read_verilog -sv {cells}
read_verilog -lib {macros}
read_verilog {netlists}
hierarchy -top {level}
proc
{keep}flatten
setattr -set keep 1 w:*.int_fwire_IQN
opt_clean -purge
write_verilog -noattr {target}
"""


def flatten(level, paths, cells, kept, work):
    """The netlist with the cell models inlined by Yosys, for Verilator.

    Verilator then reads plain assignments and always blocks instead of
    115,000 cell instances a partition. The partitions stay modules at the
    top, so that Yosys holds one partition and not eight, and Verilator
    emits their code once.
    """
    target = os.path.join(work, f"{level}_flat.v")
    script = os.path.join(work, "flatten.ys")
    with open(script, "w") as handle:
        handle.write(FLATTEN.format(cells=" ".join(path for path in cells if "fakeram" not in path),
                                    macros=" ".join(path for path in cells if "fakeram" in path),
                                    netlists=" ".join(paths), level=level, target=target,
                                    keep=f"setattr -mod -set keep_hierarchy 1 {' '.join(kept)}\n" if kept else ""))
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "flatten.log"), "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode or not os.path.isfile(target):
        print(result.stdout[-2000:])
        raise RuntimeError("yosys wrote no flat netlist")
    return target


def read_chains(path):
    """Per chain, (instance, parity) from scan_in on, and the parity of scan_out."""
    chains, inverted = {}, {}
    with open(path) as handle:
        for line in handle:
            header = re.match(r"# chain (\d+): .* scan_out inverted ([01])", line)
            if header:
                inverted[int(header.group(1))] = int(header.group(2))
            if line.startswith("#") or not line.strip():
                continue
            chain, position, parity, name = line.split()
            entries = chains.setdefault(int(chain), [])
            if int(position) != len(entries):
                raise RuntimeError(f"{path} lists chain {chain} out of order at {name}")
            entries.append((name.replace("\\", ""), int(parity)))
    for chain, entries in chains.items():
        inverted.setdefault(chain, (entries[-1][1] + 1) % 2)
    return chains, inverted


def stimulus(count, chains, patterns, seed):
    """Loaded values per pattern and flop index.

    The first two patterns alternate along each chain (0101, then 0011), so
    that two neighbours swapped in the netlist always load differently. The
    rest are random.
    """
    generator = random.Random(seed)
    states = []
    for pattern in range(patterns):
        state = [generator.randrange(2) for _ in range(count)]
        if pattern < 2:
            for entries in chains.values():
                for position, (index, _) in enumerate(entries):
                    state[index] = (position >> pattern) & 1
        states.append(state)
    return states


# Verilator compiles each process as one C++ function and inlines tasks, so
# a task that wrote every flop of the top by name left 124,000 statements per
# call in a single 177 MB file. The flat netlist's state is therefore written
# by processes of this many flops each and read through continuous
# assignments.
STATE_PART = 2000


def write_include(work, level, flops, macros, roots, chains, length, patterns, pulses, hold, flat):
    """Defines and the tasks that touch every flop by name, for the testbench."""
    with open(os.path.join(work, "scan_defines.vh"), "w") as handle:
        handle.write("// generated by scripts/scan_sim.py\n"
                     f"`define SCAN_CHAINS {len(chains)}\n"
                     f"`define SCAN_LENGTH {length}\n"
                     f"`define SCAN_FLOPS {len(flops)}\n"
                     f"`define SCAN_PATTERNS {patterns}\n"
                     f"`define SCAN_PULSES {pulses}\n")

    lines = [
        "// generated by scripts/scan_sim.py",
        "// The SRAMs' contents are not scanned, so their outputs are held.",
        "task hold_macros;",
        "  begin",
    ]
    lines += [f"    force {path}.rd_out = {{{width}{{1'b{hold}}}}};" for path, width in macros]
    lines += ["  end", "endtask", ""]

    # The flop stores its mux output inverted, and QN shows it unchanged.
    # In the flat netlist the state is written after the edge instead of
    # forcing the mux, which spares Verilator a force enable and value for
    # every flop.
    if flat:
        lines += ["event write_state;", "wire [0:`SCAN_FLOPS-1] live_state;", ""]
        lines += [f"assign live_state[{index}] = ~{path};" for index, (_, path) in enumerate(flops)]
        for start in range(0, len(flops), STATE_PART):
            lines += ["", "always @(write_state) begin"]
            lines += [f"  {path} <= ~forced_state[{index}];"
                      for index, (_, path) in enumerate(flops[start:start + STATE_PART], start)]
            lines += ["end"]
        lines += ["", "task force_state;", "  begin", "  end", "endtask", "",
                  "task release_state;", "  -> write_state;", "endtask", "",
                  "task read_state;", "  observed_state = live_state;", "endtask", ""]
    else:
        lines += ["task force_state;", "  begin"]
        lines += [f"    force {path}.int_fwire_d = ~forced_state[{index}];" for index, (_, path) in enumerate(flops)]
        lines += ["  end", "endtask", "", "task release_state;", "  begin"]
        lines += [f"    release {path}.int_fwire_d;" for _, path in flops]
        lines += ["  end", "endtask", "", "task read_state;", "  begin"]
        lines += [f"    observed_state[{index}] = ~{path}.QN;" for index, (_, path) in enumerate(flops)]
        lines += ["  end", "endtask", ""]
    if level == "ce_top":
        for wire, cell in TOP_CLOCKS.items():
            lines.append(f"wire {wire} = {roots[cell]}.{CLOCK_ROOTS[level][cell][0]};")
        lines += ["", "task force_clocks;", "  begin"]
        lines += [f"    force {roots[cell]}.{pin} = {clock};" for cell, (pin, clock) in CLOCK_ROOTS[level].items()]
        lines += ["  end", "endtask", ""]
    with open(os.path.join(work, "scan_flops.vh"), "w") as handle:
        handle.write("\n".join(lines))


def write_stimulus(work, states, chains, indices, inverted, length):
    with open(os.path.join(work, "state.mem"), "w") as handle:
        for state in states:
            handle.write("".join(str(bit) for bit in state) + "\n")

    # scan_in bit k of a load reaches position length-1-k; shorter chains
    # drop their first bits out of scan_out
    with open(os.path.join(work, "load.mem"), "w") as handle:
        for state in states + [None]:
            for cycle in range(length):
                word = []
                for chain in sorted(chains, reverse=True):
                    position = length - 1 - cycle
                    entries = chains[chain]
                    if state is None or position >= len(entries):
                        word.append("0")
                    else:
                        word.append(str(state[indices[entries[position][0]]] ^ entries[position][1]))
                handle.write("".join(word) + "\n")


# Two-state storage for Verilator, one line per UDP of the kit. The _err
# UDPs only turn a clock going unknown into an unknown state, so they go.
STORAGE = {
    "altos_dff": lambda q, v, clk, d, xcr: f"always @(posedge {clk}) {q} <= {d};",
    "altos_dff_sr_0": lambda q, v, clk, d, s, r, xcr:
        f"always @(posedge {clk} or posedge {s} or posedge {r}) "
        f"if ({r}) {q} <= 1'b0; else if ({s}) {q} <= 1'b1; else {q} <= {d};",
    "altos_latch": lambda q, v, clk, d: f"always_latch if ({clk}) {q} = {d};",
}


def lean_models(work):
    """Function-only copies of the kit's cell models, for Verilator.

    Each cell keeps the gates of its function section. The timing section,
    the notifier and the delayed copies of the inputs go, and the storage
    UDPs become always blocks, so a flop's state is a reg
    (int_fwire_IQN) that the testbench can write by name.
    """
    folder = os.path.join(work, "lean_models")
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in sorted(glob.glob(os.path.join(KIT, "stdcell", "asap7sc7p5t_*_RVT_*.v"))):
        cells = []
        for module in re.finditer(r"^module\s+(\w+).*?^endmodule", open(path).read(), flags=re.M | re.S):
            text = module.group(0)
            function = text.split("// Timing")[0] if "// Timing" in text else \
                re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S).replace("endmodule", "")
            ports = set(re.findall(r"\w+", re.search(r"\((.*?)\)", function).group(1)))

            def declaration(match):
                names = [name.strip() for name in match.group(1).split(",")]
                return "" if all(name.removeprefix("delayed_") in ports for name in names) else match.group(0)

            function = re.sub(r"^\s*reg\s+notifier;\n", "", function, flags=re.M)
            function = re.sub(r"^\s*wire\s+(delayed_[^;]*);\n", declaration, function, flags=re.M)
            function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
            stored = []

            def storage(match):
                udp, pins = match.group(1), [pin.strip() for pin in match.group(2).split(",")]
                if udp.endswith("_err"):
                    return ""
                if udp not in STORAGE:
                    raise RuntimeError(f"no two-state model for {udp} in {module.group(1)}")
                stored.append(pins[0])
                return "\t" + STORAGE[udp](*pins)

            function = re.sub(r"^\s*(altos_\w+)\s*\(([^)]*)\);", storage, function, flags=re.M)
            for name in stored:
                function = re.sub(rf"(^\s*wire\b[^;]*?)\b{name}\b,?\s*", r"\1", function, flags=re.M)
                function = function.replace("// Function", f"// Function\n\treg {name};", 1)
            function = re.sub(r"^\s*wire\s*;\n", "", function, flags=re.M)
            function = re.sub(r",\s*;", ";", function)
            cells.append(function.rstrip() + "\nendmodule\n")
        if not cells:
            raise FileNotFoundError(f"no cells in {path}")
        text = "\n".join(cells)
        for flavor, suffix in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
            target = os.path.join(folder, os.path.basename(path).replace("RVT", flavor))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(target)
    if not files:
        raise FileNotFoundError(f"no cell models under {KIT}/stdcell")
    for macro in ("fakeram_256x64", "fakeram_256x128"):
        text = open(os.path.join(KIT, f"{macro}.v")).read()
        target = os.path.join(folder, f"{macro}.v")
        with open(target, "w") as handle:
            handle.write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))
        files.append(target)
    return files


def simulate(run, work, mode, timeout):
    output = os.path.join(work, f"{mode}.txt")
    command = run + [f"+{mode}", f"+out={output}"]
    start = time.time()
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=timeout)
    with open(os.path.join(work, f"{mode}.log"), "w") as handle:
        handle.write(result.stdout)
    records = {}
    if os.path.isfile(output):
        for line in open(output):
            fields = line.split()
            records[tuple(fields[:-1])] = fields[-1]
    errors = [line for line in result.stdout.splitlines() if line.startswith(("SCAN ERROR", "scan_sim:"))]
    if "SCAN DONE" not in result.stdout:
        errors.append(f"SCAN ERROR: the {mode} run stopped early (exit {result.returncode})")
    return records, errors, time.time() - start


def describe(index_names, where, indices):
    shown = []
    for index in indices[:5]:
        name = index_names[index]
        chain, position = where.get(name, ("-", "-"))
        shown.append(f"{name} (chain {chain} position {position})")
    return "; ".join(shown)


def compare(level, flops, chains, inverted, states, reference, scan, length):
    """Failures of the load, the capture and the unload, as report lines."""
    names = [name for name, _ in flops]
    where = {name: (chain, position) for chain, entries in chains.items()
             for position, (name, _) in enumerate(entries)}
    indices = {name: index for index, name in enumerate(names)}
    failures = []
    compared = unknown = 0
    for pattern, state in enumerate(states):
        expected = reference.get(("capture", str(pattern)))
        loaded = scan.get(("load", str(pattern)))
        captured = scan.get(("capture", str(pattern)))
        if any(record is None or len(record) != len(names) for record in (expected, loaded, captured)):
            failures.append(f"pattern {pattern}: no complete state from the runs")
            continue

        wrong = [i for i, bit in enumerate(loaded) if bit != str(state[i])]
        if wrong:
            failures.append(f"pattern {pattern} load: {len(wrong)} flops differ from the pattern, "
                            f"first {describe(names, where, wrong)}")

        wrong = [i for i, bit in enumerate(captured) if expected[i] in "01" and bit != expected[i]]
        if wrong:
            failures.append(f"pattern {pattern} capture: {len(wrong)} flops differ from the reference run, "
                            f"first {describe(names, where, wrong)}")

        # unload sample k shows position length_c-1-k of each chain
        mismatches = []
        columns = sorted(chains, reverse=True)
        for chain in sorted(chains):
            column = columns.index(chain)
            entries = chains[chain]
            for sample in range(len(entries)):
                word = scan.get(("unload", str(pattern), str(sample)))
                if word is None:
                    mismatches.append((chain, sample, "-", "missing"))
                    continue
                position = len(entries) - 1 - sample
                name, parity = entries[position]
                bit = expected[indices[name]]
                if bit not in "01":
                    unknown += 1
                    continue
                compared += 1
                want = str(int(bit) ^ parity ^ inverted[chain])
                if word[column] != want:
                    mismatches.append((chain, sample, name, f"{word[column]} for {want}"))
        if mismatches:
            chain, sample, name, values = mismatches[0]
            failures.append(f"pattern {pattern} unload: {len(mismatches)} bits differ, first chain {chain} "
                            f"shift {sample} ({name}): {values}")
    total = compared + unknown
    if total and unknown > UNKNOWN_LIMIT * total:
        failures.append(f"{unknown} of {total} expected bits unknown, above {100 * UNKNOWN_LIMIT:.0f}%")
    return failures, compared, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DEFAULTS))
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--part", help="ce_part netlist or database, for the top (default: build/ce_part/cts.odb)")
    parser.add_argument("--chains", help="chain file of the level")
    parser.add_argument("--patterns", type=int, help="default 3 at ce_part, 1 at ce_top")
    parser.add_argument("--pulses", type=int, default=2, help="core_clk pulses in a partition's capture")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2), help="simulations run side by side")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="verilator is two-state and holds the SRAM outputs at 0")
    parser.add_argument("--build-jobs", type=int, default=2, choices=(1, 2, 3, 4),
                        help="compiler processes of the Verilator build")
    parser.add_argument("--timeout", type=int, help="seconds a simulation, default 3 hours at ce_part, 48 at ce_top")
    parser.add_argument("--work", help="default: build/scan_sim/LEVEL")
    parser.add_argument("--reuse", action="store_true",
                        help="Verilator: run the image of an earlier build if it came from the same inputs")
    parser.add_argument("--compile-only", action="store_true", help="stop after the build, with exit 2")
    args = parser.parse_args()

    level = args.level
    patterns = args.patterns or (3 if level == "ce_part" else 1)
    simulator = args.simulator
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_sim", level))
    os.makedirs(work, exist_ok=True)
    start = time.time()

    def fail(message):
        print(f"SCAN FAIL {level}: {message}")
        return 1

    # netlists and chains
    paths = [os.path.abspath(args.netlist or os.path.join(ROOT, DEFAULTS[level]["netlist"]))]
    if level == "ce_top":
        paths.append(os.path.abspath(args.part or os.path.join(ROOT, DEFAULTS["ce_part"]["netlist"])))
    chain_file = os.path.abspath(args.chains or os.path.join(ROOT, DEFAULTS[level]["chains"]))
    for path in paths + [chain_file]:
        if not os.path.isfile(path):
            return fail(f"no file {path}")
    try:
        paths = [netlist(path, work, design) for path, design in zip(paths, [level, "ce_part"])]
        flops, others, macros, roots, root_cells = design_cells(level, paths, CLOCK_ROOTS[level],
                                                                flat=simulator == "verilator")
        chains, inverted = read_chains(chain_file)
    except (OSError, RuntimeError, ValueError) as error:
        return fail(str(error))

    # every scan flop of the netlist in exactly one chain
    listed = [name for entries in chains.values() for name, _ in entries]
    scan_names = {name for name, _ in flops}
    flops += [flop for flop in others if flop[0] in set(listed)]
    indices = {name: index for index, (name, _) in enumerate(flops)}
    unknown_names = [name for name in listed if name not in indices]
    repeated = len(listed) - len(set(listed))
    unchained = sorted(scan_names - set(listed))
    if sorted(chains) != list(range(CHAIN_COUNT[level])):
        return fail(f"chain file has chains {sorted(chains)[:4]}..., not 0 to {CHAIN_COUNT[level] - 1}")
    if unknown_names or repeated or unchained:
        return fail(f"chain file and netlist disagree: {len(unknown_names)} listed flops not in the netlist "
                    f"{unknown_names[:2]}, {repeated} listed twice, {len(unchained)} in no chain {unchained[:2]}")
    by_index = {chain: [(indices[name], parity) for name, parity in entries] for chain, entries in chains.items()}
    length = max(len(entries) for entries in chains.values())
    print(f"scan_sim {level}: {len(flops)} scan flops in {len(chains)} chains of up to {length}, "
          f"{len(macros)} SRAMs held {'unknown' if simulator == 'icarus' else 'at 0'}, {patterns} patterns, "
          f"{simulator}")

    # stimulus, testbench include, cell models
    states = stimulus(len(flops), by_index, patterns, args.seed)
    write_include(work, level, flops, macros, roots, chains, length, patterns, args.pulses,
                  "x" if simulator == "icarus" else "0", simulator == "verilator")
    write_stimulus(work, states, chains, indices, inverted, length)
    try:
        cells = models(work) if simulator == "icarus" else lean_models(work)
    except (OSError, RuntimeError) as error:
        return fail(f"no cell models ({error})")

    # Icarus gives storage cells 10 ps on their outputs. The tree's buffers
    # stay at zero delay, so every flop samples before any output moves,
    # however deep its leaf is. Verilator's flops update in the NBA region,
    # which has the same effect without a delay.
    delayed = 0
    for path in cells if simulator == "icarus" else []:
        if "_SEQ_" not in path:
            continue
        text, count = re.subn(r"\bbuf\s*\((QN?), (int_fwire_IQN?)\)", r"buf #0.01 (\1, \2)", open(path).read())
        delayed += count
        with open(path, "w") as handle:
            handle.write(text)
    if simulator == "icarus" and not delayed:
        return fail("no storage cell outputs found to delay in the cell models")

    # The Verilator image depends on the chain file only through the
    # includes, so an image built from the same includes, bench and netlists
    # can take another chain file of the same lengths or another seed.
    bench = os.path.join(ROOT, "tests", "scan", f"{level}_scan_tb.v")
    top = f"{level}_scan_tb"
    objects = os.path.join(work, "verilator")
    digest = hashlib.sha256()
    for path in [bench, os.path.abspath(__file__)] + paths + [os.path.join(work, name)
                                                              for name in ("scan_defines.vh", "scan_flops.vh")]:
        digest.update(open(path, "rb").read())
    key = os.path.join(objects, "image.key")
    image = os.path.join(objects, f"V{top}")
    reused = (simulator == "verilator" and args.reuse and os.path.isfile(image) and os.path.isfile(key)
              and open(key).read() == digest.hexdigest())
    if args.reuse and not reused:
        print(f"scan_sim {level}: no image built from these inputs, building one")

    if simulator == "verilator" and not reused:
        kept = root_cells + (sorted(KEPT) if level == "ce_top" else [])
        try:
            sources = [flatten(level, paths, cells, kept, work)] + [path for path in cells if "fakeram" in path]
        except RuntimeError as error:
            return fail(str(error))
        print(f"scan_sim {level}: flattened in {time.time() - start:.0f} s")

    # one image, two runs
    if simulator == "icarus":
        image = os.path.join(work, f"{level}_scan.vvp")
        steps = [["iverilog", "-g2005-sv", "-I", work, "-o", image, "-s", top, bench] + paths + cells]
        run = ["vvp", "-n", image]
    else:
        # Verilator ends before the C++ build, so that its memory is free for the compiler.
        steps = [] if reused else [["verilator", "--cc", "--exe", "--main", "--timing", "--top-module", top,
                  "-Mdir", objects, "-I" + work, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1", bench] + sources,
                 ["make", "-s", "-C", objects, "-f", f"V{top}.mk", "-j", str(args.build_jobs)]]
        run = [image, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    for number, command in enumerate(steps):
        begun = time.time()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(work, f"compile{number}.log"), "w") as handle:
            handle.write(result.stdout)
        errors = [line for line in result.stdout.splitlines()
                  if re.search(r"\berror\b|%Error|undefined", line, flags=re.I)]
        if result.returncode or errors:
            print("\n".join(errors[:10]) or result.stdout[-2000:])
            return fail(f"{command[0]} stopped")
        print(f"scan_sim {level}: {command[0]} took {time.time() - begun:.0f} s")
    if simulator == "verilator" and not reused:
        with open(key, "w") as handle:
            handle.write(digest.hexdigest())
    if reused:
        print(f"scan_sim {level}: image reused, built from the same includes, bench and netlists")
    compiled = time.time() - start
    if args.compile_only:
        print(f"scan_sim {level}: built in {compiled:.0f} s, not simulated")
        return 2

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        timeout = args.timeout or (3 if level == "ce_part" else 48) * 3600
        runs = [pool.submit(simulate, run, work, mode, timeout) for mode in ("reference", "scan")]
        try:
            (reference, reference_errors, reference_time), (scan, scan_errors, scan_time) = \
                [run.result() for run in runs]
        except subprocess.TimeoutExpired as error:
            return fail(f"simulation over {error.timeout} s")
    for line in (reference_errors + scan_errors)[:30]:
        print(line)
    reference_errors = [line for line in reference_errors if line.startswith("SCAN ERROR")]
    scan_errors = [line for line in scan_errors if line.startswith("SCAN ERROR")]
    failures, compared, unknown = compare(level, flops, chains, inverted, states, reference, scan, length)
    if reference_errors or scan_errors:
        failures.insert(0, "the testbench reported errors")

    for line in failures:
        print(f"scan_sim {level}: {line}")
    print(f"scan_sim {level}: compile and setup {compiled:.0f} s, reference run {reference_time:.0f} s, "
          f"scan run {scan_time:.0f} s, total {time.time() - start:.0f} s")
    if failures:
        return fail(f"{len(failures)} failures, {compared} unloaded bits compared")
    print(f"SCAN PASS {level}: {patterns} patterns through {len(chains)} chains of {len(flops)} flops, "
          f"{compared} unloaded bits equal to the reference capture, {unknown} unknown behind SRAMs left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
