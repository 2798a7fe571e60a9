#!/usr/bin/env python3
"""Buffers at the partitions' estimate pins, placed in the spine channel.

Run as: openroad -python -exit pin_buffers.py DATABASE

Every estimate output of a partition (est_tdata, est_tuser, est_tvalid,
est_tlast) runs from its pin on the spine edge south over the south-row
partition to the collector's merge stage in the south strip, about 230 um of
M7 with no row under it. The partition drives its pins with BUFx2, which
leaves those nets over their slew and load limits, and placement's repair
then put its buffers over the partitions, from where legalization moved 1,857
of them into the column channels at mid height (trial run t1,
runs/ce_top/top_route.rst): each such net then needed a horizontal detour of
about 100 um that no layer over a partition can carry. Here each net gets one
BUFx6f in the spine channel next to its pin, fixed in place before global
placement, which drives the whole span within the limits.

The buffer takes the pin's net on its input, and a new net, named after the
buffer with _y, carries every former load. The database is written in place.
"""

import re
import sys

BUFFER = "BUFx6f_ASAP7_75t_L"
PARTITION = "ce_part"
PINS = re.compile(r"est_(tdata|tuser|tvalid|tlast)(\[\d+\])?")
REACH_UM = 30.0
# rows of the spine channel next to each row of partitions that take buffers
ROWS = 6


def main():
    import odb

    path = sys.argv[1]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    master = db.findMaster(BUFFER)
    if master is None:
        sys.exit(f"pin buffers: no cell {BUFFER}")
    site_w = master.getSite().getWidth()
    width = master.getWidth()
    vdd, vss = block.findNet("VDD"), block.findNet("VSS")
    if vdd is None or vss is None:
        sys.exit("pin buffers: no VDD or VSS net")

    parts = [i for i in block.getInsts() if i.getMaster().getName() == PARTITION]
    south = [i for i in parts if i.getOrient() == "R0"]
    north = [i for i in parts if i.getOrient() == "MX"]
    if len(south) != 4 or len(north) != 4:
        sys.exit("pin buffers: expected four partitions in each row")
    spine_lo = max(i.getBBox().yMax() for i in south)
    spine_hi = min(i.getBBox().yMin() for i in north)

    # rows of the spine channel, with the sites that instances already take
    rows = [r for r in block.getRows()
            if r.getBBox().yMin() >= spine_lo and r.getBBox().yMax() <= spine_hi]
    if not rows:
        sys.exit("pin buffers: no row in the spine channel")
    taken = {r.getName(): [] for r in rows}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if box.yMax() <= spine_lo or box.yMin() >= spine_hi:
            continue
        for r in rows:
            rb = r.getBBox()
            if box.yMin() < rb.yMax() and box.yMax() > rb.yMin():
                taken[r.getName()].append((box.xMin(), box.xMax()))

    def free(row, x):
        rb = row.getBBox()
        if x < rb.xMin() or x + width > rb.xMax():
            return False
        return all(x + width <= a or x >= b for a, b in taken[row.getName()])

    def nearest_in_row(row, x_pin):
        reach = int(REACH_UM * dbu)
        origin = row.getBBox().xMin()
        start = origin + round((x_pin - width / 2 - origin) / site_w) * site_w
        for step in range(0, reach // site_w + 1):
            for x in ((start + step * site_w, start - step * site_w) if step else (start,)):
                if free(row, x):
                    return x
        return None

    def spot(rows_in_order, x_pin, y_pin):
        """The free site nearest the pin, by wire length, in the first ROWS rows."""
        best = (None, None, None)
        heights = []
        for row in rows_in_order:
            if row.getBBox().yMin() not in heights:
                heights.append(row.getBBox().yMin())
        for row in (r for r in rows_in_order if r.getBBox().yMin() in heights[:ROWS]):
            x = nearest_in_row(row, x_pin)
            if x is None:
                continue
            y = row.getBBox().yMin() + row.getBBox().dy() // 2
            cost = abs(x + width // 2 - x_pin) + abs(y - y_pin)
            if best[0] is None or cost < best[0]:
                best = (cost, row, x)
        return best[1], best[2]

    count = 0
    for part in sorted(parts, key=lambda i: i.getName()):
        # rows nearest the partition's spine edge first
        upward = part.getOrient() == "R0"
        order = sorted(rows, key=lambda r: r.getBBox().yMin(), reverse=not upward)
        iterms = [t for t in part.getITerms() if PINS.fullmatch(t.getMTerm().getName())]
        iterms = [t for t in iterms if t.getNet() is not None and t.isOutputSignal()]
        if len(iterms) < 290:
            sys.exit(f"pin buffers: {part.getName()} has {len(iterms)} connected estimate outputs")
        for iterm in sorted(iterms, key=lambda t: t.getBBox().xMin()):
            box = iterm.getBBox()
            row, x = spot(order, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if row is None:
                sys.exit(f"pin buffers: no free site within {REACH_UM} um of {part.getName()}/{iterm.getMTerm().getName()}")
            net = iterm.getNet()
            label = re.sub(r"\W", "_", iterm.getMTerm().getName()).strip("_")
            name = f"{part.getName()}_{label}_pin_buf"
            buf = odb.dbInst_create(block, master, name)
            out = odb.dbNet_create(block, f"{name}_y")
            for load in list(net.getITerms()):
                if load.getInst().getName() != part.getName():
                    load.disconnect()
                    load.connect(out)
            for port in list(net.getBTerms()):
                sys.exit(f"pin buffers: net {net.getName()} reaches port {port.getName()}")
            buf.findITerm("A").connect(net)
            buf.findITerm("Y").connect(out)
            for mterm in master.getMTerms():
                if mterm.getSigType() == "POWER":
                    buf.findITerm(mterm.getName()).connect(vdd)
                elif mterm.getSigType() == "GROUND":
                    buf.findITerm(mterm.getName()).connect(vss)
            buf.setOrient(row.getOrient())
            buf.setLocation(x, row.getBBox().yMin())
            buf.setPlacementStatus("FIRM")
            taken[row.getName()].append((x, x + width))
            count += 1
    print(f"pin buffers: {count} {BUFFER} at the estimate pins of {len(parts)} partitions, "
          f"in {len(rows)} rows of the spine channel ({spine_lo / dbu:.3f} to {spine_hi / dbu:.3f} um)")
    odb.write_db(db, path)


if __name__ == "__main__":
    main()
