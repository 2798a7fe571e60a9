#!/usr/bin/env python3
"""A level's released layout in the repository (release/ce_part, release/ce_top).

A level's chain from synthesis to its routed database takes longer than a
working session, and what follows it needs only that database and what was
written with it. A release holds, for one database:

  ce_part (the final database, after the late ECO; make part-release):
    ce_part.odb.xz        the database
    ce_part.v.xz          its netlist
    ce_part.lef           its abstract view
    ce_part_<corner>.lib.xz   its timing views, one a corner
    ce_part_chains.txt    its scan chains
    eco.rpt               the late ECO's report
  ce_top (the routed database, before its ECO; make top-release):
    ce_top.odb.xz         the database
    ce_top.v.xz           its netlist
    5_route_drc.rpt       the detailed route's violations
  and for either:
    MANIFEST.json         the digest of the level's sources and tools, the
                          commit, each file's sha256 (uncompressed), the
                          database's facts (flow/common/release.tcl) and the
                          nets and total capacitance of its extracted SPEF

write   copies a built database's files into the release
check   exits 0 if the release matches the level's sources and tools now, 1
        if not or if it is missing
unpack  writes the release's files into the build folder with their sha256
        checked (make part-restore and top-restore then extract the SPEF,
        and the partition's DEF and GDS, from the database)
facts   compares a 'release facts:' line of a log, and the total capacitance
        of a SPEF, with the manifest's
"""

import argparse
import hashlib
import json
import lzma
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from stage import digest as sources_digest  # noqa: E402

CORNERS = ("slow", "typ", "fast")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def file_sha(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def release_files(level, build):
    """(release name, build path, compressed) of every released file"""
    if level == "ce_top":
        base = os.path.join(build, "results", "asap7", "ce_top", "base")
        return [
            ("ce_top.odb", os.path.join(build, "routed.odb"), True),
            ("ce_top.v", os.path.join(base, "6_final.v"), True),
            ("5_route_drc.rpt", os.path.join(build, "reports", "asap7", "ce_top", "base", "5_route_drc.rpt"),
             False),
        ]
    late = os.path.join(build, "final")
    views = os.path.join(build, "views")
    files = [
        ("ce_part.odb", os.path.join(late, "6_final.odb"), True),
        ("ce_part.v", os.path.join(late, "6_final.v"), True),
        ("ce_part.lef", os.path.join(views, "ce_part.lef"), False),
    ]
    files += [(f"ce_part_{c}.lib", os.path.join(views, f"ce_part_{c}.lib"), True) for c in CORNERS]
    files += [
        ("ce_part_chains.txt", os.path.join(build, "scan", "ce_part_chains.txt"), False),
        ("eco.rpt", os.path.join(late, "eco.rpt"), False),
    ]
    return files


def spef_path(level, build):
    """the extracted SPEF of the released database, in the build folder"""
    if level == "ce_top":
        return os.path.join(build, "results", "asap7", "ce_top", "base", "6_final.spef")
    return os.path.join(build, "final", "6_final.spef")


def read_facts(log):
    with open(log) as handle:
        found = re.findall(r"^release facts: (.*)$", handle.read(), re.M)
    if len(found) != 1:
        raise SystemExit(f"release: FAIL, {len(found)} 'release facts' lines in {log}")
    return found[0].strip()


def spef_total(path):
    """nets and their summed total capacitance in a SPEF"""
    nets, total = 0, 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
    if not nets:
        raise SystemExit(f"release: FAIL, no *D_NET in {path}")
    return nets, total


def source_key(args):
    return sources_digest(args.source, [args.setting])


def write(args):
    missing = [path for _, path, _ in release_files(args.level, args.build) if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"{args.level} release: FAIL, no {', '.join(missing)}")
    os.makedirs(args.release, exist_ok=True)
    for name in os.listdir(args.release):
        os.remove(os.path.join(args.release, name))
    manifest = {
        "generator": f"scripts/release.py write (make {args.level[3:]}-release)",
        "sources": source_key(args),
        "tools": args.setting,
        "commit": subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True,
                                 text=True, check=True).stdout.strip(),
        "facts": read_facts(args.facts),
        "spef": spef_total(spef_path(args.level, args.build)),
        "files": {},
    }
    for name, path, compressed in release_files(args.level, args.build):
        manifest["files"][name] = file_sha(path)
        if compressed:
            with open(path, "rb") as source, lzma.open(os.path.join(args.release, name + ".xz"), "wb",
                                                       preset=6) as target:
                shutil.copyfileobj(source, target, 1 << 24)
        else:
            shutil.copyfile(path, os.path.join(args.release, name))
    with open(os.path.join(args.release, "MANIFEST.json"), "w") as handle:
        json.dump(manifest, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"{args.level} release: written, sources {manifest['sources'][:12]}, facts {manifest['facts']}")


def load(args):
    path = os.path.join(args.release, "MANIFEST.json")
    if not os.path.isfile(path):
        print(f"{args.level} release: none in {args.release}")
        return None
    with open(path) as handle:
        return json.load(handle)


def check(args):
    manifest = load(args)
    if manifest is None:
        return 1
    now = source_key(args)
    if manifest["sources"] != now:
        print(f"{args.level} release: stale, made from sources {manifest['sources'][:12]} "
              f"(commit {manifest['commit'][:7]}), sources now {now[:12]}")
        return 1
    print(f"{args.level} release: matches the sources (commit {manifest['commit'][:7]})")
    return 0


def unpack(args):
    manifest = load(args)
    if manifest is None:
        return 1
    for name, path, compressed in release_files(args.level, args.build):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if compressed:
            with lzma.open(os.path.join(args.release, name + ".xz"), "rb") as source, open(path, "wb") as target:
                shutil.copyfileobj(source, target, 1 << 24)
        else:
            shutil.copyfile(os.path.join(args.release, name), path)
        if file_sha(path) != manifest["files"][name]:
            os.remove(path)
            print(f"{args.level} release: FAIL, {name} does not match its sha256 in the manifest")
            return 1
    print(f"{args.level} release: {len(manifest['files'])} files unpacked into {args.build}")
    return 0


def facts(args):
    manifest = load(args)
    if manifest is None:
        return 1
    found = read_facts(args.facts)
    if found != manifest["facts"]:
        print(f"{args.level} release: FAIL, the rebuilt database reads\n  {found}\nwhere the release reads\n"
              f"  {manifest['facts']}")
        return 1
    # The wires, by the extraction of the rebuilt database against the
    # released one's: the same nets and a total within one part in a million.
    nets, total = spef_total(args.spef)
    want_nets, want_total = manifest["spef"]
    if nets != want_nets or abs(total - want_total) > 1e-6 * want_total:
        print(f"{args.level} release: FAIL, the rebuilt SPEF has {nets} nets of {total:.6f} in all, "
              f"the released database's {want_nets} of {want_total:.6f}")
        return 1
    print(f"{args.level} release: the rebuilt database repeats the release's facts ({found}) "
          f"and its extraction ({nets} nets, {total:.6f} in all against {want_total:.6f})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("write", "check", "unpack", "facts"))
    parser.add_argument("--level", choices=("ce_part", "ce_top"), default="ce_part")
    parser.add_argument("--release", required=True)
    parser.add_argument("--build", help="the level's build folder (write, unpack)")
    parser.add_argument("--source", action="append", default=[], help="a file, folder or glob of the sources")
    parser.add_argument("--setting", default="", help="tool versions, as the stages take them")
    parser.add_argument("--facts", help="a log with one 'release facts:' line")
    parser.add_argument("--spef", help="the rebuilt database's SPEF (facts)")
    args = parser.parse_args()
    if args.action in ("write", "unpack") and not args.build:
        parser.error(f"{args.action} needs --build")
    return {"write": write, "check": check, "unpack": unpack, "facts": facts}[args.action](args) or 0


if __name__ == "__main__":
    sys.exit(main())
