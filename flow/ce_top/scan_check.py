"""Trace the top's scan chains through the netlist and compare them with the chain file.

(openroad -python scan_check.py ODB CHAIN_FILE PART_CHAIN_FILE [--hold SDC REPORT_DIR [--propagated]])
"""

import argparse
import fnmatch
import os
import re
import sys

from openroad import Design, Tech, Timing

SCAN_PREFIX = "SDFH"
LATCH_PREFIX = ("DLL", "DHL")
# open while the clock is high, for a hop into an earlier phase
OPEN_HIGH = "DHL"
FLOP_PREFIX = "DFF"
SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|ASYNC|SDF)")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_CELL = re.compile(r"(BUF|HB|INV|CKINV)")
# In shift, a clock selector passes its shift input and a clock gate its clock.
SELECTOR = ("AO222", "B1")
GATE = ("ICG", "CLK")
PHASE = re.compile(r"u_clock_control\.u_shift_clock(\d)\.u_cell")
# unscanned by the architecture (doc/specification.rst, Clocks and modes)
KEEP = ("u_clock_control.*", "u_tap.*")
UNCONSTRAINED = 1e20


def earlier_phase(launch, capture):
    """True where a shift phase hands its bit to an earlier one, at the next period."""
    first = re.fullmatch(r"shift_clk(\d)", launch)
    second = re.fullmatch(r"shift_clk(\d)", capture)
    return bool(first and second and int(second.group(1)) < int(first.group(1)))


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("chains")
    parser.add_argument("part_chains")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--part-master", default="ce_part")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", nargs=2, metavar=("SDC", "REPORT_DIR"))
    parser.add_argument("--propagated", action="store_true", help="the database has its clock tree")
    return parser.parse_args()


def read_chains(path):
    chains, latches = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("# latch ") and len(fields) == 6 and fields[2].isdigit():
                _, _, chain, after, name, clock = fields
                latches.setdefault(int(chain), []).append((int(after), name, clock))
                continue
            if line.startswith("#") or not line.strip():
                continue
            if len(fields) != 4 or not all(f.isdigit() for f in fields[:3]):
                sys.exit(f"scan check: {path}: unreadable line {line.strip()!r}")
            chain, position, parity, name = fields
            entries = chains.setdefault(int(chain), [])
            if int(position) != len(entries):
                sys.exit(f"scan check: {path} lists chain {chain} out of order at {name}")
            entries.append((name, int(parity)))
    if not chains:
        sys.exit(f"scan check: {path} lists no chain")
    return chains, latches


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def shift_clock(iterm):
    """The shift phase or port that reaches a clock pin in shift mode."""
    net = iterm.getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            ports = [b.getName() for b in net.getBTerms()]
            return ports[0] if ports else "no driver"
        inst = source.getInst()
        master = inst.getMaster().getName()
        phase = PHASE.fullmatch(inst.getName())
        if phase:
            return f"shift_clk{phase.group(1)}"
        if master.startswith(SELECTOR[0]):
            net = inst.findITerm(SELECTOR[1]).getNet()
        elif master.startswith(GATE[0]):
            net = inst.findITerm(GATE[1]).getNet()
        elif CLOCK_CELL.match(master):
            net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()
        else:
            return f"{inst.getName()} ({master})"
    return "no net"


def main():
    args = parse()
    tech = Tech()
    # Hold runs under the flow's environment (make run), which gives the
    # Liberty of each corner, with CORNERS set to the fast corner alone.
    if args.hold:
        for name in ("SCRIPTS_DIR", "PLATFORM_DIR", "CORNERS"):
            if not os.environ.get(name):
                sys.exit(f"scan check: --hold needs the flow's environment ({name} is not set)")
    design = Design(tech)
    if args.hold:
        design.evalTclString("source $::env(SCRIPTS_DIR)/util.tcl")
        design.evalTclString("source $::env(SCRIPTS_DIR)/read_liberty.tcl")
    design.readDb(args.odb)
    block = design.getBlock()
    expected, expected_latches = read_chains(args.chains)
    part_chains, _ = read_chains(args.part_chains)
    errors = []

    parts = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == args.part_master}
    flops = {i.getName(): i for i in block.getInsts() if i.getMaster().getName().startswith(SCAN_PREFIX)}
    scan_out_ports = {b.getName() for b in block.getBTerms() if b.getName().startswith("scan_out[")}
    if not parts:
        errors.append(f"no {args.part_master} instance")

    def drives_scan_out(inst):
        """A plain flop is a chain's retiming flop if its output reaches scan_out."""
        pending = [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
        while pending:
            net = pending.pop()
            if any(b.getName() in scan_out_ports for b in net.getBTerms()):
                return True
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and (BUFFER.match(master) or INVERTER.match(master)):
                    pending.extend(o.getNet() for o in iterm.getInst().getITerms()
                                   if o.isOutputSignal() and o.getNet() is not None)
        return False

    def loads(net, inversions=0):
        """Scan cells behind a net, through buffers and inverters."""
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if pin.startswith("scan_in["):
                    found.append((iterm, inversions))
            elif master.startswith(SCAN_PREFIX) and pin == "SI":
                found.append((iterm, inversions))
            elif master.startswith(LATCH_PREFIX) and pin == "D":
                found.append((iterm, inversions))
            elif master.startswith(FLOP_PREFIX) and pin == "D" and drives_scan_out(inst):
                found.append((iterm, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                step = 1 if INVERTER.match(master) else 0
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        found.extend(loads(output.getNet(), inversions + step))
        for bterm in net.getBTerms():
            if bterm.getName() in scan_out_ports:
                found.append((bterm, inversions))
        return found

    def label(target):
        if hasattr(target, "getInst"):
            return f"{target.getInst().getName()}/{target.getMTerm().getName()}"
        return target.getName()

    # Chains
    # A hop runs from one storing cell (or scan_in) to the pin of the next.
    # Its hold slack is read at that pin, where nothing but the chain arrives.
    seen = {}
    used_parts = {}
    chain_latches = set()
    retimes = set()
    lengths = []
    hops = []
    latch_count = 0
    for chain in sorted(expected):
        source = block.findBTerm(f"scan_in[{chain}]")
        sink_name = f"scan_out[{chain}]"
        if source is None or source.getNet() is None:
            errors.append(f"chain {chain}: no net on scan_in[{chain}]")
            lengths.append(0)
            continue
        traced, latches = [], []
        net, parity = source.getNet(), 0
        launch, pending = (source.getName(), "test_clk"), []
        while True:
            targets = loads(net)
            where = traced[-1][0] if traced else source.getName()
            if len(targets) != 1:
                names = [label(t) for t, _ in targets]
                errors.append(f"chain {chain}: {len(targets)} scan loads after {where}: {names[:4]}")
                break
            target, inversions = targets[0]
            parity = (parity + inversions) % 2
            hop_from = pending[-1][0] if pending else launch[0]
            hop_clock = pending[-1][1] if pending else launch[1]
            if not hasattr(target, "getInst"):
                if target.getName() != sink_name:
                    errors.append(f"chain {chain} leaves on {target.getName()}")
                if launch[0] not in retimes or launch[1] != "shift_clk0":
                    errors.append(f"chain {chain}: {sink_name} is not retimed in a top flop on shift_clk0")
                if pending:
                    errors.append(f"chain {chain}: latch {pending[0][0]} before {sink_name} without a flop")
                hops.append((chain, "scan_out", hop_from, target.getName(), hop_clock, "test_clk", target))
                break
            inst = target.getInst()
            master = inst.getMaster().getName()

            # lockup latches pass the bit on and hold it while their clock is high
            if master.startswith(LATCH_PREFIX):
                clock = shift_clock(inst.findITerm("CLK"))
                hops.append((chain, "to lockup", hop_from, inst.getName(), hop_clock, clock, target))
                pending.append((inst.getName(), clock, master))
                latches.append((len(traced) - 1, inst.getName(), clock))
                chain_latches.add(inst.getName())
                net = inst.findITerm("Q").getNet()
                if net is None:
                    errors.append(f"chain {chain}: latch {inst.getName()} has no Q net")
                    break
                continue

            # the cell that captures next, and the clock it captures on
            if inst.getMaster().isBlock():
                capture = shift_clock(inst.findITerm("clk"))
            else:
                capture = shift_clock(inst.findITerm("CLK"))
            if not traced:
                kind = "scan_in"
            elif pending:
                kind = "from lockup"
            elif launch[0] in parts:
                kind = "partition to partition"
            elif inst.getMaster().isBlock():
                kind = "top to partition"
            else:
                kind = "top"
            hops.append((chain, kind, hop_from, label(target), hop_clock, capture, target))
            if traced:
                if launch[1] != capture and not pending:
                    errors.append(f"chain {chain}: no lockup latch from {launch[0]} ({launch[1]}) "
                                  f"to {inst.getName()} ({capture})")
                if len(pending) > 1:
                    errors.append(f"chain {chain}: {len(pending)} latches in a row after {launch[0]}")
                for name, clock, cell in pending:
                    if clock != launch[1]:
                        errors.append(f"chain {chain}: latch {name} is clocked by {clock}, "
                                      f"but {launch[0]} launches on {launch[1]}")
                    # Into an earlier phase the capture comes 2.5 ns after the
                    # launch, while a latch open only while low still holds the
                    # old bit, and the other way round.
                    if cell.startswith(OPEN_HIGH) != earlier_phase(launch[1], capture):
                        errors.append(f"chain {chain}: latch {name} ({cell}) from {launch[1]} to {capture} "
                                      f"adds or loses a stage")
                    if launch[1] == capture:
                        errors.append(f"chain {chain}: latch {name} between cells both on {capture}")
            elif pending:
                errors.append(f"chain {chain}: latch {pending[0][0]} ahead of the first flop")
            latch_count += len(pending)
            pending = []

            # a synchronizer's first stage feeds its own second stage alone
            if traced and "_sync.stage1_q" in traced[-1][0]:
                second = traced[-1][0].split("$")[0].replace("_sync.stage1_q", "_sync.q")
                if inst.getMaster().isBlock() or inst.getName().split("$")[0] != second:
                    errors.append(f"chain {chain}: synchronizer stage {traced[-1][0]} is followed by "
                                  f"{label(target)}, not by its second stage")

            if inst.getMaster().isBlock():
                pin = target.getMTerm().getName()
                index = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                key = (inst.getName(), index)
                if key in used_parts:
                    errors.append(f"chain {chain}: {inst.getName()} chain {index} is also in chain {used_parts[key]}")
                    break
                if index not in part_chains:
                    errors.append(f"chain {chain}: {inst.getName()} has no chain {index} in the partition's file")
                    break
                used_parts[key] = chain
                for name, inner in part_chains[index]:
                    traced.append((f"{inst.getName()}/{name}", parity ^ inner))
                parity ^= len(part_chains[index]) % 2
                launch = (inst.getName(), capture)
                net = inst.findITerm(f"scan_out[{index}]").getNet()
                if net is None:
                    errors.append(f"chain {chain}: nothing on {inst.getName()}/scan_out[{index}]")
                    break
                continue

            name = inst.getName()
            if "_sync." in name and (kind in ("scan_in", "from lockup") or hop_clock != capture):
                errors.append(f"chain {chain}: synchronizer flop {name} takes SI from {hop_from} ({hop_clock})")
            if name in seen:
                errors.append(f"chain {chain}: {name} is also in chain {seen[name]}")
                break
            seen[name] = chain
            if not master.startswith(SCAN_PREFIX):
                retimes.add(name)
            traced.append((name, parity))
            parity ^= 1
            launch = (name, capture)
            net = inst.findITerm("QN").getNet()
            if net is None:
                errors.append(f"chain {chain}: {name} has no QN net")
                break

        lengths.append(len(traced))
        if traced != expected[chain]:
            first = next((i for i, (a, b) in enumerate(zip(traced, expected[chain])) if a != b),
                         min(len(traced), len(expected[chain])))
            errors.append(f"chain {chain}: traced {len(traced)} flops against {len(expected[chain])} "
                          f"in the file, first difference at position {first}")
        listed = expected_latches.get(chain, [])
        if latches != listed:
            first = next((i for i, (a, b) in enumerate(zip(latches, listed)) if a != b),
                         min(len(latches), len(listed)))
            found = latches[first] if first < len(latches) else "none"
            wanted = listed[first] if first < len(listed) else "none"
            errors.append(f"chain {chain}: {len(latches)} latches in the netlist and {len(listed)} in the file, "
                          f"latch {first} is {found} against {wanted}")

    missing = sorted(set(flops) - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, such as {missing[:3]}")
    unused = sorted(f"{p} chain {k}" for p in parts for k in part_chains if (p, k) not in used_parts)
    if unused:
        errors.append(f"{len(unused)} partition chains in no top chain, such as {unused[:3]}")

    # sequential cells outside the chains
    exceptions = 0
    strays = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock() or not SEQUENTIAL.match(master.getName()):
            continue
        if name in seen or name in chain_latches:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in KEEP):
            exceptions += 1
        else:
            strays.append(f"{name} ({master.getName()})")
    if strays:
        errors.append(f"{len(strays)} sequential cells neither in a chain nor an exception, such as {strays[:3]}")

    # Scan enable
    # Every scan flop must hang on the enable that the partitions get from the
    # test clock controller, and none on the scan_en port.
    def enabled(net):
        found, pending = set(), [net]
        while pending:
            net = pending.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SE" and inst.getMaster().getName().startswith(SCAN_PREFIX):
                    found.add(inst.getName())
                elif BUFFER.match(inst.getMaster().getName()):
                    pending.extend(o.getNet() for o in inst.getITerms()
                                   if o.isOutputSignal() and o.getNet() is not None)
        return found

    if parts:
        enable_net = next(iter(parts.values())).findITerm(args.scan_enable).getNet()
        while enable_net is not None and driver(enable_net) is not None and \
                BUFFER.match(driver(enable_net).getInst().getMaster().getName()):
            enable_net = next(i for i in driver(enable_net).getInst().getITerms() if i.isInputSignal()).getNet()
        off = sorted(set(flops) - (enabled(enable_net) if enable_net is not None else set()))
        if off:
            errors.append(f"{len(off)} scan flops off the partitions' scan enable, such as {off[:3]}")
    port = block.findBTerm(args.scan_enable)
    on_port = sorted(enabled(port.getNet())) if port is not None and port.getNet() is not None else []
    if on_port:
        errors.append(f"{len(on_port)} scan flops on the {args.scan_enable} port, such as {on_port[:3]}")

    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1) if lengths else 1.0
    if spread > args.tolerance:
        errors.append(f"lengths spread {100 * spread:.3f}%, above {100 * args.tolerance:.1f}%")

    scanned = len(set(seen) & set(flops))
    print(f"scan check: {scanned} of {len(flops)} top scan flops, {len(retimes)} retiming flops and "
          f"{len(used_parts)} partition chains in {len(lengths)} chains, {latch_count} lockup latches, lengths "
          + " ".join(str(n) for n in lengths) + f", spread {100 * spread:.3f}%")
    print(f"scan check: {exceptions} sequential cells outside the chains, all in " + " ".join(KEEP))

    # Hold at the fast corner in shift mode
    # A hop between two clocks depends on the skew that the tree gives them,
    # which ideal clocks leave out: shift_clk0 reaches the top's flops well
    # after its counter edge, so before the tree the scan_out hop reads as a
    # miss and a hop from a short fabric_clk pulse into the late shift_clk0
    # tree reads as a pass. Before the tree only hops within one clock are
    # timed, and the tree stage runs the check again (--propagated) with
    # every hop timed, as sign-off times them.
    if args.hold:
        sdc, report_dir = args.hold
        if args.propagated:
            design.evalTclString("set ::clock_tree_built 1")
        design.evalTclString(f"read_sdc {sdc}")
        if os.environ.get("LAYER_PARASITICS_FILE"):
            design.evalTclString("source $::env(LAYER_PARASITICS_FILE)")
        else:
            design.evalTclString("source $::env(PLATFORM_DIR)/setRC.tcl")
        if args.propagated:
            if not os.environ.get("CE_TOP_CLOCK_WIRE_RC"):
                sys.exit("scan check: --propagated needs the tree stage's clock wires (CE_TOP_CLOCK_WIRE_RC)")
            design.evalTclString("set_wire_rc -clock {*}$::env(CE_TOP_CLOCK_WIRE_RC)")
        design.evalTclString("estimate_parasitics -placement")
        timing = Timing(design)
        corners = os.environ["CORNERS"].split()
        if len(corners) != 1:
            errors.append(f"hold taken with corners {corners}, not one corner alone")

        def no_arc(pin):
            """A hop end on a block pin that the block's view gives no timing."""
            if not hasattr(pin, "getInst") or not pin.getInst().getMaster().isBlock():
                return False
            name = f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"
            found = design.evalTclString(
                f"llength [get_timing_edges -from [get_pins {{{pin.getInst().getName()}/clk}}] "
                f"-to [get_pins {{{name}}}]]")
            return found.strip() == "0"

        by_kind = {}
        later = 0
        viewless = []
        os.makedirs(report_dir, exist_ok=True)
        with open(os.path.join(report_dir, "hops.csv"), "w") as handle:
            handle.write("chain,kind,from,to,launch,capture,hold_slack_ps\n")
            for chain, kind, start, end, launch, capture, pin in hops:
                if launch != capture and not args.propagated:
                    later += 1
                    handle.write(f"{chain},{kind},{start},{end},{launch},{capture},after the tree\n")
                    continue
                slack = min(timing.getPinSlack(pin, rf, Timing.Min) for rf in (Timing.Rise, Timing.Fall))
                value = None if slack > UNCONSTRAINED else slack * 1e12
                handle.write(f"{chain},{kind},{start},{end},{launch},{capture},"
                             + ("unconstrained" if value is None else f"{value:.1f}") + "\n")
                entry = by_kind.setdefault(kind, [0, None, None, 0, 0])
                entry[0] += 1
                if value is None:
                    entry[4] += 1
                    if no_arc(pin):
                        viewless.append(label(pin))
                    continue
                if entry[1] is None or value < entry[1]:
                    entry[1], entry[2] = value, f"{start} to {end}"
                entry[3] += value < 0
        clocks = "propagated" if args.propagated else "ideal"
        for kind, (count, worst, where, negative, unconstrained) in sorted(by_kind.items()):
            worst_text = "none timed" if worst is None else f"worst {worst:.1f} ps ({where})"
            print(f"scan check: hold {corners[0]} shift {clocks}, {kind}: {count} hops, {worst_text}, "
                  f"{negative} negative, {unconstrained} unconstrained")
            if negative:
                errors.append(f"{negative} {kind} hops miss hold at {corners[0]}, worst {worst:.1f} ps")
            if unconstrained:
                errors.append(f"{unconstrained} {kind} hops have no hold check")
        if later:
            print(f"scan check: {later} hops between two clocks left to the check after the tree")
        if viewless:
            errors.append(f"the partition view has no arc at {len(viewless)} hop ends, such as {viewless[:2]}")

    for error in errors:
        print(f"scan check: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


main()
