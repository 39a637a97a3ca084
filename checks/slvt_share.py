#!/usr/bin/env python3
"""SLVT share of the final netlists."""

import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^(?P<function>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
ENGINE = "brotli_engine"
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class NetlistError(Exception):
    pass


def read_instances(path, module):
    """Return a Counter of masters instantiated in one module of a netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    # Drop comments and attributes
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    # Find the module body
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"{path}: no module {module}")
    body = match.group(1)

    # Classify each statement
    masters = Counter()
    statements = body.split(";")
    for number, statement in enumerate(statements[1:], start=2):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise NetlistError(f"{path}: statement {number} of {module} not understood: {statement[:80]!r}")
        masters[found.group("master")] += 1
    return masters


def classify(masters, path, allow_engine):
    """Split the masters into standard cells by flavour, physical cells, macros and engines."""
    counts = Counter()
    for master, number in masters.items():
        cell = STANDARD_CELL.match(master)
        if PHYSICAL_ONLY.match(master):
            counts["physical"] += number
        elif cell:
            counts[cell.group("flavour")] += number
        elif MACRO.match(master):
            counts["macro"] += number
        elif allow_engine and master == ENGINE:
            counts["engine"] += number
        else:
            raise NetlistError(f"{path}: unknown master {master} ({number} instances)")
    return counts


def share(counts):
    standard = counts["R"] + counts["L"] + counts["SL"]
    if standard == 0:
        raise NetlistError("no standard cells counted")
    return standard, 100.0 * counts["SL"] / standard


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist of brotli_encoder")
    parser.add_argument("--engine", required=True, help="final netlist of brotli_engine")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()

    try:
        print(f"slvt-share: reading {arguments.engine}", flush=True)
        engine = classify(read_instances(arguments.engine, ENGINE), arguments.engine, False)
        print(f"slvt-share: reading {arguments.top}", flush=True)
        top = classify(read_instances(arguments.top, "brotli_encoder"), arguments.top, True)
        if top["engine"] == 0:
            raise NetlistError(f"{arguments.top}: no {ENGINE} instance")

        # Count both levels, each engine copy at the engine's count
        copies = top["engine"]
        both = Counter({key: top[key] + copies * engine[key] for key in ("R", "L", "SL", "physical", "macro")})
        rows = []
        for level, counts in (("brotli_engine", engine), ("brotli_encoder, own cells", top),
                              (f"both levels, top plus {copies} engines", both)):
            standard, percent = share(counts)
            rows.append((level, standard, counts["SL"], percent, counts["physical"], counts["macro"]))
    except NetlistError as error:
        print(f"slvt-share: FAIL, {error}", flush=True)
        return 1

    # Print the table
    lines = [f"{'level':40} {'cells':>8} {'SLVT':>8} {'share':>7} {'limit':>7} {'physical':>9} {'SRAMs':>6}"]
    failed = False
    for level, standard, slvt, percent, physical, macros in rows:
        verdict = "ok" if percent <= arguments.limit else "FAIL"
        failed |= verdict != "ok"
        lines.append(f"{level:40} {standard:8d} {slvt:8d} {percent:6.2f}% {arguments.limit:6.2f}% {physical:9d} {macros:6d}  {verdict}")
    lines.append("Standard cells only; physical-only cells (taps, fillers, decaps) and SRAMs are left out of both counts.")
    lines.append(f"slvt-share: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
