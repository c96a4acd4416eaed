"""GDS of the final layout: the DEF's wires with the cells' own layouts."""

import argparse
import os
import re
import shutil
import sys

import klayout.db as db


def write_technology(template, lefs, folder):
    # The platform's technology names its LEF by a path that counts from
    # the DEF's folder. A copy in the build folder lists every LEF by its
    # full path, so that no via is lost wherever the DEF lies.
    with open(template) as source:
        text = source.read()
    entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1, flags=re.S)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{os.path.abspath(folder)}</base-path>", text)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(template))
    with open(copy, "w") as target:
        target.write(text)
    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    if properties:
        shutil.copy(os.path.join(os.path.dirname(template), properties.group(1)), folder)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a pattern")
    parser.add_argument("--work", required=True, help="folder for the run-time technology copy")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(write_technology(arguments.technology, arguments.lef, arguments.work))
    options = technology.load_layout_options

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

    # The cells come in from LEF as abstracts. They are emptied and take
    # their drawn layout from the GDS files, matched by name. Vias made
    # from the DEF stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # Only the top cell's tree goes into the output.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty")
            else:
                print(f"gds: error: {cell.name} has no layout in the GDS files")
                errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {arguments.output} not written")

    # No time stamps, so that a rebuild gives the same bytes and the
    # release notes' checksums can be compared.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    output.write(arguments.output, save_options)
    print(f"gds: wrote {arguments.output} with {output.cells()} cells")


if __name__ == "__main__":
    main()
