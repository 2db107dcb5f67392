# usage: python3 scripts/gds_merge.py LYT DEF OUT.gds --lef FILE ... --gds FILE ... [--allow-empty REGEX]

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyt")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default=None)
    args = parser.parse_args()

    for path in [args.lyt, args.def_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: cannot read {path}")

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # The DEF is read with the LEFs given here rather than the technology's relative paths, so that vias and pins
    # land on the platform's layers wherever the DEF lies. The library cells hold the LEF's abstracts so far; the
    # DEF's vias are cells of their own and keep their shapes.
    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros:
            placed[name] = placed.get(name, 0) + 1
    if not placed:
        sys.exit("gds_merge: the DEF places no cell of the LEFs")

    # the cells' own layouts take the place of their abstracts; the SRAMs have none and keep theirs
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in library_cells:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            library_cells.add(cell.name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in placed if name not in library_cells]
    abstract = [name for name in missing if allowed and allowed.fullmatch(name)]
    missing = [name for name in missing if name not in abstract]
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    layout.write(args.output)
    print(f"gds_merge: {top.name}, {sum(placed.values())} instances of {len(placed)} cells, "
          f"{len(abstract)} kept as abstracts ({', '.join(sorted(abstract))}), written to {args.output}")


if __name__ == "__main__":
    main()
