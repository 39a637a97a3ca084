#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

SRAM_POWER = "estimate: the SRAMs' power comes from their typical-only views"
SRAM_PERIOD = "minimum_period and min_pulse_width come from internal paths, which can pass an SRAM"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, what):
    found = {}
    for value in values or []:
        if "=" not in value:
            raise ValueError(f"{what} wants LEVEL=PATH, not {value}")
        level, path = value.split("=", 1)
        found[level] = Path(path)
    return found


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.split("\n")
    changed = [line[3:] for line in changes if line.strip()]
    return head, changed


def read_run(level, folder, database):
    """Return the sign-off run's verdict and checks, after matching its layout to the hand-off's."""
    report = json.loads((folder / "report.json").read_text())
    inputs = report.get("inputs", {})
    if str(database) not in inputs:
        raise RuntimeError(f"{folder}/report.json names no input {database}")
    if inputs[str(database)] != sha256(database):
        raise RuntimeError(f"{database} has changed since the sign-off run in {folder}")
    ran = sorted(report.get("checks", {}))
    statuses = {name: check.get("status") for name, check in report.get("checks", {}).items()}
    failed = [f"{name} {status}" for name, status in sorted(statuses.items()) if status != "pass"]
    print(f"manifest: {level} sign-off run {folder}, {report.get('verdict')}, checks {', '.join(ran)}")
    return {"folder": str(folder), "verdict": report.get("verdict"), "checks": ran, "failed": failed,
            "figures": report.get("figures", {})}


def estimate(kind, level, sram_ports):
    """Say which figures of a file rest on the typical-only SRAM views."""
    if kind in ("ir_map", "ir_points"):
        return SRAM_POWER
    if kind == "liberty":
        ports = sram_ports.get(level, [])
        if ports:
            return (f"estimate: the arcs of {len(ports)} ports are timed through the typical-only SRAM views "
                    f"({level}_sram_ports.txt); {SRAM_PERIOD}")
        return f"estimate: {SRAM_PERIOD}; no port arc passes an SRAM"
    return "-"


def main():
    parser = argparse.ArgumentParser(description="Names each hand-off file with the sign-off run and commit behind it.")
    parser.add_argument("--handoff", required=True, help="hand-off folder, which holds origins.tsv")
    parser.add_argument("--signoff", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="the sign-off output folder of a level")
    parser.add_argument("--database", action="append", required=True, metavar="LEVEL=DEF",
                        help="the layout that the level's sign-off run read")
    parser.add_argument("--sram-ports", action="append", metavar="LEVEL=FILE",
                        help="the ports of a level whose timing passes an SRAM")
    parser.add_argument("--block-gds", action="append", metavar="LEVEL=GDS",
                        help="a hardened block's GDS, whose run must give the power that its parent's drop counts")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    folders = pairs(arguments.signoff, "--signoff")
    databases = pairs(arguments.database, "--database")
    sram_ports = {level: [line for line in path.read_text().split("\n") if line.strip()]
                  for level, path in pairs(arguments.sram_ports, "--sram-ports").items()}
    head, changed = commit()
    runs = {level: read_run(level, folder, databases[level]) for level, folder in folders.items()}

    # Refuse a parent's drop without its blocks' power
    # Sign-off counts a block's power in its parent only from a run of the
    # block that read the same GDS and measured power. A run of the block's
    # ir check alone does neither, and the parent then counts the block at
    # 0 W without a word.
    for level, gds in pairs(arguments.block_gds, "--block-gds").items():
        report = json.loads((folders[level] / "report.json").read_text())
        if report.get("inputs", {}).get(str(gds)) != sha256(gds) or "power_mw" not in report.get("figures", {}):
            raise RuntimeError(f"the {level} run in {folders[level]} has no power figure for {gds}, "
                               f"so its parent's drop counts it at 0 W; run its whole sign-off, then the parent's")
        for parent, folder in folders.items():
            if parent != level and (folder / "report.json").stat().st_mtime < (folders[level] / "report.json").stat().st_mtime:
                raise RuntimeError(f"the {parent} run in {folder} is older than the {level} run that its drop should count")
        print(f"manifest: {level} counts {report['figures']['power_mw']:.4g} mW in its parent's drop")

    # Describe each file
    rows = []
    for line in (handoff / "origins.tsv").read_text().split("\n"):
        if not line.strip():
            continue
        name, level, kind, source, step = line.split("\t")
        path = handoff / name
        if not path.is_file():
            raise RuntimeError(f"{path} is missing")
        if level not in runs:
            raise RuntimeError(f"{name} belongs to {level}, which has no sign-off run")
        run = runs[level]
        rows.append([name, level, kind, sha256(path), source, step,
                     f"{run['folder']} ({run['verdict']})", head, estimate(kind, level, sram_ports)])
    listed = {row[0] for row in rows}
    unlisted = [str(path.relative_to(handoff)) for path in handoff.rglob("*")
                if path.is_file() and path.name not in ("origins.tsv", "manifest.tsv")
                and str(path.relative_to(handoff)) not in listed]
    if unlisted:
        raise RuntimeError(f"files with no origin: {', '.join(sorted(unlisted))}")

    # Write the manifest
    lines = [f"# Hand-off of brotli_encoder and its engine brotli_engine",
             f"# commit {head}" + (f", with uncommitted changes to {', '.join(changed)}" if changed else ""),
             f"# written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"]
    for level, run in runs.items():
        figures = ", ".join(f"{key} {value:.4g}" for key, value in sorted(run["figures"].items()))
        lines.append(f"# {level}: sign-off run {run['folder']}, verdict {run['verdict']}, checks run "
                     f"{', '.join(run['checks'])}" + (f", not passed {', '.join(run['failed'])}" if run["failed"] else "")
                     + (f"; {figures}" if figures else ""))
    lines.append("\t".join(["file", "level", "kind", "sha256", "source", "made_by", "signoff_run", "commit", "estimate"]))
    lines.extend("\t".join(row) for row in sorted(rows, key=lambda row: row[0]))
    (handoff / "manifest.tsv").write_text("\n".join(lines) + "\n")
    (handoff / "origins.tsv").unlink()
    estimates = sum(1 for row in rows if row[-1].startswith("estimate"))
    print(f"manifest: {len(rows)} files, {estimates} marked as estimates, in {handoff / 'manifest.tsv'}")
    for level, run in runs.items():
        if run["verdict"] != "PASS":
            print(f"manifest: note, the {level} run is {run['verdict']}, not a whole sign-off")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"manifest: cannot write: {error}", file=sys.stderr)
        sys.exit(2)
