# GDS merge

import argparse
import fnmatch
import os
import re
import sys
import time

import klayout.db as db


def report(message):
    print(f"gds: {message}", flush=True)


def fail(message):
    print(f"gds: FAIL {message}", flush=True)
    return 1


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", action="append", default=[], help="glob of masters that may stay empty")
    parser.add_argument("--top", required=True, help="expected top cell name")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def def_summary(path):
    design = None
    components = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                components = int(words[1])
                break
    return design, components


def def_masters(path):
    masters = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    masters.add(words[2])
    return masters


def def_vias(path):
    keywords = {"(", ")", "NEW", "+", ";", "MASK", "RECT", "VIRTUAL"}
    used = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(("NETS", "SPECIALNETS")):
                inside = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                inside = False
            elif inside and ")" in line:
                words = line.split()
                for previous, word in zip(words, words[1:]):
                    if previous == ")" and word not in keywords:
                        used.add(word)
    return used


def read_cell_layouts(paths):
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        report(f"read {os.path.basename(path)}: {layout.cells()} cells")
        layouts.append(layout)
    return layouts


def main():
    arguments = parse_arguments()
    start = time.time()

    # Load reader options from the technology
    # Replace its LEF list with absolute paths. The list counts from the
    # DEF's folder, and a LEF that is not found costs every via it defines
    # with only a warning.
    technology = db.Technology()
    technology.load(os.path.abspath(arguments.technology))
    options = technology.load_layout_options
    config = options.lefdef_config
    for path in arguments.lef:
        if not os.path.isfile(path):
            return fail(f"missing LEF {path}")
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # Leave out placement blockages and regions
    # The map gives them no layer, so the reader would invent one.
    config.produce_placement_blockages = False
    config.produce_regions = False
    report(f"layer map from {arguments.technology}")

    # Take every master from the cell layouts
    # Mode 2 draws no LEF geometry for any master, so a master without a
    # layout stays an empty cell.
    cell_layouts = read_cell_layouts(arguments.gds)
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    layer_map = config.layer_map.to_string()
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    # Read the routed DEF
    design, component_count = def_summary(arguments.def_file)
    report(f"reading {arguments.def_file} ({design}, {component_count} components)")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    report(f"read in {time.time() - start:.0f} s, {layout.cells()} cells")

    top = layout.top_cell()
    errors = 0

    # Name the layers from the technology's map, such as M1, M1.PIN and V1
    names = {}
    for entry in layer_map.split("\n"):
        match = re.match(r"\s*'?([\w.]+)'?\s*:\s*(\d+)/(\d+)", entry)
        if match:
            names[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    # Draw pins on the drawing layers too
    # The reader puts port shapes on the pin layers only, where the
    # drawn-metal rules do not see them.
    copied = 0
    for name, key in names.items():
        if not name.endswith(".PIN") or name[:-4] not in names:
            continue
        index = layout.find_layer(*key)
        if index is None:
            continue
        region = db.Region(top.shapes(index))
        top.shapes(layout.layer(*names[name[:-4]])).insert(region)
        copied += region.count()
    report(f"copied {copied} pin shapes to the drawing layers")

    # Check the top cell name
    if top.name != arguments.top or design != arguments.top:
        errors += fail(f"top cell is {top.name}, DEF design is {design}, expected {arguments.top}")
    else:
        report(f"top cell {top.name}")

    # Check the masters and empty cells
    masters = def_masters(arguments.def_file)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
    missing = sorted(name for name in masters if layout.cell(name) is None)
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty)]
    if missing:
        errors += fail(f"masters with no cell: {' '.join(missing)}")
    if unexpected:
        errors += fail(f"empty cells: {' '.join(unexpected)}")
    report(f"{len(masters)} masters, empty by choice: {' '.join(sorted(set(empty) - set(unexpected))) or 'none'}")

    # Check the instance count
    # Vias are instances too, so count only placements of masters.
    master_cells = set(layout.cell(name).cell_index() for name in masters if layout.cell(name) is not None)
    instances = sum(1 for instance in top.each_inst() if instance.cell_index in master_cells)
    if instances != component_count:
        errors += fail(f"{instances} placed masters in the top cell, {component_count} components in the DEF")
    else:
        report(f"{instances} placed masters, as in the DEF")

    # Check every via that the DEF uses
    # A via whose definition was not read is dropped with only a warning.
    used_vias = def_vias(arguments.def_file)
    lost_vias = sorted(name for name in used_vias if layout.cell(via_prefix + name) is None or layout.cell(via_prefix + name).is_empty())
    if lost_vias:
        errors += fail(f"vias with no layout: {' '.join(lost_vias)}")
    else:
        report(f"{len(used_vias)} vias used, each with a layout")

    # Check every via layer between the routed metals
    # The reader puts vias in cells of their own, so search below the top
    # with the masters' own layouts left out.
    def routed_count(name):
        key = names.get(name)
        index = layout.find_layer(*key) if key else None
        if index is None:
            return 0
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(master_cells))
        return db.Region(shapes).count()

    metals = [level for level in range(1, 10) if routed_count(f"M{level}") > 0]
    if not metals:
        errors += fail("no routed metal in the top cell")
    else:
        report(f"routed metal M{min(metals)} to M{max(metals)}")
        for level in range(min(metals), max(metals)):
            count = routed_count(f"V{level}")
            if count == 0:
                errors += fail(f"no V{level} shapes in the routing")
            else:
                report(f"V{level}: {count} shapes in the routing")

    # Write the merged layout
    if errors:
        report(f"{errors} check(s) failed, nothing written")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    partial = arguments.out + ".partial"
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(partial, save_options)
    os.replace(partial, arguments.out)
    report(f"wrote {arguments.out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
