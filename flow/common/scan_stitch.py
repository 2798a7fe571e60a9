"""Scan chains of a placed block, stitched by location.

(openroad -python scan_stitch.py IN_ODB OUT_ODB CHAIN_FILE)

Every scan flop joins one of the chains, scan_in[k] to scan_out[k]. The flops
are cut by height into one stripe per chain, in the order of the chains' side
pins, and each stripe is walked west to east in narrow columns, up one column
and down the next. Scan flops on ASAP7 have QN alone, so each flop's QN feeds
the next one's SI and the data inverts at every step: the chain file records
the parity of each flop. A buffer next to each pin drives the port and takes
the first SI, so that the chain's ends see a known cell and not a long wire.
"""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

SCAN_PREFIX = "SDFH"
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
TIE_LOW = "TIELOx1_ASAP7_75t_L"
# flops and latches other than scan flops and clock gates
SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|ASYNC|SDF)")
# target count of flops in one column of a stripe
COLUMN_FLOPS = 24


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("chains")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    return parser.parse_args()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_centre(bterm):
    box = bterm.getBPins()[0].getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def snake(flops, width):
    """West to east in columns, alternately upward and downward."""
    columns = {}
    x_min = min(centre(f)[0] for f in flops)
    for flop in flops:
        columns.setdefault(int((centre(flop)[0] - x_min) // width), []).append(flop)
    order = []
    for rank, index in enumerate(sorted(columns)):
        column = sorted(columns[index], key=lambda f: (centre(f)[1], centre(f)[0]))
        order.extend(column if rank % 2 == 0 else column[::-1])
    return order


def main():
    args = parse()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    db = block.getDb()

    def port(name):
        bterm = block.findBTerm(name)
        if bterm is None:
            sys.exit(f"scan stitch: no port {name}")
        return bterm

    scan_in = [port(f"{args.scan_in}[{k}]") for k in range(args.count)]
    scan_out = [port(f"{args.scan_out}[{k}]") for k in range(args.count)]
    enable = port(args.scan_enable)

    # scan flops, and any flop that could not join
    flops = []
    others = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER")):
            continue
        if master.getName().startswith(SCAN_PREFIX):
            flops.append(inst)
        elif SEQUENTIAL.match(master.getName()):
            others.append(inst)
    if others:
        names = ", ".join(f"{i.getName()} ({i.getMaster().getName()})" for i in others[:10])
        sys.exit(f"scan stitch: {len(others)} sequential cells without scan: {names}")
    if len(flops) < args.count:
        sys.exit(f"scan stitch: {len(flops)} scan flops for {args.count} chains")

    # each flop's scan enable must already be on the scan enable tree
    for flop in flops:
        if flop.findITerm("SE").getNet() is None:
            sys.exit(f"scan stitch: {flop.getName()} has no scan enable")

    # stripes of equal count, lowest first, for the chains in the order of their pins
    by_height = sorted(flops, key=lambda f: (centre(f)[1], centre(f)[0]))
    chain_order = sorted(range(args.count), key=lambda k: pin_centre(scan_in[k])[1])
    stripes = {}
    start = 0
    for rank, chain in enumerate(chain_order):
        end = round(len(flops) * (rank + 1) / args.count)
        stripes[chain] = by_height[start:end]
        start = end

    # the flops' SI pins leave the D nets that the scan swap gave them
    for flop in flops:
        flop.findITerm("SI").disconnect()

    buffer_master = db.findMaster(PORT_BUFFER)
    if buffer_master is None:
        sys.exit(f"scan stitch: no cell {PORT_BUFFER}")
    core = block.getCoreArea()

    def port_buffer(name, bterm):
        inst = odb.dbInst_create(block, buffer_master, name)
        x, y = pin_centre(bterm)
        x = min(max(x, core.xMin()), core.xMax() - buffer_master.getWidth())
        y = min(max(y, core.yMin()), core.yMax() - buffer_master.getHeight())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        return inst

    def new_net(name):
        net = odb.dbNet_create(block, name)
        if net is None:
            sys.exit(f"scan stitch: net {name} exists already")
        return net

    rows = []
    dbu = block.getDbUnitsPerMicron()
    length_um = 0.0
    for chain in range(args.count):
        stripe = stripes[chain]
        width = max(centre(f)[0] for f in stripe) - min(centre(f)[0] for f in stripe)
        columns = max(1, round(len(stripe) / COLUMN_FLOPS))
        order = snake(stripe, max(width / columns, 1))

        # scan_in port to its buffer, the buffer to the first SI
        in_net = scan_in[chain].getNet()
        if in_net is None:
            in_net = new_net(scan_in[chain].getName())
            scan_in[chain].connect(in_net)
        for iterm in list(in_net.getITerms()):
            iterm.disconnect()
        head = port_buffer(f"scan_in_buffer_{chain}", scan_in[chain])
        head.findITerm("A").connect(in_net)
        link = new_net(f"scan_chain_{chain}_head")
        head.findITerm("Y").connect(link)
        order[0].findITerm("SI").connect(link)

        # QN of each flop to the SI of the next
        for previous, flop in zip(order, order[1:]):
            net = previous.findITerm("QN").getNet()
            if net is None:
                net = new_net(f"scan_chain_{chain}_{previous.getName()}")
                previous.findITerm("QN").connect(net)
            flop.findITerm("SI").connect(net)

        # last QN to the scan_out buffer; the RTL's tie-low goes
        out_net = scan_out[chain].getNet()
        for iterm in list(out_net.getITerms()):
            inst = iterm.getInst()
            if inst.getMaster().getName() != TIE_LOW:
                sys.exit(f"scan stitch: {scan_out[chain].getName()} is driven by {inst.getName()}")
            odb.dbInst_destroy(inst)
        tail = port_buffer(f"scan_out_buffer_{chain}", scan_out[chain])
        tail.findITerm("Y").connect(out_net)
        last = order[-1].findITerm("QN")
        if last.getNet() is None:
            last.connect(new_net(f"scan_chain_{chain}_tail"))
        tail.findITerm("A").connect(last.getNet())

        points = [pin_centre(scan_in[chain])] + [centre(f) for f in order] + [pin_centre(scan_out[chain])]
        length_um += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / dbu

        for position, flop in enumerate(order):
            rows.append((chain, position, flop.getName(), position % 2))

    # supplies and legal sites for the port buffers
    design.evalTclString("global_connect")
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement")

    # chain file: the parity is the number of inversions from scan_in to the
    # flop's stored bit, so scan_out is inverted when the length is odd
    lengths = [sum(1 for row in rows if row[0] == chain) for chain in range(args.count)]
    os.makedirs(os.path.dirname(os.path.abspath(args.chains)), exist_ok=True)
    with open(args.chains, "w") as handle:
        handle.write(f"# generated by flow/common/scan_stitch.py from {os.path.basename(args.input)}\n")
        handle.write(f"# design {block.getName()}, {args.count} chains, lengths "
                     + " ".join(str(n) for n in lengths) + "\n")
        for chain in range(args.count):
            handle.write(f"# chain {chain}: {args.scan_in}[{chain}] to {args.scan_out}[{chain}], "
                         f"{lengths[chain]} flops, scan_out inverted {lengths[chain] % 2}\n")
        handle.write("# chain position parity instance\n")
        for chain, position, name, parity in rows:
            handle.write(f"{chain} {position} {parity} {name}\n")

    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"scan stitch: {len(flops)} flops in {args.count} chains, lengths "
          + " ".join(str(n) for n in lengths) + f", spread {100 * spread:.2f}%, {length_um:.0f} um from pin to pin")
    design.writeDb(args.output)


main()
