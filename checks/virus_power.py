#!/usr/bin/env python3
"""Virus power against sustained power."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def read_power(folder, block):
    """Return the run's total power, the hardened blocks' share and its workload text, in mW."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")

    # Take the figure only from a power check that passed
    check = report.get("checks", {}).get("power")
    if check is None:
        raise ReportError(f"{path}: no power check in this run")
    if check.get("status") != "pass":
        raise ReportError(f"{path}: the power check says {check.get('status')}")
    try:
        total = float(check["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{path}: no power_mw figure")
    workload = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")

    # Count the hardened blocks at the power of their own runs
    # instances.tsv lists each copy at 0 W, so the power per copy comes from
    # the check's note and the copies from the table.
    blocks = 0.0
    if block:
        counted = re.compile(rf"each {re.escape(block)} counts with the ([0-9.]+) mW of its own run")
        matches = [counted.search(note) for note in check.get("notes", [])]
        powers = [float(match.group(1)) for match in matches if match]
        if not powers:
            raise ReportError(f"{path}: {block} is not counted at the power of its own run")
        table = Path(folder) / "power" / "instances.tsv"
        try:
            with open(table, newline="") as handle:
                copies = sum(1 for row in csv.DictReader(handle, delimiter="\t") if row.get("cell") == block)
        except OSError as error:
            raise ReportError(f"{table}: {error}")
        if copies == 0:
            raise ReportError(f"{table}: no instance of {block}")
        blocks = copies * powers[0]
    return total, blocks, workload


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="LABEL=VIRUS_FOLDER:SUSTAINED_FOLDER, the sign-off output folders of one level")
    parser.add_argument("--block", action="append", default=[],
                        help="LABEL=CELL, a hardened block whose power is shown apart at that level")
    parser.add_argument("--report", help="file that receives the table as well")
    args = parser.parse_args()
    blocks = dict(entry.split("=", 1) for entry in args.block)

    lines = []
    failed = False

    def emit(line):
        print(line)
        lines.append(line)
    for entry in args.level:
        label, folders = entry.split("=", 1)
        virus_folder, sustained_folder = folders.split(":", 1)
        block = blocks.get(label)
        print(f"virus power: {label}, virus {virus_folder}, sustained {sustained_folder}")
        try:
            virus, virus_blocks, virus_workload = read_power(virus_folder, block)
            sustained, sustained_blocks, sustained_workload = read_power(sustained_folder, block)
        except ReportError as error:
            emit(f"FAIL  {label}: cannot read a figure, {error}")
            failed = True
            continue
        emit(f"      {label} virus:     {virus_workload}")
        emit(f"      {label} sustained: {sustained_workload}")

        # Judge the total, and the level's own cells where blocks are counted apart
        figures = [("total", virus, sustained)]
        if block:
            figures.append((f"without {block}", virus - virus_blocks, sustained - sustained_blocks))
            figures.append((block, virus_blocks, sustained_blocks))
        for name, virus_mw, sustained_mw in figures:
            judged = name != block
            passed = virus_mw > sustained_mw
            verdict = ("PASS" if passed else "FAIL") if judged else "    "
            ratio = f", ratio {virus_mw / sustained_mw:.3f}" if sustained_mw > 0 else ""
            emit(f"{verdict}  {label} {name}: virus {virus_mw:.3f} mW, sustained {sustained_mw:.3f} mW{ratio}")
            if judged and not passed:
                failed = True

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    print("virus power: " + ("FAIL, the virus window must draw more than the sustained run" if failed else
                             "every virus window draws more than the sustained run"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
