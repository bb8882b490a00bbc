#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : copy hand-off views and write their manifest
# =============================================================================

import argparse
import csv
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys

FIELDS = ["level", "kind", "corner_or_mode", "file", "bytes", "sha256", "commit", "dirty",
          "database", "database_date", "log", "log_date", "note"]


def stamp(path):
    if not path or path == "-" or not os.path.exists(path):
        return ""
    when = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return when.strftime("%Y-%m-%d %H:%M:%S UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def extraction_corners(rules):
    with open(rules) as stream:
        return len(re.findall(r"^DensityModel\s+\d+", stream.read(), re.MULTILINE))


# Own shapes and child instances of the cell, and how often it is placed
def cell_layout(gds, name):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(gds)
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    if index is None:
        return None
    cell = layout.cell(index)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), sum(1 for _ in cell.each_parent_inst())


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views and write MANIFEST.csv.")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--view", nargs=7, action="append", default=[],
                        metavar=("LEVEL", "KIND", "CORNER", "SOURCE", "NAME", "DATABASE", "LOG"),
                        help="one view; DATABASE and LOG may be '-'")
    parser.add_argument("--rules", help="extraction rules of the kit, for the SPEF's corner")
    parser.add_argument("--merged", nargs=3, metavar=("TOP_GDS", "CELL", "CELL_GDS"),
                        help="a GDS that must carry the layout of CELL as CELL_GDS has it")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("VIEW", "OTHER"),
                        help="a view that must equal the file the upper level was built with")
    args = parser.parse_args()

    manifest = os.path.join(args.out, "MANIFEST.csv")
    if os.path.exists(manifest):
        os.remove(manifest)

    # Inputs, all checked ahead of any copy
    errors = []
    notes = {}
    for level, kind, corner, source, name, database, log in args.view:
        label = f"{level} {kind} {corner}"
        if not os.path.isfile(source):
            errors.append(f"view {label}: {source} is missing")
        elif os.path.getsize(source) == 0:
            errors.append(f"view {label}: {source} is empty")
        elif database != "-" and not os.path.isfile(database):
            errors.append(f"view {label}: its database {database} is missing")
        elif database != "-" and os.path.getmtime(source) < os.path.getmtime(database):
            errors.append(f"view {label}: {source} is older than its database {database}")

    # A missing or empty view is reported above.
    for view, other in args.same:
        if not (os.path.isfile(view) and os.path.getsize(view) and os.path.isfile(other)):
            continue
        if sha256(view) != sha256(other):
            errors.append(f"view {view} differs from {other}, which the upper level was built with")

    # The kit gives one set of extraction rules. More would need a SPEF each.
    if args.rules:
        count = extraction_corners(args.rules)
        if count != 1:
            errors.append(f"{args.rules} holds {count} extraction corners, and the hand-off writes one SPEF")
        notes["spef"] = "the kit's only extraction corner (rcx_patterns.rules)"

    if args.merged and not errors:
        top_gds, cell, cell_gds = args.merged
        inside = cell_layout(top_gds, cell)
        alone = cell_layout(cell_gds, cell)
        if inside is None or inside[0] + inside[1] == 0:
            errors.append(f"view {top_gds}: cell {cell} has no layout in it")
        elif alone is None or inside[:2] != alone[:2]:
            errors.append(f"view {top_gds}: cell {cell} holds {inside[0]} shapes and {inside[1]} instances, "
                          f"and {cell_gds} {alone[0] if alone else 0} and {alone[1] if alone else 0}")
        else:
            notes["merged"] = f"{cell} layout merged ({inside[2]} placed, {inside[0]} shapes and {inside[1]} cells each)"

    if errors:
        for error in errors:
            print(f"handoff: {error}", file=sys.stderr)
        print(f"handoff: FAILED, {len(errors)} view(s) cannot be written; no manifest", file=sys.stderr)
        return 1

    # Copies
    commit = git("rev-parse", "HEAD")
    dirty = "yes" if git("status", "--porcelain") else "no"
    os.makedirs(args.out, exist_ok=True)
    rows = []
    for level, kind, corner, source, name, database, log in args.view:
        target = os.path.join(args.out, name)
        if os.path.abspath(source) != os.path.abspath(target):
            draft = target + ".draft"
            shutil.copyfile(source, draft)
            os.replace(draft, target)
        if os.path.getsize(target) != os.path.getsize(source) or os.path.getsize(target) == 0:
            print(f"handoff: view {level} {kind} {corner}: {target} was not written whole", file=sys.stderr)
            return 1
        note = []
        if kind == "spef" and "spef" in notes:
            note.append(notes["spef"])
        elif kind == "sdc":
            note.append("generated by scripts/handoff_sdc.tcl")
        elif kind == "gds" and args.merged and os.path.abspath(source) == os.path.abspath(args.merged[0]):
            note.append(notes["merged"])

        # A database copied in from another build folder leaves an older run's log behind.
        if log == "-" or not os.path.isfile(log):
            note.append("no log")
        elif database != "-" and os.path.getmtime(log) < os.path.getmtime(database):
            note.append("log is older than the database")
        rows.append({
            "level": level, "kind": kind, "corner_or_mode": corner, "file": name,
            "bytes": os.path.getsize(target), "sha256": sha256(target),
            "commit": commit, "dirty": dirty,
            "database": database, "database_date": stamp(database),
            "log": log, "log_date": stamp(log), "note": "; ".join(note),
        })

    with open(manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)

    print(f"hand-off of commit {commit[:12]}{' (dirty tree)' if dirty == 'yes' else ''} in {args.out}")
    print(f"{'level':<12} {'kind':<8} {'corner':<8} {'file':<24} {'bytes':>11}  sha256")
    for row in rows:
        print(f"{row['level']:<12} {row['kind']:<8} {row['corner_or_mode']:<8} {row['file']:<24} "
              f"{row['bytes']:>11}  {row['sha256'][:16]}")
    print(f"{len(rows)} views, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
