"""Trace the scan chains of a block and compare them with its chain file.

(openroad -python scan_check.py ODB CHAIN_FILE [--tolerance 0.05])

Each chain is followed from scan_in[k] through buffers and inverters to the
SI pins it reaches, and from each flop's QN on to the next, until it leaves on
scan_out[k]. The order, the parities and the lengths must equal the chain
file's, every scan flop must sit in exactly one chain, the lengths must agree
within the tolerance, and every SE pin must hang on the scan enable port.
"""

import argparse
import re
import sys

from openroad import Design, Tech

SCAN_PREFIX = "SDFH"
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("chains")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    return parser.parse_args()


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, parity, name = line.split()
            entries = chains.setdefault(int(chain), [])
            if int(position) != len(entries):
                sys.exit(f"scan check: {path} lists chain {chain} out of order at {name}")
            entries.append((name, int(parity)))
    return chains


def reached(net, sink, inversions=0):
    """SI pins and scan outputs behind net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith(SCAN_PREFIX) and pin == "SI":
            found.append((inst, inversions))
        elif BUFFER.match(master) or INVERTER.match(master):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    step = 1 if INVERTER.match(master) else 0
                    found.extend(reached(output.getNet(), sink, inversions + step))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(sink + "["):
            found.append((bterm, inversions))
    return found


def main():
    args = parse()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    expected = read_chains(args.chains)
    errors = []

    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith(SCAN_PREFIX)}
    seen = {}
    lengths = []
    for chain in sorted(expected):
        source = block.findBTerm(f"{args.scan_in}[{chain}]")
        sink_name = f"{args.scan_out}[{chain}]"
        if source is None or source.getNet() is None:
            errors.append(f"chain {chain}: no net on {args.scan_in}[{chain}]")
            lengths.append(0)
            continue
        traced = []
        net, parity = source.getNet(), 0
        while True:
            targets = reached(net, args.scan_out)
            if len(targets) != 1:
                names = [t.getName() for t, _ in targets]
                where = traced[-1][0] if traced else source.getName()
                errors.append(f"chain {chain}: {len(targets)} scan loads after {where}: {names[:4]}")
                break
            target, inversions = targets[0]
            if not hasattr(target, "getMaster"):
                if target.getName() != sink_name:
                    errors.append(f"chain {chain} leaves on {target.getName()}")
                break
            name = target.getName()
            if name in seen:
                errors.append(f"chain {chain}: {name} is also in chain {seen[name]}")
                break
            seen[name] = chain
            parity = (parity + inversions) % 2
            traced.append((name, parity))
            # the next SI sees the stored bit through QN
            parity = (parity + 1) % 2
            net = target.findITerm("QN").getNet()
            if net is None:
                errors.append(f"chain {chain}: {name} has no QN net")
                break
        lengths.append(len(traced))
        if traced != expected[chain]:
            first = next((i for i, (a, b) in enumerate(zip(traced, expected[chain])) if a != b),
                         min(len(traced), len(expected[chain])))
            errors.append(f"chain {chain}: traced {len(traced)} flops against {len(expected[chain])} "
                          f"in the file, first difference at position {first}")

    missing = sorted(set(flops) - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, such as {missing[:3]}")

    # scan enable tree
    enable = block.findBTerm(args.scan_enable)
    reached_se = set()
    pending = [enable.getNet()] if enable is not None and enable.getNet() is not None else []
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SE":
                reached_se.add(inst.getName())
            elif BUFFER.match(inst.getMaster().getName()):
                pending.extend(o.getNet() for o in inst.getITerms()
                               if o.isOutputSignal() and o.getNet() is not None)
    unenabled = sorted(set(flops) - reached_se)
    if unenabled:
        errors.append(f"{len(unenabled)} scan flops off {args.scan_enable}, such as {unenabled[:3]}")

    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    if spread > args.tolerance:
        errors.append(f"lengths spread {100 * spread:.2f}%, above {100 * args.tolerance:.1f}%")

    print(f"scan check: {len(seen)} of {len(flops)} scan flops in {len(lengths)} chains, lengths "
          + " ".join(str(n) for n in lengths) + f", spread {100 * spread:.2f}%")
    for error in errors:
        print(f"scan check: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


main()
