#!/usr/bin/env python3
"""Placement regions of the top, from the floorplan generator's regions.json.

Run as: openroad -python -exit regions.py DATABASE REGIONS_JSON

Each region takes the registers whose names match its patterns, and then the
logic that serves those registers alone: a cell whose every output load is
already in the region joins it, walking back from the registers' inputs for
up to LEVELS cells. The database is written in place. The region type is
INCLUSIVE: its cells stay inside, and others may stand there too (hold and
repair buffers of the same nets).
"""

import json
import re
import sys

LEVELS = 4


def plain(name):
    return name.replace("\\", "")


def main():
    import odb

    path, regions_file = sys.argv[1], sys.argv[2]
    with open(regions_file) as handle:
        regions = json.load(handle)["regions"]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = list(block.getInsts())
    rows = list(block.getRows())
    if not rows:
        sys.exit("regions: the database has no rows")
    site_w = rows[0].getSite().getWidth()
    row_h = rows[0].getSite().getHeight()
    x_origin = min(r.getBBox().xMin() for r in rows)
    y_origin = min(r.getBBox().yMin() for r in rows)
    total = 0
    for spec in regions:
        patterns = [re.compile(p) for p in spec["flops"]]
        members = {i.getName() for i in insts
                   if i.getMaster().isSequential() and any(p.fullmatch(plain(i.getName())) for p in patterns)}
        if not members:
            sys.exit(f"regions: no register matches {spec['flops']} for {spec['name']}")
        flops = len(members)
        frontier = set(members)
        for _ in range(LEVELS):
            grown = set()
            for name in frontier:
                inst = block.findInst(name)
                for iterm in inst.getITerms():
                    if not iterm.isInputSignal() or iterm.getNet() is None:
                        continue
                    for driver in iterm.getNet().getITerms():
                        if not driver.isOutputSignal():
                            continue
                        cell = driver.getInst()
                        master = cell.getMaster()
                        if cell.getName() in members or master.isBlock() or master.isSequential():
                            continue
                        loads = [t.getInst().getName() for out in cell.getITerms() if out.isOutputSignal()
                                 and out.getNet() is not None for t in out.getNet().getITerms() if t.isInputSignal()]
                        outputs_to_ports = any(out.getNet() is not None and list(out.getNet().getBTerms())
                                               for out in cell.getITerms() if out.isOutputSignal())
                        if loads and not outputs_to_ports and all(l in members for l in loads):
                            grown.add(cell.getName())
            if not grown:
                break
            members |= grown
            frontier = grown
        # The box shrinks to whole sites and rows, so that no cell on a site
        # inside it can stick out of it (DPL-0008 in detailed placement).
        x1, y1, x2, y2 = (int(round(v * dbu)) for v in spec["box_um"])
        x1 = x_origin + -(-(x1 - x_origin) // site_w) * site_w
        x2 = x_origin + (x2 - x_origin) // site_w * site_w
        y1 = y_origin + -(-(y1 - y_origin) // row_h) * row_h
        y2 = y_origin + (y2 - y_origin) // row_h * row_h
        region = odb.dbRegion_create(block, spec["name"])
        if region is None:
            sys.exit(f"regions: region {spec['name']} exists already")
        odb.dbBox_create(region, x1, y1, x2, y2)
        region.setRegionType("INCLUSIVE")
        group = odb.dbGroup_create(region, spec["name"])
        for name in sorted(members):
            group.addInst(block.findInst(name))
        total += len(members)
        print(f"regions: {spec['name']} ({x1 / dbu:.3f}, {y1 / dbu:.3f}) to "
              f"({x2 / dbu:.3f}, {y2 / dbu:.3f}) um: {flops} registers and "
              f"{len(members) - flops} cells of their input logic, type {region.getRegionType()}")
    odb.write_db(db, path)
    print(f"regions: {len(regions)} regions, {total} cells")


if __name__ == "__main__":
    main()
