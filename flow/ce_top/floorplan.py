#!/usr/bin/env python3
"""Floorplan of ce_top from the partition's outline.

Run as: openroad -python -exit floorplan.py 1_synth.odb OUT_DIR
Check:  python3 floorplan.py --compare OUT_DIR/power_sources.toml signoff/ce_top.toml
        openroad -python -exit floorplan.py --check floorplan.odb [signoff/ce_top.toml]
"""

import fnmatch
import json
import math
import os
import re
import sys


PARTITION = "ce_part"
COLUMNS = 4
ASPECT = 2.0
CHANNEL = 12.0
# The spine is wider than the column channels. At 12 um its west end, where
# the input slice, stage 0 and the lines from the west margin meet, carried
# about 540 horizontal nets, and the nets that found no room there crossed
# partitions 0 and 4 on M6, which they block (top run f17). The south strip
# gives up the height.
SPINE_CHANNEL = 20.0
MARGIN_WEST = MARGIN_EAST = MARGIN_NORTH = 12.0
MARGIN_SOUTH = 52.0
CORE_INSET = 1.08

# x on the site and M5 grids, y on the rows
X_GRID = 0.432
Y_GRID = 0.27

BUMP_PITCH = 50.0
PAD = 16.0
M9_PITCH = 6.25
M9_WIDTH = 1.6
M8_PITCH = 6.25
M8_WIDTH = 1.6

# routing tracks of the platform: (offset, pitch), the same in x and y
TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048),
          "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
HORIZONTAL = ("M4", "M6")
VERTICAL = ("M3", "M5", "M7")
PIN_DEPTH = 0.5

# The estimate collector's merge stages stand in the south strip, each under
# its column, in a band along the south row: the estimates of both rows cross
# the south-row partition on M7 and enter the chain there, and the chain runs
# east in the strip, clear of the pilot bus in the spine channel (without the
# band, placement pulled the stages into the spine channel, whose horizontal
# tracks then overflowed, runs/ce_top/top_route.rst). The output register
# joins the last column's band, which reaches the east edge.
COLLECTOR_BAND = 20.0
COLLECTOR_FLOPS = r"u_estimate_collector\.g_column\[{column}\]\..*"
COLLECTOR_OUTPUT = r"u_estimate_collector\.output_.*"

# The core_clk side of the test clock controller (the capture request's
# synchronizer and the pulse registers) stands in the middle of the spine,
# where flow/ce_top/htree.tcl clocks it from the top's branch ahead of the
# H-tree taps, so that the pulse reaches the capture gates at the taps in
# less than a period. On the ungated branch in the south-west corner it was
# clocked 627 ps after those gates (runs/ce_top/top_route.rst, run c12).
# Its region fills the spine between the pilot stages of columns 1 and 2. A
# region 40 um wide made global placement diverge (GPL-0305) once the column
# ports and the control logic had regions too (top run f11); 120 um and the
# full gap both converged.
CAPTURE_CONTROL = r"u_clock_control\.(capture_(pulse|second|done)_q|u_capture_request_sync\.).*"
CAPTURE_CONTROL_CLEAR = 2.0

# Each column's pilot stage is a row in the spine channel over the span of
# its partitions' pil_ pins (both rows share the pins' x), so that each bit's
# flops stand at their own pin and every bit crosses each cut of the spine
# once. Only the pilot bus and its stages run along the spine.
PILOT_STAGE = r"u_pilot_spine\.g_column\[{column}\]\..*"
PILOT_PINS = r"pil_.*"
PILOT_STAGE_MARGIN = 2.0
# One row at each edge of the channel stays out of the stage regions. The
# scan stitch puts its enable buffers and chain repeaters at the middle of
# the flops they serve, and the detailed placer may not leave them in a
# region, so they need free rows within its reach (DPL-0036 in top run s1).
PILOT_STAGE_CLEAR = 0.27

# Each column's port stands at the foot of the channel west of its column
# (the west margin for column 0), where the channel meets the south strip;
# its partitions' control pins face that channel further up. The register
# file, the BIST controller, the TAP and the AHB slave stand in the south
# strip under column 0, next to their ports on the south edge. The buses
# between them then run east in the strip and turn up the channels. Placed
# freely, ports 0 and 3 spread over two channels and the control logic sat
# east of partition 0, whose pins face west, so buses and repair's repeaters
# crossed the partitions, where no horizontal layer is free (top run f10:
# 9,347 of 10,528 overflowing cells). With the ports beside the south
# partition's pins (f11) the buses from port to port still took a trunk
# across the partitions at the pins' height (M4 and M6 overflow of 16,490).
COLUMN_PORT = r"g_column\[{column}\]\.u_column_port\..*"
# The core reset reaches each column through a relay and then copies beside
# the logic they reset (rtl/top/ce_top.sv). The relay and the copy for the
# column port and collector stage stand in the port's region, the copy for
# the spine stage in the stage's region, and the estimate output register's
# copy with that register. With one copy for both the port and the spine
# stage, placed in the channel between them, column 3's copy missed setup to
# the spine stage by 135 ps at global route (top run f22): its wire served
# some 40 gates from the south strip to the spine.
COLUMN_RESET = [r"column_relay_rst_n\[{column}\].*", r"column_core_rst_n\[{column}\].*"]
SPINE_RESET = r"spine_rst_n\[{column}\].*"
EAST_RESET = r"east_rst_n.*"
SOUTH_RESET = [r"south_relay_rst_n.*", r"south_rst_n.*"]
CONTROL = [r"u_register_file\..*", r"u_bist_control\..*", r"u_tap\..*", r"u_ahb_slave\..*"]
CHANNEL_CLEAR = 1.08
COLUMN_PORT_RISE = 25.0



def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def on_grid(value, layer):
    offset, pitch = TRACKS[layer]
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def pin_span(master, dbu, pattern):
    """Least and greatest x (um) of the master's pins whose name matches pattern."""
    xs = [(box.xMin() + box.xMax()) / 2 / dbu for mterm in master.getMTerms()
          if re.fullmatch(pattern, mterm.getName()) for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    if not xs:
        raise SystemExit(f"the partition has no pin matching {pattern}")
    return min(xs), max(xs)


def signal_pins(master, dbu):
    """Centres of the master's signal pin shapes: (layer, x, y) in um."""
    found = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in TRACKS:
                    continue
                found.append((layer.getName(), (box.xMin() + box.xMax()) / 2 / dbu,
                              (box.yMin() + box.yMax()) / 2 / dbu))
    return found


def aligned_below(start, grid, fits, floor):
    """Last multiple of grid at or below start, and above floor, for which fits(value) holds."""
    value = math.floor(start / grid + 1e-9) * grid
    while value > floor + 1e-9:
        if fits(value):
            return value
        value -= grid
    raise SystemExit(f"no place below {start:.3f} um puts the partition's pins on the tracks")


def aligned(start, grid, fits, limit=2000):
    """First multiple of grid at or above start for which fits(value) holds."""
    value = up(start, grid)
    for _ in range(limit):
        if fits(value):
            return value
        value += grid
    raise SystemExit(f"no place from {start:.3f} um puts the partition's pins on the tracks")


def index_of(name):
    numbers = re.findall(r"\d+", name)
    if not numbers:
        raise SystemExit(f"no partition number in instance name {name}")
    return int(numbers[-1])


def compare(generated, configuration):
    """The bump sources in the sign-off configuration must be this floorplan's."""
    import tomllib
    with open(generated, "rb") as handle:
        wanted = tomllib.load(handle)["power"]["sources"]
    with open(configuration, "rb") as handle:
        found = tomllib.load(handle).get("power", {}).get("sources", {})
    if found != wanted:
        print(f"{configuration}: power.sources differ from this floorplan's bumps; "
              f"replace them with the block in {generated}", file=sys.stderr)
        return 1
    return 0


def main():
    import odb

    synth_db, out = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, synth_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # partitions by master
    partitions = [i for i in block.getInsts() if i.getMaster().getName() == PARTITION]
    if len(partitions) != 2 * COLUMNS:
        raise SystemExit(f"expected {2 * COLUMNS} instances of {PARTITION}, found {len(partitions)}")
    partitions.sort(key=lambda inst: index_of(inst.getName()))
    master = partitions[0].getMaster()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu

    # Columns and rows on the site and row grids, at places where every pin
    # of the partition lies on a routing track of the top, upright in the
    # south row and mirrored about X in the north row. Channels are the widest
    # such gap up to CHANNEL, and the south strip (or, for a tall partition,
    # the west and east margins) takes what the 2:1 outline leaves over.
    partition_pins = signal_pins(master, dbu)
    fits_x = lambda x: all(on_grid(x + px, l) for l, px, py in partition_pins if l in VERTICAL)
    fits_south = lambda y: all(on_grid(y + py, l) for l, px, py in partition_pins if l in HORIZONTAL)
    fits_north = lambda y: all(on_grid(y + height - py, l) for l, px, py in partition_pins if l in HORIZONTAL)

    def columns_from(x):
        xs = [aligned(x, X_GRID, fits_x)]
        for _ in range(COLUMNS - 1):
            xs.append(aligned_below(xs[-1] + width + CHANNEL, X_GRID, fits_x, xs[-1] + width))
        return xs

    xs = columns_from(MARGIN_WEST)
    natural_w = up(xs[-1] + width + MARGIN_EAST, X_GRID)
    natural_h = up(MARGIN_SOUTH + 2 * height + SPINE_CHANNEL + MARGIN_NORTH, Y_GRID)
    die_w = natural_w
    die_h = max(natural_h, math.floor(die_w / ASPECT / Y_GRID + 1e-9) * Y_GRID)
    if die_h > die_w / ASPECT + Y_GRID:
        die_w = up(die_h * ASPECT, X_GRID)
        xs = columns_from(MARGIN_WEST + (die_w - natural_w) / 2)
    y_north = aligned_below(die_h - MARGIN_NORTH - height, Y_GRID, fits_north, 0.0)
    y_south = aligned(y_north - SPINE_CHANNEL - height, Y_GRID, fits_south)
    if y_south + height >= y_north:
        raise SystemExit("no spine channel is left between the rows")
    if y_south < MARGIN_SOUTH - 1e-6:
        raise SystemExit(f"south strip of {y_south:.3f} um, less than {MARGIN_SOUTH}")
    spine_lo = y_south + height
    spine_hi = y_north
    spine_y = (spine_lo + spine_hi) / 2
    channels = [xs[k + 1] - xs[k] - width for k in range(COLUMNS - 1)]

    log = [
        f"partition {width:.3f} x {height:.3f} um",
        f"die {die_w:.3f} x {die_h:.3f} um (aspect {die_w / die_h:.2f})",
        f"columns at x = {', '.join(f'{v:.3f}' for v in xs)}",
        f"south row at y = {y_south:.3f}, north row at y = {y_north:.3f} (MX)",
        f"spine channel {spine_lo:.3f} to {spine_hi:.3f} um ({spine_hi - spine_lo:.3f} um)",
        f"column channels {', '.join(f'{c:.3f}' for c in channels)} um",
        f"margins west {xs[0]:.3f}, east {die_w - xs[-1] - width:.3f}, "
        f"north {die_h - y_north - height:.3f}, south {y_south:.3f} um",
    ]

    with open(os.path.join(out, "floorplan.mk"), "w") as f:
        f.write("# written by flow/ce_top/floorplan.py\n")
        f.write(f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}\n")
        f.write(f"export CORE_AREA = {CORE_INSET:.3f} {CORE_INSET:.3f} "
                f"{die_w - CORE_INSET:.3f} {die_h - CORE_INSET:.3f}\n")

    # partitions k and k+4 share column k; the north row is mirrored about X
    with open(os.path.join(out, "partitions.tcl"), "w") as f:
        f.write("# written by flow/ce_top/floorplan.py\n")
        for inst in partitions:
            number = index_of(inst.getName())
            column = number % COLUMNS
            north = number >= COLUMNS
            name = inst.getName()
            f.write(f"place_macro -macro_name {{{name}}} -location {{{xs[column]:.3f} "
                    f"{y_north if north else y_south:.3f}}} -orientation {'MX' if north else 'R0'}\n")
        f.write("foreach inst [[ord::get_db_block] getInsts] {\n"
                f"  if {{[[$inst getMaster] getName] eq \"{PARTITION}\"}} {{ $inst setPlacementStatus FIRM }}\n"
                "}\n")

    # pins by name pattern
    ports = sorted(t.getName() for t in block.getBTerms())

    def group(*patterns):
        found = [p for p in ports if any(fnmatch.fnmatchcase(p, pat) for pat in patterns)]
        return sorted(found, key=bit_order)

    placed = set()
    pins = []

    def edge_pins(names, edge, start, step, layers):
        position = start
        for number, name in enumerate(names):
            if name in placed:
                continue
            layer = layers[number % len(layers)]
            if edge in ("west", "east"):
                y = on_track(position, layer)
                x = 0.0 if edge == "west" else die_w
                pins.append((name, layer, x, y, edge))
            else:
                x = on_track(position, layer)
                y = 0.0 if edge == "south" else die_h
                pins.append((name, layer, x, y, edge))
            placed.add(name)
            position += step

    def centred(count, step, middle):
        return middle - step * (count - 1) / 2

    # pilot stream on the west edge at the spine
    pilot = group("pil_*")
    edge_pins(pilot, "west", centred(len(pilot), 0.192, spine_y), 0.192, ["M4", "M6"])

    # estimate stream on the east edge, south end
    estimate = group("est_*")
    edge_pins(estimate, "east", 4.0, 0.192, ["M4", "M6"])

    # clocks at the southwest corner, then test, scan and AHB along the south edge
    edge_pins(group("core_clk"), "south", 3.0, 1.0, ["M5"])
    edge_pins(group("test_clk"), "south", 5.0, 1.0, ["M5"])
    edge_pins(group("rst_n"), "south", 8.0, 1.0, ["M5"])
    edge_pins(group("tap_*"), "south", 12.0, 0.96, ["M5"])
    edge_pins(group("scan_mode", "scan_en", "scan_in*", "scan_out*"), "south", 20.0, 0.384, ["M5"])
    edge_pins(group("fabric_clk"), "south", 60.0, 1.0, ["M5"])
    edge_pins(group("ahb_*"), "south", 62.0, 0.384, ["M5"])

    missing = [p for p in ports if p not in placed]
    if missing:
        raise SystemExit(f"ports with no place in the floorplan: {' '.join(missing)}")

    with open(os.path.join(out, "pins.tcl"), "w") as f:
        f.write("# written by flow/ce_top/floorplan.py\n")
        for name, layer, x, y, edge in pins:
            size = "{%.3f 0.024}" % PIN_DEPTH if edge in ("west", "east") and layer == "M4" else \
                   "{%.3f 0.032}" % PIN_DEPTH if edge in ("west", "east") else \
                   "{0.024 %.3f}" % PIN_DEPTH
            f.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                    f"-pin_size {size} -force_to_die_boundary\n")

    # bumps: checkerboard on a 50 um pitch, centred on the die
    columns = int((die_w - PAD) // BUMP_PITCH) + 1
    rows = int((die_h - PAD) // BUMP_PITCH) + 1
    bx0 = (die_w - (columns - 1) * BUMP_PITCH) / 2
    by0 = (die_h - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, bx0 + column * BUMP_PITCH, by0 + row * BUMP_PITCH))
    log.append(f"bumps {columns} x {rows} from ({bx0:.3f}, {by0:.3f}), "
               f"{sum(b[0] == 'VDD' for b in bumps)} VDD and {sum(b[0] == 'VSS' for b in bumps)} VSS")

    # M9 (vertical) and M8 (horizontal) straps: under every bump column or row
    # lie straps of both nets, VDD a quarter pitch below the bump centre.
    # pdngen counts a strap offset from the core's corner to the centre of the
    # first strap, and the first strap is VSS.
    m9_vdd = (bx0 - M9_PITCH / 4) % M9_PITCH
    m8_vdd = (by0 - M8_PITCH / 4) % M8_PITCH
    with open(os.path.join(out, "grid.tcl"), "w") as f:
        f.write("# written by flow/ce_top/floorplan.py\n")
        f.write(f"set grid_m9_pitch {M9_PITCH}\nset grid_m9_width {M9_WIDTH}\n")
        f.write(f"set grid_m9_offset {(m9_vdd + M9_PITCH / 2 - CORE_INSET) % M9_PITCH:.4f}\n")
        f.write(f"set grid_m8_pitch {M8_PITCH}\nset grid_m8_width {M8_WIDTH}\n")
        f.write(f"set grid_m8_offset {(m8_vdd + M8_PITCH / 2 - CORE_INSET) % M8_PITCH:.4f}\n")

    # sign-off sources: points on the M9 straps of the bump's net that lie
    # wholly under its pad
    sources = {"VDD": [], "VSS": []}
    for net, bx, by in bumps:
        first = m9_vdd if net == "VDD" else m9_vdd + M9_PITCH / 2
        k = math.ceil((bx - PAD / 2 + M9_WIDTH / 2 - first) / M9_PITCH)
        while first + k * M9_PITCH + M9_WIDTH / 2 <= bx + PAD / 2:
            sx = first + k * M9_PITCH
            for dy in (-6.0, -2.0, 2.0, 6.0):
                sources[net].append((round(sx, 3), round(by + dy, 3)))
            k += 1
    with open(os.path.join(out, "bumps.csv"), "w") as f:
        f.write("net,x_um,y_um,pad_um\n")
        for net, bx, by in bumps:
            f.write(f"{net},{bx:.3f},{by:.3f},{PAD}\n")
    with open(os.path.join(out, "power_sources.toml"), "w") as f:
        f.write("# written by flow/ce_top/floorplan.py\n[power.sources]\n")
        for net, points in sources.items():
            text = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
            f.write(f"{net} = [{text}]\n")

    # placement regions of the collector's merge stages (flow/ce_top/regions.py)
    regions = []
    band_top = y_south - 1.08 - 0.54
    for column in range(COLUMNS):
        east = xs[column] + width if column < COLUMNS - 1 else die_w - CORE_INSET - 1.08
        patterns = [COLLECTOR_FLOPS.format(column=column)] + ([COLLECTOR_OUTPUT, EAST_RESET] if column == COLUMNS - 1 else [])
        regions.append({"name": f"collector_{column}",
                        "box_um": [round(xs[column], 3), round(band_top - COLLECTOR_BAND, 3),
                                   round(east, 3), round(band_top, 3)],
                        "flops": patterns})
        log.append(f"region collector_{column}: x {xs[column]:.3f} to {east:.3f}, "
                   f"y {band_top - COLLECTOR_BAND:.3f} to {band_top:.3f} um")
    pilot_low, pilot_high = pin_span(master, dbu, PILOT_PINS)
    for column in range(COLUMNS):
        x1 = xs[column] + pilot_low - PILOT_STAGE_MARGIN
        x2 = xs[column] + pilot_high + PILOT_STAGE_MARGIN
        y1 = spine_lo + 1.08 + PILOT_STAGE_CLEAR
        y2 = spine_hi - 1.08 - PILOT_STAGE_CLEAR
        regions.append({"name": f"pilot_stage_{column}",
                        "box_um": [round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)],
                        "flops": [PILOT_STAGE.format(column=column), SPINE_RESET.format(column=column)]})
        log.append(f"region pilot_stage_{column}: x {x1:.3f} to {x2:.3f}, y {y1:.3f} to {y2:.3f} um")
    for column in range(COLUMNS):
        west = xs[column - 1] + width if column else CORE_INSET
        x1 = west + CHANNEL_CLEAR
        x2 = xs[column] - CHANNEL_CLEAR
        y1 = band_top - COLLECTOR_BAND
        y2 = y_south + COLUMN_PORT_RISE
        regions.append({"name": f"column_port_{column}",
                        "box_um": [round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)],
                        "flops": [COLUMN_PORT.format(column=column)] + [p.format(column=column) for p in COLUMN_RESET]})
        log.append(f"region column_port_{column}: x {x1:.3f} to {x2:.3f}, y {y1:.3f} to {y2:.3f} um")
    control_top = band_top - COLLECTOR_BAND - CHANNEL_CLEAR
    regions.append({"name": "control",
                    "box_um": [round(xs[0], 3), round(CORE_INSET + CHANNEL_CLEAR, 3),
                               round(xs[0] + width, 3), round(control_top, 3)],
                    "flops": CONTROL + SOUTH_RESET})
    log.append(f"region control: x {xs[0]:.3f} to {xs[0] + width:.3f}, y {CORE_INSET + CHANNEL_CLEAR:.3f} to "
               f"{control_top:.3f} um")
    capture_west = xs[1] + pilot_high + PILOT_STAGE_MARGIN + CAPTURE_CONTROL_CLEAR
    capture_east = xs[2] + pilot_low - PILOT_STAGE_MARGIN - CAPTURE_CONTROL_CLEAR
    regions.append({"name": "capture_control",
                    "box_um": [round(capture_west, 3), round(spine_lo + 1.08, 3),
                               round(capture_east, 3), round(spine_hi - 1.08, 3)],
                    "flops": [CAPTURE_CONTROL]})
    log.append(f"region capture_control: x {capture_west:.3f} to {capture_east:.3f}, "
               f"y {spine_lo + 1.08:.3f} to {spine_hi - 1.08:.3f} um")
    with open(os.path.join(out, "regions.json"), "w") as f:
        json.dump({"generator": "flow/ce_top/floorplan.py", "regions": regions}, f, indent=1)

    log.append(f"{len(pins)} pins placed, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS source points")
    print("\n".join(log))


def check(path, configuration="signoff/ce_top.toml"):
    """Hold a floorplanned or placed top to the plan. Every line says PASS or FAIL."""
    import odb

    failures = []

    def report(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_w, die_h = die.dx() / dbu, die.dy() / dbu
    slack = 1e-3

    # outline
    aspect = die_w / die_h
    report("outline", abs(aspect - ASPECT) <= 0.005 * ASPECT,
           f"{die_w:.3f} x {die_h:.3f} um, {die_w * die_h / 1e6:.4f} mm2, aspect {aspect:.3f}")

    # partitions: two rows of four, the north row mirrored about X
    parts = [i for i in block.getInsts() if i.getMaster().getName() == PARTITION]
    boxes = {i.getName(): i.getBBox() for i in parts}
    rows = sorted({b.yMin() for b in boxes.values()})
    south = sorted((i for i in parts if i.getBBox().yMin() == rows[0]), key=lambda i: i.getBBox().xMin())
    north = sorted((i for i in parts if i.getBBox().yMin() == rows[-1]), key=lambda i: i.getBBox().xMin())
    shape_ok = (len(parts) == 2 * COLUMNS and len(rows) == 2 and len(south) == COLUMNS
                and [i.getBBox().xMin() for i in south] == [i.getBBox().xMin() for i in north])
    orient_ok = all(i.getOrient() == "R0" for i in south) and all(i.getOrient() == "MX" for i in north)
    fixed_ok = all(i.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for i in parts)
    report("partitions", shape_ok and orient_ok and fixed_ok,
           f"{len(parts)} in {len(rows)} rows, south " + " ".join(f"{i.getName()} {i.getOrient()}" for i in south)
           + ", north " + " ".join(f"{i.getName()} {i.getOrient()}" for i in north)
           + f", {'fixed' if fixed_ok else 'not all fixed'}")
    if not shape_ok:
        print(f"check_floorplan ce_top: FAIL ({', '.join(failures)})")
        return 1

    # channels and margins
    gaps = [(south[k + 1].getBBox().xMin() - south[k].getBBox().xMax()) / dbu for k in range(COLUMNS - 1)]
    spine = (north[0].getBBox().yMin() - south[0].getBBox().yMax()) / dbu
    report("channels", all(0 < g <= CHANNEL + slack for g in gaps) and 0 < spine <= SPINE_CHANNEL + slack,
           f"columns {', '.join(f'{g:.3f}' for g in gaps)} um, at most {CHANNEL}, "
           f"spine {spine:.3f} um, at most {SPINE_CHANNEL}")
    margins = {"west": south[0].getBBox().xMin() / dbu, "east": (die.xMax() - south[-1].getBBox().xMax()) / dbu,
               "north": (die.yMax() - north[0].getBBox().yMax()) / dbu, "south": south[0].getBBox().yMin() / dbu}
    least = {"west": MARGIN_WEST, "east": MARGIN_EAST, "north": MARGIN_NORTH, "south": MARGIN_SOUTH}
    report("margins", all(margins[k] >= least[k] - X_GRID for k in margins),
           ", ".join(f"{k} {v:.3f}" for k, v in margins.items()) + " um, at least "
           + ", ".join(f"{k} {v}" for k, v in least.items()))

    # pins: edge by group, layers M2 to M7
    corner = 0.1 * die_w
    rules = [("pil_*", "west", lambda x, y: south[0].getBBox().yMax() / dbu - 40 <= y <= north[0].getBBox().yMin() / dbu + 40),
             ("est_*", "east", lambda x, y: y <= south[0].getBBox().yMin() / dbu),
             ("core_clk", "south", lambda x, y: x <= corner),
             ("test_clk", "south", lambda x, y: x <= corner),
             ("*", "south", lambda x, y: True)]
    wrong = []
    layers = [l.getName() for l in block.getTech().getLayers() if l.getType() == "ROUTING"]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, where = next((e, w) for pattern, e, w in rules if fnmatch.fnmatchcase(name, pattern))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
                side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                        else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
                layer = box.getTechLayer().getName()
                if side != edge or not where(x, y) or not layers.index("M2") <= layers.index(layer) <= layers.index("M7"):
                    wrong.append(f"{name} {side} {layer} ({x:.1f}, {y:.1f})")
        if not list(bterm.getBPins()):
            wrong.append(f"{name} unplaced")
    report("pins", not wrong, f"pilot west at the spine, estimates east below the south row, clocks at the "
           f"southwest corner, the rest south, all on M2 to M7" + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))

    # supply: M8 and M9 carry the grid and nothing else
    high = [n.getName() for n in block.getNets() if n.getSigType() not in ("POWER", "GROUND")
            for sw in n.getSWires() for w in sw.getWires() if w.getTechLayer().getName() in ("M8", "M9")]
    grid = {n.getName(): sorted({w.getTechLayer().getName() for sw in n.getSWires() for w in sw.getWires()
                                 if w.getTechLayer() is not None and w.getTechLayer().getType() == "ROUTING"})
            for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")}
    report("grid", not high and all({"M7", "M8", "M9"} <= set(v) for v in grid.values()) and len(grid) == 2,
           "; ".join(f"{k} on {' '.join(v)}" for k, v in sorted(grid.items())))

    # sign-off's source points on their own net's M9 straps
    import tomllib
    with open(configuration, "rb") as f:
        sources = tomllib.load(f)["power"]["sources"]
    for net in ("VDD", "VSS"):
        straps = [(w.xMin(), w.yMin(), w.xMax(), w.yMax()) for sw in block.findNet(net).getSWires()
                  for w in sw.getWires() if not w.isVia() and w.getTechLayer().getName() == "M9"]
        off = [(x, y) for layer, x, y in sources.get(net, [])
               if layer != "M9" or not any(x0 <= round(x * dbu) <= x1 and y0 <= round(y * dbu) <= y1
                                           for x0, y0, x1, y1 in straps)]
        report(f"sources {net}", bool(sources.get(net)) and not off,
               f"{len(sources.get(net, [])) - len(off)} of {len(sources.get(net, []))} points of {configuration} "
               f"on {net}'s M9 straps" + (f"; off: {off[:3]}" if off else ""))

    print(f"check_floorplan ce_top: {'FAIL' if failures else 'PASS'}"
          + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


if __name__ == "__main__":
    if sys.argv[1] == "--compare":
        sys.exit(compare(sys.argv[2], sys.argv[3]))
    if sys.argv[1] == "--check":
        sys.exit(check(*sys.argv[2:4]))
    main()
