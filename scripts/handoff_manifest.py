#!/usr/bin/env python3
"""Write the manifest of a level's hand-off set.

Usage: handoff_manifest.py --level NAME --run TEXT --database ODB --stamp STAMP --out FILE FILE...
"""
import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys

SOURCES = {
    ".gds": "build/{level}/final.gds",
    ".lef": "build/{level}/{level}.lef, flow/abstract.tcl",
    ".v": "build/{level}/final.v (no fill, tap or decap cells)",
    ".physical.v": "build/{level}/final.odb, scripts/handoff_views.tcl",
    ".lib": "build/{level}/{level}_{corner}.lib, flow/abstract.tcl (SDC without driving cells)",
    ".spef": "build/{level}/final_{corner}.spef",
    ".sdc": "build/{level}/final.odb, constraints/{level}.{mode}.sdc, scripts/handoff_views.tcl",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def source_of(level, name):
    stem = name[len(level):]
    corner = next((c for c in ("slow", "typical", "fast") if stem.startswith(f"_{c}.")), "")
    mode = next((m for m in ("func", "shift") if stem == f".{m}.sdc"), "")
    for suffix in (".physical.v", ".gds", ".lef", ".lib", ".spef", ".sdc", ".v"):
        if name.endswith(suffix):
            return SOURCES[suffix].format(level=level, corner=corner, mode=mode)
    sys.exit(f"handoff_manifest: no source known for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--database", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    database = pathlib.Path(options.database)
    if not database.exists():
        sys.exit(f"handoff_manifest: {database} is missing")
    stamp = pathlib.Path(options.stamp)
    stamp_text = stamp.read_text().strip() if stamp.exists() else "absent"
    built = datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc)
    run = options.run or f"finish stage with inputs {stamp_text[:16]}"

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "with uncommitted changes" if changed else "clean"

    rows = []
    for name in options.files:
        path = pathlib.Path(name)
        if not path.exists():
            sys.exit(f"handoff_manifest: {path} is missing")
        rows.append((path.name, path.stat().st_size, sha256(path), source_of(options.level, path.name)))

    width = max(len(row[0]) for row in rows)
    lines = [
        f"level     {options.level}",
        f"run       {run}",
        f"database  {database} written {built:%Y-%m-%d %H:%M} UTC, finish stamp {stamp_text}",
        f"commit    {commit} ({state})",
        "",
        f"{'file':<{width}}  {'bytes':>12}  sha256{' ' * 58}  made from",
    ]
    for name, size, digest, source in rows:
        lines.append(f"{name:<{width}}  {size:>12}  {digest}  {source}")
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
