#!/usr/bin/env python3
"""Run-time copy of a partition view whose clock pin still carries an untreed
clock net, with the partition's clock budget put in its place.

Run as: python3 part_clock_view.py VIEW.lib SLOW_VIEW.lib OUT.lib

The view's arcs were timed from an ideal clock at the pin, while its clock
tree path gives the untreed net (several ns), which OpenSTA takes off every
output arc when clocks are ideal. The copy follows the convention of
write_timing_model on a block with a tree: the arcs include the insertion
(outputs later, setup earlier and hold later by it) and the clock tree path
states it, so that ideal clocks see the block's own arcs again and propagated
clocks see its flops at the pin's arrival plus the insertion.
"""

import argparse
import re
import sys

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise SystemExit("a Liberty group does not close")


def clock_pin(text, pin):
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if start is None:
        raise SystemExit(f"no pin {pin} in the view")
    return start.start(), group_end(text, start.start())


def tree_path(group, kind):
    found = re.search(rf"timing_type\s*:\s*{kind}\s*;.*?values\s*\(\s*\"({NUMBER})\"", group, re.S)
    if found is None:
        raise SystemExit(f"the clock pin has no {kind}")
    return float(found.group(1))


def shifted(group, tables, offset):
    """The named tables of a timing group, each value moved by offset."""
    def move(values):
        return re.sub(NUMBER, lambda number: f"{float(number.group(0)) + offset:.5f}", values.group(0))

    for table in tables:
        for found in list(re.finditer(rf"\b{table}\s*\([^)]*\)\s*\{{", group))[::-1]:
            end = group_end(group, found.start())
            body = re.sub(r'values\s*\((.*?)\)\s*;', move, group[found.start():end], flags=re.S)
            group = group[:found.start()] + body + group[end:]
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("slow_view", help="the slow corner's view, which the budget is given for")
    parser.add_argument("out")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--latency", type=float, default=250.0, help="ps, pin to flop at the slow corner")
    parser.add_argument("--capacitance", type=float, default=5.0, help="fF, the tree's root buffer and wire")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    with open(args.slow_view) as handle:
        slow = handle.read()
    latest = tree_path(text[slice(*clock_pin(text, args.pin))], "max_clock_tree_path")
    slow_latest = tree_path(slow[slice(*clock_pin(slow, args.pin))], "max_clock_tree_path")

    # A view from a block with a tree is kept as it is.
    if slow_latest <= args.latency:
        print(f"{args.view}: clock tree path {latest:.1f} ps, kept")
        with open(args.out, "w") as handle:
            handle.write(f"/* Copied by flow/ce_top/part_clock_view.py from {args.view} */\n" + text)
        return 0

    # The insertion scales from the slow corner as the untreed net does.
    insertion = args.latency * latest / slow_latest

    # clock pin: the root buffer's input and the insertion as its tree path
    start, end = clock_pin(text, args.pin)
    group = re.sub(rf"(\b(?:rise_|fall_)?capacitance\s*:\s*){NUMBER}", rf"\g<1>{args.capacitance:.4f}",
                   text[start:end])
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        found = re.search(rf"timing_type\s*:\s*{kind}\s*;", group)
        opening = list(re.finditer(r"\btiming\s*\(\s*\)", group[:found.start()]))[-1].start()
        closing = group_end(group, opening)
        body = re.sub(rf'(values\s*\(\s*"){NUMBER}(")', rf"\g<1>{insertion:.5f}\g<2>", group[opening:closing])
        group = group[:opening] + body + group[closing:]
    text = text[:start] + group + text[end:]

    # arcs against the clock pin
    moves = {"rising_edge": (("cell_rise", "cell_fall"), insertion),
             "setup_rising": (("rise_constraint", "fall_constraint"), -insertion),
             "hold_rising": (("rise_constraint", "fall_constraint"), insertion)}
    counts = dict.fromkeys(moves, 0)
    pieces = []
    position = 0
    for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if found.start() < position:
            continue
        end = group_end(text, found.start())
        group = text[found.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', group)
        if kind and related and related.group(1) == args.pin and kind.group(1) in moves:
            tables, offset = moves[kind.group(1)]
            group = shifted(group, tables, offset)
            counts[kind.group(1)] += 1
        pieces.append(text[position:found.start()] + group)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    others = re.findall(rf'related_pin\s*:\s*"?{args.pin}"?\s*;\s*timing_type\s*:\s*(\w+)', text)
    unknown = sorted(set(others) - set(moves) - {"min_clock_tree_path", "max_clock_tree_path"})
    if unknown:
        raise SystemExit(f"{args.view}: no rule for clock arcs of type {', '.join(unknown)}")
    print(f"{args.view}: clock tree path {latest:.1f} ps has no tree; insertion set to {insertion:.1f} ps, "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + " arcs moved", file=sys.stderr)

    with open(args.out, "w") as handle:
        handle.write(f"/* Generated by flow/ce_top/part_clock_view.py from {args.view} */\n")
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
