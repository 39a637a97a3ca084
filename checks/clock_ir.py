#!/usr/bin/env python3
# Clock-cell IR drop over both levels

import argparse
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Cells that carry a clock, with their clock input and output
CLOCK_CELLS = (
    ("ICG", "gate", "CLK", "GCLK"),
    ("BUF", "buffer", "A", "Y"),
    ("HB", "buffer", "A", "Y"),
    ("INV", "inverter", "A", "Y"),
)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_modules(path):
    """Return each module's instances, pin connections and net aliases."""
    tokens = TOKEN.findall(Path(path).read_text())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = plain(tokens[position + 1])
        instances = {}
        aliases = []
        statement = []
        position += 2
        while position < len(tokens) and tokens[position] != "endmodule":
            token = tokens[position]
            position += 1
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] == "assign" and len(statement) >= 4:
                equals = statement.index("=")
                aliases.append(("".join(plain(t) for t in statement[1:equals]),
                                "".join(plain(t) for t in statement[equals + 1:])))
            elif (len(statement) > 3 and statement[2] == "(" and statement[0] not in
                    ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")):
                pins = {}
                index = 3
                while index < len(statement):
                    if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
                        pin = statement[index + 1]
                        depth = 1
                        end = index + 3
                        while end < len(statement) and depth:
                            depth += {"(": 1, ")": -1}.get(statement[end], 0)
                            end += 1
                        pins[pin] = "".join(plain(t) for t in statement[index + 3:end - 1])
                        index = end
                    else:
                        index += 1
                instances[plain(statement[1])] = (statement[0], pins)
            statement = []
        modules[name] = (instances, aliases)
        position += 1
    return modules


def top_module(modules):
    used = {cell for instances, _ in modules.values() for cell, _ in instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise RuntimeError(f"expected one top module, found {tops}")
    return tops[0]


def trace_clock_cells(instances, aliases, ports):
    """Follow the clock nets from the ports through buffers, inverters and gates."""
    loads = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, cell, pin))
    joined = {}
    for left, right in aliases:
        joined.setdefault(left, []).append(right)
        joined.setdefault(right, []).append(left)

    found = {}
    pending = list(ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        following = list(joined.get(net, []))
        for instance, cell, pin in loads.get(net, []):
            for prefix, kind, clock_in, clock_out in CLOCK_CELLS:
                if cell.startswith(prefix) and pin == clock_in:
                    found[instance] = (cell, kind)
                    output = instances[instance][1].get(clock_out)
                    if output:
                        following.append(output)
                    break
        for other in following:
            if other not in seen:
                seen.add(other)
                pending.append(other)
    return found


def read_voltages(folder, net, supply):
    """Return the worst drop of each instance on one rail, in volts."""
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    worst = {}
    highest = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            highest = volts if highest is None else max(highest, volts)
            drop = supply - volts if net == "VDD" else volts
            name = plain(row["Instance"])
            if drop > worst.get(name, float("-inf")):
                worst[name] = drop
    if not worst:
        raise RuntimeError(f"{path} holds no instance")
    if net == "VDD" and highest > supply + 0.0005:
        raise RuntimeError(f"{path} reaches {highest:.4f} V, above the {supply} V supply: another corner?")
    print(f"clock ir: read {len(worst)} instances from {path}")
    return worst


def percent(volts, supply):
    return 100.0 * volts / supply


def print_table(title, rows, limit):
    print(f"\n{title} (limit {limit:.2f}% a rail)")
    print(f"{'instance':58} {'cell':24} {'copy':10} {'VDD %':>7} {'VSS %':>7}")
    for row in rows[:10]:
        print(f"{row['instance'][:58]:58} {row['cell'][:24]:24} {row['copy']:10} "
              f"{row['vdd']:7.3f} {row['vss']:7.3f}")


def main():
    parser = argparse.ArgumentParser(description="Adds the top's drop at each engine copy to the engine's drop at its cells.")
    parser.add_argument("--engine", required=True, help="the engine's sign-off output folder")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--engine-cell", default="brotli_engine")
    parser.add_argument("--engine-clocks", default="clk")
    parser.add_argument("--top-clocks", default="clk,axil_clk")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--clock-limit", type=float, default=1.6, help="percent a rail at clock cells")
    parser.add_argument("--limit", type=float, default=2.4, help="percent a rail at every cell")
    arguments = parser.parse_args()
    supply = arguments.supply

    # Find the clock cells of each level
    engine_modules = read_modules(Path(arguments.engine) / "layout" / "final.v")
    engine_instances, engine_aliases = engine_modules[top_module(engine_modules)]
    engine_clock = trace_clock_cells(engine_instances, engine_aliases, arguments.engine_clocks.split(","))
    top_modules = read_modules(Path(arguments.top) / "layout" / "final.v")
    top_instances, top_aliases = top_modules[top_module(top_modules)]
    top_clock = trace_clock_cells(top_instances, top_aliases, arguments.top_clocks.split(","))
    copies = sorted(name for name, (cell, _) in top_instances.items() if cell == arguments.engine_cell)
    for level, found in (("engine", engine_clock), ("top", top_clock)):
        kinds = [kind for _, kind in found.values()]
        print(f"clock ir: {level} has {len(found)} clock cells, {kinds.count('buffer')} buffers, "
              f"{kinds.count('inverter')} inverters and {kinds.count('gate')} gates")
    if not engine_clock or not top_clock:
        raise RuntimeError("a level has no clock cell on its clock ports")
    if not copies:
        raise RuntimeError(f"the top has no {arguments.engine_cell} instance")
    print(f"clock ir: engine copies {', '.join(copies)}")

    # Read both rails of both levels
    engine_drop = {net: read_voltages(arguments.engine, net, supply) for net in ("VDD", "VSS")}
    top_drop = {net: read_voltages(arguments.top, net, supply) for net in ("VDD", "VSS")}
    for instances, drops, level in ((engine_clock, engine_drop, "engine"), (top_clock, top_drop, "top")):
        missing = [name for name in instances if name not in drops["VDD"] or name not in drops["VSS"]]
        if missing:
            raise RuntimeError(f"{len(missing)} {level} clock cells have no voltage, such as {missing[0]}")

    # Take the worst drop at each copy's pins
    # The engine was analysed with every landing at the supply, so lowering
    # all of them to the worst one bounds the drop at each of its cells.
    copy_drop = {}
    for copy in copies:
        if copy not in top_drop["VDD"] or copy not in top_drop["VSS"]:
            raise RuntimeError(f"the top's voltage files have no row for {copy}")
        copy_drop[copy] = {net: top_drop[net][copy] for net in ("VDD", "VSS")}
        print(f"clock ir: top drop at {copy}'s pins, VDD {percent(copy_drop[copy]['VDD'], supply):.3f}%, "
              f"VSS {percent(copy_drop[copy]['VSS'], supply):.3f}%")

    # Add the levels at every cell
    clock_rows = []
    all_rows = []
    for copy in copies:
        for name, vdd in engine_drop["VDD"].items():
            vss = engine_drop["VSS"].get(name)
            if vss is None:
                continue
            row = {
                "instance": f"{copy}/{name}",
                "cell": engine_instances.get(name, ("",))[0],
                "copy": copy,
                "vdd": percent(vdd + copy_drop[copy]["VDD"], supply),
                "vss": percent(vss + copy_drop[copy]["VSS"], supply),
            }
            all_rows.append(row)
            if name in engine_clock:
                clock_rows.append(row)
    for name, vdd in top_drop["VDD"].items():
        if name in copies or name not in top_drop["VSS"]:
            continue
        row = {
            "instance": name,
            "cell": top_instances.get(name, ("",))[0],
            "copy": "top",
            "vdd": percent(vdd, supply),
            "vss": percent(top_drop["VSS"][name], supply),
        }
        all_rows.append(row)
        if name in top_clock:
            clock_rows.append(row)

    # Judge each rail
    status = 0
    for title, rows, limit in (("Worst clock cells", clock_rows, arguments.clock_limit),
                               ("Worst cells", all_rows, arguments.limit)):
        rows.sort(key=lambda row: max(row["vdd"], row["vss"]), reverse=True)
        print_table(title, rows, limit)
        over = [row for row in rows if max(row["vdd"], row["vss"]) > limit]
        worst = rows[0]
        verdict = "FAIL" if over else "PASS"
        print(f"{verdict}  {title.lower()}: {max(worst['vdd'], worst['vss']):.3f}% at {worst['instance']} "
              f"(at most {limit:.2f}%), {len(over)} of {len(rows)} over")
        if over:
            status = 1
    print(f"FIGURE clock_ir_pct {max(max(row['vdd'], row['vss']) for row in clock_rows):.3f}")
    print("clock ir: " + ("every cell within its limit" if status == 0 else "limit missed"))
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        print(f"clock ir: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
