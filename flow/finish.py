import argparse
import os
import re
import sys

import klayout.db as db


def design_masters(def_file):
    masters = set()
    in_components = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    platform_default = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", default=platform_default)
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    masters = design_masters(args.def_file)
    if not masters:
        sys.exit(f"no components in {args.def_file}")

    # libraries
    # Macro LEFs are taken for the blocks that the DEF places. The fakeram
    # macros have a LEF and no layout in the kit.
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    gds_files = []
    for flavour in args.flavours:
        lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        gds_files.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    macro_lefs = [os.path.join(platform, "lef", f"{master}.lef") for master in sorted(masters)]
    lef_files += [path for path in macro_lefs if os.path.exists(path)]
    for path in lef_files + gds_files:
        if not os.path.exists(path):
            sys.exit(f"missing {path}")

    # layer map
    # The platform's technology file maps LEF and DEF layers to GDS numbers.
    # Every cell is read as a name only, and its layout comes from the kit.
    # Placement blockages and regions would land on layers of their own.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"{len(top_cells)} top cells after reading {args.def_file}")
    top = top_cells[0]
    for path in gds_files:
        layout.read(path)

    # cells of the kit that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            cell.prune_cell()

    # empty cells
    # A macro with no layout stays an empty cell of its own name, which
    # sign-off takes as a black box drawn by its LEF pins. Any other empty
    # cell is a fault.
    black_boxes = []
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty():
            if cell.name.startswith("fakeram"):
                black_boxes.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"cells with no layout: {', '.join(sorted(missing))}")

    layout.write(args.gds)
    print(f"wrote {args.gds}: top {top.name}, {len(used) - 1} cells under it")
    if black_boxes:
        print(f"black boxes with no layout in the kit: {', '.join(sorted(black_boxes))}")


if __name__ == "__main__":
    main()
