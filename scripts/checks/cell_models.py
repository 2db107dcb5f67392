#!/usr/bin/env python3
"""Writes simulation modules for the LVT and SLVT cells, each an instance of the kit's model of the same cell.

The kit ships models for one threshold only, and all thresholds share their function. Register and latch
outputs get a delay of 1 ps, so that a flop behind a clock tree or a clock gate never sees its neighbour's
new value in the edge's own time step.
"""

import argparse
import sys

import kit_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    files = kit_cells.kit_model_files()
    cells = kit_cells.read_kit_cells(files)
    lines = ["`timescale 1ps/1ps", ""]
    delayed = 0
    for base in sorted(cells):
        cell = cells[base]
        sequential = "SEQ" in cell["file"] and not base.startswith("ICG")
        for threshold in kit_cells.THRESHOLDS:
            ports = ", ".join(cell["ports"])
            lines.append(f"module {base}_ASAP7_75t_{threshold} ({ports});")
            for pin in cell["inputs"]:
                lines.append(f"  input {pin};")
            for pin in cell["outputs"]:
                lines.append(f"  output {pin};")
            if cell["ports"]:
                connections = []
                for pin in cell["inputs"]:
                    connections.append(f".{pin}({pin})")
                for pin in cell["outputs"]:
                    if sequential:
                        lines.append(f"  wire {pin}_model;")
                        lines.append(f"  assign #1 {pin} = {pin}_model;")
                        connections.append(f".{pin}({pin}_model)")
                    else:
                        connections.append(f".{pin}({pin})")
                lines.append(f"  {base}{kit_cells.KIT_SUFFIX} model ({', '.join(connections)});")
                delayed += sequential
            lines.append("endmodule")
            lines.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.output + ".f", "w") as handle:
        handle.write("\n".join(["-v " + path for path in files] + ["-v " + arguments.output, ""]))
    print(f"cell_models: {len(cells)} kit cells, {2 * len(cells)} modules ({delayed} with delayed outputs) in {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
