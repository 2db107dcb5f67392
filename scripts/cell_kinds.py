# usage: python3 scripts/cell_kinds.py BUILD [BUILD ...] [--label LABEL ...] [--lef LEF ...] [--runs]
#
# A cell's kind goes by its name, master and the synthesized netlist, and its stage is the first stage DEF that
# holds it. Every component must fall in exactly one kind, or the script stops with exit status 1.

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

STAGES = "floorplan scan pins pdn place cts stitch grt route eco final"
DEFAULT_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]
# families counted one by one in the family table; other buffers and inverters are summed
# (buffers first, the last two are inverters)
FAMILIES = "BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24 INVx1 INVx2"


class Fault(Exception):
    pass


def unescape(name):
    """A DEF or Verilog name as written, without escapes, so that the two compare."""
    return name.replace("\\", "")


def family(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R|SRAM)$", "", master)


# ---------------------------------------------------------------------------------------------------------------
# LEF: SIZE and CLASS of each master


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fault(f"LEF {path} is missing")
        current = None
        definitions = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    if len(words) != 2:
                        raise Fault(f"{path}:{number}: cannot parse MACRO line: {line.strip()}")
                    current = words[1]
                    masters.setdefault(current, {"size": None, "class": None})
                elif current and words[0] == "END" and len(words) == 2 and words[1] == current:
                    current = None
                elif current and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Fault(f"{path}:{number}: cannot parse SIZE of {current}: {line.strip()}")
                    try:
                        masters[current]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                    except ValueError:
                        raise Fault(f"{path}:{number}: cannot parse SIZE of {current}: {line.strip()}")
                elif current and words[0] == "CLASS" and masters[current]["class"] is None:
                    masters[current]["class"] = " ".join(w for w in words[1:] if w != ";")
    return masters


# ---------------------------------------------------------------------------------------------------------------
# DEF: the COMPONENTS section, streamed

PLACEMENTS = {"PLACED", "FIXED", "COVER"}


def parse_component(tokens, path, number):
    """Name, master and placement status of one component statement, its tokens without the ';'."""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[1] in ("+", ";") or tokens[2] in ("+", ";"):
        raise Fault(f"{path}:{number}: cannot parse component: {' '.join(tokens)[:120]}")
    name, master = tokens[1], tokens[2]
    status = None
    i = 3
    while i < len(tokens):
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise Fault(f"{path}:{number}: cannot parse component {name}: {' '.join(tokens)[:120]}")
        key = tokens[i + 1]
        i += 2
        if key in PLACEMENTS:
            # ( x y ) orient
            if i + 4 >= len(tokens) or tokens[i] != "(" or tokens[i + 3] != ")":
                raise Fault(f"{path}:{number}: cannot parse the place of {name}: {' '.join(tokens)[:120]}")
            try:
                int(tokens[i + 1]), int(tokens[i + 2])
            except ValueError:
                raise Fault(f"{path}:{number}: cannot parse the place of {name}: {' '.join(tokens)[:120]}")
            status = key
            i += 5
        elif key == "UNPLACED":
            status = key
        else:
            # SOURCE, WEIGHT, REGION, EEQMASTER, HALO, ROUTEHALO, PROPERTY, MASKSHIFT...: skip their values
            while i < len(tokens) and tokens[i] != "+":
                i += 1
    return name, master, status


def read_components(path):
    """{name: (master, status)} of the COMPONENTS section of a DEF, checked against its declared count."""
    if not os.path.isfile(path):
        raise Fault(f"DEF {path} is missing")
    components = {}
    declared = None
    statement = []
    start = 0
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            if declared is None:
                if line.lstrip().startswith("COMPONENTS "):
                    words = line.split()
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Fault(f"{path}:{number}: cannot parse the COMPONENTS line: {line.strip()}")
                    declared = int(words[1])
                continue
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("END COMPONENTS"):
                if statement:
                    raise Fault(f"{path}:{start}: component statement has no ';' before END COMPONENTS")
                break
            if not statement:
                start = number
            statement.extend(stripped.split())
            if statement[-1] == ";" or statement[-1].endswith(";"):
                if statement[-1] == ";":
                    statement.pop()
                else:
                    statement[-1] = statement[-1][:-1]
                name, master, status = parse_component(statement, path, start)
                if name in components:
                    raise Fault(f"{path}:{start}: component {name} appears twice")
                components[name] = (master, status)
                statement = []
        else:
            if declared is None:
                raise Fault(f"{path}: no COMPONENTS section (truncated or not a DEF?)")
            raise Fault(f"{path}: ends inside the COMPONENTS section after line {number} (truncated?)")
    if len(components) != declared:
        raise Fault(f"{path}: COMPONENTS declares {declared} components, the section holds {len(components)}")
    return components


# ---------------------------------------------------------------------------------------------------------------
# Verilog: instance names and masters of a flat netlist

VERILOG_TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S)",
    re.S,
)
SKIP_STATEMENTS = {"module", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1",
                   "parameter", "localparam", "defparam", "wand", "wor"}


def read_netlist(path):
    """{name: master} of the cell instances of a flat netlist, names without escapes."""
    if not os.path.isfile(path):
        raise Fault(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    instances = {}
    modules = []
    statement = []
    depth = 0
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(1)
        if token is None:
            continue
        if not statement:
            position = match.start()
        if token == "endmodule" and not statement:
            continue
        statement.append(token)
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            head = statement[0]
            if head == "module":
                modules.append(statement[1] if len(statement) > 1 else "?")
            elif head not in SKIP_STATEMENTS:
                words = statement
                i = 1
                if i < len(words) and words[i] == "#":
                    # parameters: skip the parenthesised list
                    level = 0
                    i += 1
                    while i < len(words):
                        level += words[i] == "("
                        level -= words[i] == ")"
                        i += 1
                        if level == 0:
                            break
                if i + 1 >= len(words) or words[i + 1] != "(" or not re.match(r"\\\S+|[A-Za-z_]", words[i]) \
                        or not re.match(r"\\\S+|[A-Za-z_]", head):
                    line = text.count("\n", 0, position) + 1
                    raise Fault(f"{path}:{line}: cannot parse statement: {' '.join(words)[:120]}")
                name = unescape(words[i])
                if name in instances:
                    line = text.count("\n", 0, position) + 1
                    raise Fault(f"{path}:{line}: instance {name} appears twice")
                instances[name] = head
            statement = []
            depth = 0
    if statement:
        raise Fault(f"{path}: ends inside a statement (truncated?): {' '.join(statement)[:120]}")
    if depth:
        raise Fault(f"{path}: unbalanced parentheses")
    if len(modules) != 1:
        raise Fault(f"{path}: a flat netlist of one module is expected, found {len(modules)}: {modules[:5]}")
    return instances


# ---------------------------------------------------------------------------------------------------------------
# kinds


def is_buffer_or_inverter(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


# (kind, what adds it, test of (name, master, LEF class, in netlist)). Every component must pass exactly one
# test. Names are without escapes. What adds each kind was read from flow/*.tcl and the stage logs of run p10.
KINDS = [
    ("logic", "the synthesized netlist; flops swapped for SDFH at scan, cells sized by every repair",
     lambda n, m, c, net: net and c.startswith("CORE") and not m.startswith("ICG")
     and not c.startswith(("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP"))),
    ("clock gates", "the synthesized netlist; sized and held at cts",
     lambda n, m, c, net: net and m.startswith("ICG")),
    ("clock gate copies", "flow/clock_gates.tcl, one for each part of a band (gate name, band, part)",
     lambda n, m, c, net: not net and m.startswith("ICG") and re.fullmatch(r".+_(north|south)_\d+(_\d+)?", n)),
    ("clock top", "flow/clock_top.tcl (clock_root, clock_level*, clock_crossing*, clock_north_tap*, "
                  "clock_south_tap*, clock_register_*)",
     lambda n, m, c, net: not net and re.fullmatch(r"clock_(root|level\w+|crossing\d+|north_\w+|south_\w+|register_\w+)", n)
     and is_buffer_or_inverter(m)),
    ("clock delay cells", "flow/clock_balance.tcl (clock_delay_*)",
     lambda n, m, c, net: not net and re.fullmatch(r"clock_delay_\d+", n) and is_buffer_or_inverter(m)),
    ("port buffers", "buffer_ports (input*, output*)",
     lambda n, m, c, net: not net and re.fullmatch(r"(input|output)\d+", n) and m.startswith("BUF")),
    ("tie copies", "repair_design, tie fanout (LOAD_n)",
     lambda n, m, c, net: not net and m.startswith("TIE") and re.fullmatch(r".+_\d+", n)),
    ("clock tree buffers", "clock_tree_synthesis (clkbuf_*)",
     lambda n, m, c, net: not net and re.match(r"clk(buf|load|inv)_", n) and is_buffer_or_inverter(m)),
    ("repair buffers", "global_placement -timing_driven, repair_design, repair_timing -setup, "
                       "repair_routed_timing (rebuffer*, load_slew*, wire*)",
     lambda n, m, c, net: not net and re.fullmatch(r"(rebuffer|load_slew|wire|max_cap|max_length|fanout|split|gain)\d+",
                                                    n) and is_buffer_or_inverter(m)),
    ("rebuilt logic", "repair_timing -setup, rebuilt cones of logic (remap*)",
     lambda n, m, c, net: not net and re.fullmatch(r"(remap|clone)\d+", n) and c == "CORE"),
    ("hold cells", "repair_timing -hold, and the hold pass inside repair_timing -setup (hold*)",
     lambda n, m, c, net: not net and re.fullmatch(r"hold\d+", n) and (is_buffer_or_inverter(m) or m.startswith("DLY"))),
    ("scan_en tree", "flow/scan_enable.tcl (scan_en_root, _spine_*, _leaf_*)",
     lambda n, m, c, net: not net and re.fullmatch(r"scan_en_(root|spine_[a-z]+_\d+|leaf_[a-z]+_\d+)", n)
     and m.startswith("BUF")),
    ("scan lock-up latches", "flow/stitch.tcl (scan_lockup_latch)",
     lambda n, m, c, net: not net and re.match(r"scan_lockup_latch", n) and re.match(r"(DLL|DHL)", m)),
    ("taps", "tapcell (TAP_TAPCELL_ROW_*)",
     lambda n, m, c, net: not net and c == "CORE WELLTAP" and n.startswith("TAP_")),
    ("end caps", "tapcell -endcap_master (PHY_EDGE_ROW_*)",
     lambda n, m, c, net: not net and c in ("CORE WELLTAP", "ENDCAP", "CORE ENDCAP") and n.startswith("PHY_EDGE_")),
    ("fillers", "filler_placement, in route and again after each ECO pass",
     lambda n, m, c, net: not net and c == "CORE SPACER" and m.startswith("FILLER")),
    ("decaps", "decap insertion (route.tcl places plain fillers only)",
     lambda n, m, c, net: not net and m.startswith("DECAP")),
    ("macros", "the synthesized netlist (SRAMs); placed by flow/macros.tcl",
     lambda n, m, c, net: c.startswith("BLOCK")),
]
# the kinds whose names the resizer numbers from its one counter, for --runs
RESIZER_KINDS = {"port buffers", "repair buffers", "rebuilt logic", "hold cells"}
# the kinds that the 'placed standard cells' subtotal leaves out
PHYSICAL = {"taps", "end caps", "fillers", "decaps", "macros"}


def find_flow(build):
    for candidate in (os.path.join(build, "flow"), build):
        if os.path.isdir(os.path.join(candidate, "synth")) or os.path.isdir(os.path.join(candidate, "final")):
            return candidate
    raise Fault(f"{build} is not a flow build folder: it holds neither flow/synth nor synth")


def analyse(build, design, stages, masters):
    """Counts of one build's layout: kinds, areas, stages, families, and the generated names' runs."""
    flow = find_flow(build)
    netlist = read_netlist(os.path.join(flow, "synth", design + ".v"))
    netlist_cells = sum(1 for m in netlist.values() if not masters.get(m, {}).get("class", "").startswith("BLOCK"))

    first = {}
    for stage in stages:
        components = read_components(os.path.join(flow, stage, design + ".def"))
        if stage == stages[0]:
            plain_names = {unescape(n) for n in components}
            missing = [name for name in netlist if name not in plain_names]
            if missing:
                raise Fault(f"{len(missing)} instances of the netlist are not in the {stage} DEF, such as "
                            f"{missing[:3]}: the names do not match")
        for name in components:
            first.setdefault(name, stage)
    layout = components  # the last stage's

    area = Counter()
    stage_counts = {kind: Counter() for kind, _, _ in KINDS}
    families = {kind: Counter() for kind, _, _ in KINDS}
    runs = defaultdict(list)
    unclassified = []
    doubles = []
    unplaced = []
    for name, (master, status) in layout.items():
        if status not in PLACEMENTS:
            unplaced.append(name)
            continue
        info = masters.get(master)
        if info is None or info["size"] is None:
            raise Fault(f"master {master} of {name} has no SIZE in the LEFs")
        plain = unescape(name)
        in_netlist = plain in netlist
        lef_class = info["class"] or ""
        hits = [kind for kind, _, test in KINDS if test(plain, master, lef_class, in_netlist)]
        if not hits:
            unclassified.append(f"{name} ({master}, first in {first[name]})")
            continue
        if len(hits) > 1:
            doubles.append(f"{name} ({master}): {', '.join(hits)}")
            continue
        kind = hits[0]
        stage = "synth" if in_netlist else first[name]
        stage_counts[kind][stage] += 1
        width, height = info["size"]
        area[kind] += width * height
        families[kind][family(master)] += 1
        generated = re.fullmatch(r"([a-z_]+?)_?(\d+)", plain)
        if generated and kind in RESIZER_KINDS:
            runs[stage].append((int(generated.group(2)), generated.group(1), kind))
    problems = []
    if unplaced:
        problems.append(f"{len(unplaced)} components of the layout are not placed, such as {unplaced[:3]}")
    if unclassified:
        problems.append(f"{len(unclassified)} cells fall in no kind, such as: " + "; ".join(unclassified[:5]))
    if doubles:
        problems.append(f"{len(doubles)} cells fall in two kinds or more, such as: " + "; ".join(doubles[:5]))
    if problems:
        raise Fault(f"{build}: " + " / ".join(problems))
    return {
        "flow": flow,
        "masters": masters,
        "netlist": netlist,
        "netlist_cells": netlist_cells,
        "layout": layout,
        "counts": {kind: sum(c.values()) for kind, c in stage_counts.items()},
        "area": area,
        "stages": stage_counts,
        "families": families,
        "runs": runs,
    }


# ---------------------------------------------------------------------------------------------------------------
# tables


def number(value):
    return f"{value:,}"


def square_um(value):
    return f"{value:,.1f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for i, cell in enumerate(row):
            lines.append(("   * - " if i == 0 else "     - ") + (str(cell) if str(cell) else ".."))
    return "\n".join(lines) + "\n"


def stage_text(counter, order):
    if not counter:
        return "-"
    keys = sorted(counter, key=lambda s: order.index(s) if s in order else -1)
    if len(keys) == 1:
        return keys[0]
    return ", ".join(f"{s} {number(counter[s])}" for s in keys)


def kinds_table(results, labels, order):
    header = ["Kind"]
    for label in labels:
        header += [f"Cells ({label})", f"Area um2 ({label})"]
    same_stages = all(r["stages"] == results[0]["stages"] for r in results)
    header += ["Stage that adds them"] if same_stages else [f"Stage ({label})" for label in labels]
    header += ["Added by"]
    rows = []

    def add(title, kinds, stages, note):
        row = [title]
        for r in results:
            row += [number(sum(r["counts"][k] for k in kinds)), square_um(sum(r["area"][k] for k in kinds))]
        rows.append(row + stages + [note])

    blank = [""] * (1 if same_stages else len(results))
    for kind, note, _ in KINDS:
        if kind == "taps":
            add("**placed standard cells**", [k for k, _, _ in KINDS if k not in PHYSICAL], blank,
                "the kinds above: all but taps, end caps, fillers, decaps and macros")
        stages = [stage_text(r["stages"][kind], order) for r in results]
        add(kind, [kind], stages[:1] if same_stages else stages, note)
    add("**all components**", [k for k, _, _ in KINDS], blank, "the COMPONENTS section of the layout's DEF")
    title = "Placed cells by kind" + ("" if len(labels) == 1 else ", " + " and ".join(labels))
    return list_table(title, header, rows)


def families_table(result, label):
    names = FAMILIES.split()
    header = ["Kind"] + names[:-2] + ["other BUF"] + names[-2:] + ["other INV", "all"]

    def row_of(title, counter, total):
        other_buf = sum(v for f, v in counter.items() if f.startswith("BUF") and f not in names)
        other_inv = sum(v for f, v in counter.items() if re.match(r"(INV|CKINV)", f) and f not in names)
        values = [counter[n] for n in names[:-2]] + [other_buf] + [counter[n] for n in names[-2:]]
        return [title] + values + [other_inv, total]

    rows = []
    layout = Counter()
    for kind, _, _ in KINDS:
        counter = result["families"][kind]
        if kind in PHYSICAL or not sum(counter.values()):
            continue
        layout.update(counter)
        rows.append(row_of(kind, counter, sum(counter.values())))
    standard = sum(layout.values())
    rows.append(row_of("**placed standard cells**", layout, standard))
    netlist = Counter(family(m) for m in result["netlist"].values()
                      if not result["masters"].get(m, {}).get("class", "").startswith("BLOCK"))
    rows.append(row_of("synthesized netlist", netlist, result["netlist_cells"]))
    change = rows[-2][1:]
    rows.append(["layout less netlist"] + [f"{a - b:+,d}" for a, b in zip(change, rows[-1][1:])])
    rows = [[r[0]] + [v if isinstance(v, str) else number(v) for v in r[1:]] for r in rows]
    return list_table(f"Cells by master family ({label})", header, rows)


def runs_table(result, label, order):
    """Generated names of each stage in index order, as runs of one prefix."""
    rows = []
    for stage in sorted(result["runs"], key=order.index):
        current = None
        for index, prefix, kind in sorted(result["runs"][stage]):
            if current and current[1] == prefix:
                current[3] = index
                current[4] += 1
            else:
                current = [stage, prefix, index, index, 1, kind]
                rows.append(current)
    rows = [[r[0], r[1], number(r[2]), number(r[3]), number(r[4]), r[5]] for r in rows]
    return list_table(f"Generated names of the layout by creation order ({label})",
                      ["Stage", "Name prefix", "First index", "Last index", "Cells", "Kind"], rows)


def reuse_warnings(result, order):
    """The stage column holds only if the resizer never gave a later cell a name that an earlier stage had: its
    counter goes on across sessions, so the indices that each stage adds must lie above those of the stages
    before it."""
    warnings = []
    highest = -1
    for stage in sorted(result["runs"], key=order.index):
        indices = [index for index, _, _ in result["runs"][stage]]
        if min(indices) <= highest:
            warnings.append(f"{stage} adds names numbered from {min(indices)}, at or below {highest} of an earlier "
                            f"stage: a name may have been used again, and the stage column may be wrong")
        highest = max(highest, max(indices))
    return warnings


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a flow build's layout by kind.")
    parser.add_argument("builds", nargs="+", metavar="BUILD", help="flow build folder (holds flow/ or is flow/)")
    parser.add_argument("--label", action="append", default=[], help="column label of each BUILD, in order")
    parser.add_argument("--design", default="hempstead_wde")
    parser.add_argument("--stages", default=STAGES, help=f"stage folders in flow order, the last is the layout "
                                                         f"(default: {STAGES})")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell and macro LEF (default: the ASAP7 L and SL cell LEFs and the two fakeram LEFs "
                             "under $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--runs", action="store_true", help="also print the generated names by creation order")
    args = parser.parse_args()

    started = time.time()
    try:
        if args.label and len(args.label) != len(args.builds):
            raise Fault(f"{len(args.label)} labels for {len(args.builds)} builds: give one --label per build")
        labels = args.label or [os.path.basename(os.path.normpath(b)) for b in args.builds]
        lefs = args.lef
        if not lefs:
            home = os.environ.get("FLOW_HOME")
            if not home:
                raise Fault("FLOW_HOME is not set: give the LEFs with --lef")
            lefs = [os.path.join(home, "platforms", "asap7", "lef", name) for name in DEFAULT_LEFS]
        masters = read_lefs(lefs)
        stages = args.stages.split()
        results = [analyse(build, args.design, stages, masters) for build in args.builds]
    except Fault as fault:
        sys.exit(f"cell_kinds: {fault}")
    except OSError as error:
        sys.exit(f"cell_kinds: {error}")

    order = ["synth"] + stages
    print(kinds_table(results, labels, order))
    for result, label in zip(results, labels):
        print(families_table(result, label))
    if args.runs:
        for result, label in zip(results, labels):
            print(runs_table(result, label, order))
    for result, label in zip(results, labels):
        for warning in reuse_warnings(result, order):
            print(f"cell_kinds: {label}: warning: {warning}", file=sys.stderr)
        standard = sum(result["counts"][k] for k, _, _ in KINDS if k not in PHYSICAL)
        print(f"cell_kinds: {label}: {result['flow']}: netlist {number(len(result['netlist']))} instances "
              f"({number(result['netlist_cells'])} standard cells), layout {number(len(result['layout']))} "
              f"components, {number(standard)} placed standard cells", file=sys.stderr)
    print(f"cell_kinds: {time.time() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
