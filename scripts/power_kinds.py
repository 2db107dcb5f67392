# usage: python3 scripts/power_kinds.py BUILD [BUILD ...] [--label LABEL ...] [--lef LEF ...] [--instances PATH]

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

# no __pycache__ in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds
from cell_kinds import Fault, KINDS, PHYSICAL, family, list_table, number, square_um, unescape

INSTANCES = "signoff/full/power/instances.tsv"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP = re.compile(r"(SDF|DFF|ASYNC|DHL|DLL)")
CLOCK_KINDS = ["clock top", "clock delay cells", "clock gates", "clock gate copies"]
TREE = "clock tree buffers"
STARTS = ["input port", "flop output", "SRAM output", "other cell"]
ENDS = ["SRAM macro input", "flop scan input (SI)", "flop data input (D)", "other flop pin", "clock gate enable",
        "output port", "other", "mixed"]
TOLERANCE_W = 0.01e-3


def milliwatts(value):
    return f"{value * 1e3:,.1f}"


def threshold(master):
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    return "other"


# lef pins

def read_pins(paths):
    """{master: {pin: direction}} of every macro in the LEFs."""
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fault(f"LEF {path} is missing")
        master = None
        pin = None
        with open(path) as handle:
            for count, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    pins.setdefault(master, {})
                elif master and words[0] == "PIN":
                    if len(words) != 2:
                        raise Fault(f"{path}:{count}: cannot parse PIN line: {line.strip()}")
                    pin = words[1]
                    pins[master].setdefault(pin, None)
                elif pin and words[0] == "DIRECTION":
                    if len(words) < 2:
                        raise Fault(f"{path}:{count}: cannot parse DIRECTION of {master}/{pin}")
                    pins[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
                        pin = None
    return pins


# sign-off power per instance

def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in W, names as sign-off writes them."""
    if not os.path.isfile(path):
        raise Fault(f"instance power {path} is missing")
    power = {}
    with open(path) as handle:
        header = handle.readline()
        if header.rstrip("\n").split("\t") != COLUMNS:
            raise Fault(f"{path}:1: header is not {' '.join(COLUMNS)}: {header.strip()[:120]}")
        for count, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise Fault(f"{path}:{count}: last line has no newline (truncated?): {line[:120]}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Fault(f"{path}:{count}: cannot parse line: {line.strip()[:120]}")
            try:
                values = tuple(float(v) for v in fields[2:])
            except ValueError:
                raise Fault(f"{path}:{count}: cannot parse line: {line.strip()[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Fault(f"{path}:{count}: internal, switching and leakage do not add up to the total: "
                            f"{line.strip()[:120]}")
            if fields[0] in power:
                raise Fault(f"{path}:{count}: instance {fields[0]} appears twice")
            power[fields[0]] = (fields[1],) + values
    if not power:
        raise Fault(f"{path}: holds no instance")
    return power


# final netlist connectivity

class Netlist:
    def __init__(self):
        self.masters = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_ports = set()
        self.output_ports = set()
        self.port_loads = defaultdict(list)
        self.modules = 0


def port_bits(tokens, path, count):
    names = []
    i = 1
    high = low = None
    if i < len(tokens) and tokens[i] == "[":
        if len(tokens) < i + 5 or tokens[i + 2] != ":" or tokens[i + 4] != "]":
            raise Fault(f"{path}:{count}: cannot parse declaration: {' '.join(tokens)[:120]}")
        high, low = int(tokens[i + 1]), int(tokens[i + 3])
        i += 5
    for token in tokens[i:]:
        if token in (",", ";"):
            continue
        if not re.match(r"\\\S+|[A-Za-z_]", token):
            raise Fault(f"{path}:{count}: cannot parse declaration: {' '.join(tokens)[:120]}")
        name = unescape(token)
        if high is None:
            names.append(name)
        else:
            step = 1 if high >= low else -1
            names.extend(f"{name}[{b}]" for b in range(low, high + step, step))
    return names


def reference(tokens, i, path, count):
    """Bits of one connection expression from tokens[i], None for a constant bit, and the next index."""
    token = tokens[i]
    if token == "{":
        bits = []
        i += 1
        while True:
            part, i = reference(tokens, i, path, count)
            bits.extend(part)
            if tokens[i] == ",":
                i += 1
            elif tokens[i] == "}":
                return bits, i + 1
            else:
                raise Fault(f"{path}:{count}: cannot parse concatenation near '{tokens[i]}'")
    if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+", token):
        width = int(token.split("'")[0] or 1)
        return [None] * width, i + 1
    if not re.match(r"\\\S+|[A-Za-z_]", token):
        raise Fault(f"{path}:{count}: cannot parse connection near '{token}'")
    name = unescape(token)
    if tokens[i + 1] == "[":
        if tokens[i + 3] != "]" or not tokens[i + 2].isdigit():
            raise Fault(f"{path}:{count}: part selects are not handled: {name}[{tokens[i + 2]}...")
        return [f"{name}[{tokens[i + 2]}]"], i + 4
    return [name], i + 1


def add_instance(netlist, tokens, pins, path, count):
    master, name = tokens[0], unescape(tokens[1])
    if tokens[2] != "(" or master not in pins:
        raise Fault(f"{path}:{count}: cannot parse instance (or master not in the LEFs): {' '.join(tokens)[:120]}")
    if name in netlist.masters:
        raise Fault(f"{path}:{count}: instance {name} appears twice")
    directions = pins[master]
    netlist.masters[name] = master
    inputs = []
    outputs = []
    i = 3
    while tokens[i] != ")":
        if tokens[i] != "." or tokens[i + 2] != "(":
            raise Fault(f"{path}:{count}: cannot parse the pins of {name} near '{tokens[i]}'")
        pin = tokens[i + 1]
        i += 3
        bits = []
        if tokens[i] != ")":
            bits, i = reference(tokens, i, path, count)
        if tokens[i] != ")":
            raise Fault(f"{path}:{count}: cannot parse pin {pin} of {name}")
        i += 1
        if tokens[i] == ",":
            i += 1
        if not bits:
            continue
        if pin in directions and len(bits) <= 1:
            names = [pin]
        elif f"{pin}[{len(bits) - 1}]" in directions and f"{pin}[0]" in directions:
            names = [f"{pin}[{len(bits) - 1 - b}]" for b in range(len(bits))]
        else:
            raise Fault(f"{path}:{count}: {master} has no pin {pin} of {len(bits)} bits ({name})")
        for pin_name, net in zip(names, bits):
            if net is None:
                continue
            direction = directions[pin_name]
            if direction == "INPUT":
                inputs.append((pin_name, net))
                netlist.loads[net].append((name, pin_name))
            elif direction == "OUTPUT":
                outputs.append((pin_name, net))
                if net in netlist.driver:
                    raise Fault(f"{path}:{count}: net {net} has two drivers, {netlist.driver[net]} and {name}")
                netlist.driver[net] = (name, pin_name)
            else:
                raise Fault(f"{path}:{count}: pin {pin_name} of {name} has direction {direction}")
    if tokens[i + 1] != ";" or len(tokens) != i + 2:
        raise Fault(f"{path}:{count}: cannot parse the end of instance {name}")
    netlist.inputs[name] = inputs
    netlist.outputs[name] = outputs


def read_statement(netlist, tokens, assigns, pins, path, count):
    head = tokens[0]
    if head == "module":
        netlist.modules += 1
    elif head == "input":
        netlist.input_ports.update(port_bits(tokens, path, count))
    elif head == "output":
        netlist.output_ports.update(port_bits(tokens, path, count))
    elif head == "assign":
        left, i = reference(tokens, 1, path, count)
        if tokens[i] != "=":
            raise Fault(f"{path}:{count}: cannot parse assign: {' '.join(tokens)[:120]}")
        right, i = reference(tokens, i + 1, path, count)
        if len(left) != len(right) or tokens[i] != ";":
            raise Fault(f"{path}:{count}: cannot parse assign: {' '.join(tokens)[:120]}")
        assigns.extend(zip(left, right))
    elif head not in ("inout", "wire", "supply0", "supply1"):
        add_instance(netlist, tokens, pins, path, count)


def read_connections(path, pins):
    """Drivers and loads of every net of a flat netlist, read statement by statement."""
    if not os.path.isfile(path):
        raise Fault(f"netlist {path} is missing")
    netlist = Netlist()
    assigns = []
    pending = []
    start = 0
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if not pending:
                start = count
            for match in cell_kinds.VERILOG_TOKEN.finditer(line):
                token = match.group(1)
                if token is None:
                    continue
                if token == "endmodule" and not pending:
                    continue
                pending.append(token)
                if token != ";":
                    continue
                try:
                    read_statement(netlist, pending, assigns, pins, path, start)
                except IndexError:
                    raise Fault(f"{path}:{start}: cannot parse statement: {' '.join(pending)[:120]}")
                pending = []
                start = count
    if pending:
        raise Fault(f"{path}: ends inside a statement (truncated?): {' '.join(pending)[:120]}")
    if netlist.modules != 1:
        raise Fault(f"{path}: a flat netlist of one module is expected, found {netlist.modules}")

    for port in netlist.input_ports:
        if port in netlist.driver:
            raise Fault(f"{path}: input port {port} is also driven by {netlist.driver[port]}")
        netlist.driver[port] = (None, port)
    for port in netlist.output_ports:
        netlist.port_loads[port].append(port)

    # only output ports taken from an internal net or a constant are expected here
    for left, right in assigns:
        if left not in netlist.output_ports or left in netlist.driver or left in netlist.loads:
            raise Fault(f"{path}: assign {left} = {right} is not an output port taken from a net")
        netlist.port_loads.pop(left)
        if right is not None:
            netlist.port_loads[right].append(left)
    return netlist


# one build

def row_of(kind, master, level):
    if kind in ("logic", "rebuilt logic") and FLOP.match(master):
        return "flops"
    if kind == "logic":
        return "logic of the netlist"
    if kind == TREE:
        return f"{TREE}, level {level}"
    if kind == "macros":
        return "SRAM macros"
    return kind


def tree_levels(netlist, tree, kinds):
    """Level of each tree buffer and the kind of the cell that heads its branch."""
    levels = {}
    heads = {}
    for buffer in tree:
        path = []
        cell = buffer
        while cell in tree and cell not in levels:
            if cell in path:
                raise Fault(f"the clock tree buffers loop through {cell}")
            path.append(cell)
            if len(netlist.inputs[cell]) != 1:
                raise Fault(f"clock tree buffer {cell} has {len(netlist.inputs[cell])} connected inputs")
            net = netlist.inputs[cell][0][1]
            if net not in netlist.driver:
                raise Fault(f"the input net {net} of clock tree buffer {cell} has no driver")
            cell = netlist.driver[net][0]
        if cell in levels:
            level, head = levels[cell], heads[cell]
        else:
            level = 0
            head = "input port" if cell is None else kinds[cell]
        for member in reversed(path):
            level += 1
            levels[member] = level
            heads[member] = head
    return levels, heads


def clock_pin(master, pin):
    if master.startswith("fakeram"):
        return pin == "clk"
    return pin == "CLK" and (FLOP.match(master) is not None or master.startswith("ICG"))


def end_class(netlist, end):
    cell, pin = end
    if cell is None:
        return "output port" if pin in netlist.output_ports else "other"
    master = netlist.masters[cell]
    if master.startswith("fakeram"):
        return "SRAM macro input"
    if FLOP.match(master):
        return {"SI": "flop scan input (SI)", "D": "flop data input (D)"}.get(pin, "other flop pin")
    if master.startswith("ICG") and pin == "ENA":
        return "clock gate enable"
    return "other"


def hold_ends(netlist, hold, chain):
    """The pins where each hold cell's chain of layout buffers ends, as (cell, pin) or (None, port or net)."""
    memory = {}

    def ends_of(cell, active):
        if cell in memory:
            return memory[cell]
        if cell in active:
            raise Fault(f"a chain of hold cells and buffers loops through {cell}")
        active.add(cell)
        ends = set()
        for _, net in netlist.outputs[cell]:
            for port in netlist.port_loads.get(net, []):
                ends.add((None, port))
            loads = netlist.loads.get(net, [])
            for load, pin in loads:
                if load in chain:
                    ends |= ends_of(load, active)
                else:
                    ends.add((load, pin))
            if not loads and net not in netlist.port_loads:
                ends.add((None, net))
        if not netlist.outputs[cell]:
            ends.add((None, f"{cell} (no output net)"))
        active.discard(cell)
        memory[cell] = frozenset(ends)
        return memory[cell]

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    return {cell: ends_of(cell, set()) for cell in sorted(hold)}


def chain_start(netlist, cell, chain):
    """What drives the first cell of the chain of layout buffers that holds this hold cell."""
    seen = set()
    while True:
        if cell in seen or len(netlist.inputs[cell]) != 1:
            raise Fault(f"cannot follow the chain of hold cell {cell} back: a loop or {len(netlist.inputs[cell])} "
                        f"connected inputs")
        seen.add(cell)
        net = netlist.inputs[cell][0][1]
        if net not in netlist.driver:
            raise Fault(f"net {net} before hold cell {cell} has no driver")
        driver = netlist.driver[net][0]
        if driver is None:
            return "input port"
        if driver not in chain:
            master = netlist.masters[driver]
            if master.startswith("fakeram"):
                return "SRAM output"
            return "flop output" if FLOP.match(master) else "other cell"
        cell = driver


def analyse(build, design, masters, pins, instances_path):
    flow = cell_kinds.find_flow(build)
    started = time.time()
    power = read_power(os.path.join(build, instances_path))

    components = cell_kinds.read_components(os.path.join(flow, "final", design + ".def"))
    layout = {}
    for name, (master, status) in components.items():
        if status not in cell_kinds.PLACEMENTS:
            raise Fault(f"component {name} of the final DEF is not placed ({status})")
        layout[unescape(name)] = master
    del components
    only_layout = [n for n in layout if n not in power]
    only_power = [n for n in power if n not in layout]
    if only_layout or only_power:
        raise Fault(f"instance power and final DEF disagree: {len(only_layout)} components are not in "
                    f"{instances_path}, such as {only_layout[:3]}, and {len(only_power)} instances are not in "
                    f"the DEF, such as {only_power[:3]}")
    changed = [n for n, m in layout.items() if power[n][0] != m]
    if changed:
        raise Fault(f"{len(changed)} instances have another master in {instances_path} than in the DEF, such as "
                    f"{[(n, layout[n], power[n][0]) for n in changed[:3]]}")

    synthesized = cell_kinds.read_netlist(os.path.join(flow, "synth", design + ".v"))
    kinds = {}
    unclassified = []
    doubles = []
    for name, master in layout.items():
        info = masters.get(master)
        if info is None or info["size"] is None:
            raise Fault(f"master {master} of {name} has no SIZE in the LEFs")
        hits = [kind for kind, _, test in KINDS if test(name, master, info["class"] or "", name in synthesized)]
        if len(hits) == 1:
            kinds[name] = hits[0]
        elif hits:
            doubles.append(f"{name} ({master}): {', '.join(hits)}")
        else:
            unclassified.append(f"{name} ({master})")
    if unclassified or doubles:
        raise Fault(f"{len(unclassified)} cells fall in no kind, such as {unclassified[:5]}, and {len(doubles)} "
                    f"in two or more, such as {doubles[:5]}")

    netlist = read_connections(os.path.join(flow, "final", design + ".v"), pins)
    for name, master in netlist.masters.items():
        if layout.get(name) != master:
            raise Fault(f"instance {name} ({master}) of the final netlist is "
                        + ("not in the final DEF" if name not in layout else f"{layout[name]} in the final DEF"))
    missing = [n for n in layout if n not in netlist.masters and kinds[n] not in PHYSICAL - {"macros"}]
    if missing:
        raise Fault(f"{len(missing)} cells of the final DEF are not in the final netlist, such as {missing[:3]}")

    tree = {n for n, k in kinds.items() if k == TREE}
    levels, heads = tree_levels(netlist, tree, kinds)
    hold = {n for n, k in kinds.items() if k == "hold cells"}
    chain = {n for n in netlist.masters
             if n in hold or (n not in synthesized and cell_kinds.is_buffer_or_inverter(netlist.masters[n]))}
    ends = hold_ends(netlist, hold, chain)
    del synthesized

    result = {
        "rows": defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0]),
        "thresholds": defaultdict(lambda: defaultdict(lambda: [0, 0.0])),
        "levels": defaultdict(lambda: {"count": 0, "power": 0.0, "leaf": 0, "masters": Counter()}),
        "heads": Counter(),
        "leaf": {"count": 0, "power": 0.0, "loads": 0, "most": 0, "masters": Counter()},
        "unloaded tree": 0,
        "ends": defaultdict(lambda: {"cells": 0, "power": 0.0, "endpoints": set()}),
        "sram": defaultdict(lambda: {"cells": 0, "endpoints": set()}),
        "sram pins": Counter(),
        "starts": defaultdict(Counter),
        "others": Counter(),
        "rebuilt flops": 0,
        "gate masters": defaultdict(Counter),
    }
    total = [0.0, 0.0, 0.0, 0.0]
    for name, master in layout.items():
        kind = kinds[name]
        row = row_of(kind, master, levels.get(name))
        values = power[name][1:]
        width, height = masters[master]["size"]
        entry = result["rows"][row]
        entry[0] += 1
        entry[1] += width * height
        for i in range(4):
            entry[2 + i] += values[i]
            total[i] += values[i]
        band = result["thresholds"][row][threshold(master)]
        band[0] += 1
        band[1] += values[3]
        if kind in ("clock gates", "clock gate copies"):
            result["gate masters"][kind][family(master)] += 1
        if kind == "rebuilt logic" and row == "flops":
            result["rebuilt flops"] += 1
        if kind == "macros":
            for pin, direction in pins[master].items():
                if direction == "INPUT" and pin != "clk":
                    result["sram pins"][re.sub(r"\[\d+\]$", "", pin)] += 1

    for buffer in sorted(tree):
        level = result["levels"][levels[buffer]]
        level["count"] += 1
        level["power"] += power[buffer][4]
        level["masters"][family(netlist.masters[buffer])] += 1
        if levels[buffer] == 1:
            result["heads"][heads[buffer]] += 1
        loads = [load for _, net in netlist.outputs[buffer] for load in netlist.loads.get(net, [])]
        ports = [port for _, net in netlist.outputs[buffer] for port in netlist.port_loads.get(net, [])]
        if not loads and not ports:
            result["unloaded tree"] += 1
        if any(clock_pin(netlist.masters[cell], pin) for cell, pin in loads):
            level["leaf"] += 1
            leaf = result["leaf"]
            leaf["count"] += 1
            leaf["power"] += power[buffer][4]
            leaf["loads"] += len(loads) + len(ports)
            leaf["most"] = max(leaf["most"], len(loads) + len(ports))
            leaf["masters"][family(netlist.masters[buffer])] += 1

    for cell, cell_ends in ends.items():
        classes = {end_class(netlist, end) for end in cell_ends}
        name = classes.pop() if len(classes) == 1 else "mixed"
        entry = result["ends"][name]
        entry["cells"] += 1
        result["starts"][name][chain_start(netlist, cell, chain)] += 1
        entry["power"] += power[cell][4]
        groups = set()
        for end in cell_ends:
            end_name = end_class(netlist, end)
            result["ends"][end_name]["endpoints"].add(end)
            if end_name == "SRAM macro input":
                group = re.sub(r"\[\d+\]$", "", end[1])
                groups.add(group)
                result["sram"][group]["endpoints"].add(end)
        if name == "SRAM macro input":
            result["sram"][groups.pop() if len(groups) == 1 else "several pin groups"]["cells"] += 1

    for cell, pin in result["ends"]["other"]["endpoints"]:
        result["others"][f"{family(netlist.masters[cell])}/{pin}" if cell is not None else "no load"] += 1

    listed = sum(power[n][4] for n in power)
    summed = sum(entry[5] for entry in result["rows"].values())
    if abs(summed - listed) > TOLERANCE_W:
        raise Fault(f"the kinds add up to {milliwatts(summed)} mW, {instances_path} to {milliwatts(listed)} mW")
    if abs(sum(total[:3]) - total[3]) > TOLERANCE_W:
        raise Fault(f"internal, switching and leakage add up to {milliwatts(sum(total[:3]))} mW, "
                    f"the total column to {milliwatts(total[3])} mW")
    if sum(level["count"] for level in result["levels"].values()) != len(tree):
        raise Fault("the tree levels do not hold every clock tree buffer")
    if sum(entry["cells"] for entry in result["ends"].values()) != len(hold):
        raise Fault("the endpoint classes do not hold every hold cell")

    result.update(flow=flow, total=total, instances=len(power), netlist=len(netlist.masters), hold=len(hold),
                  tree=len(tree), seconds=time.time() - started)
    return result


# tables

def row_order(results):
    deepest = max([max(r["levels"], default=0) for r in results])
    clock = CLOCK_KINDS + [f"{TREE}, level {n}" for n in range(1, deepest + 1)]
    logic = ["flops", "logic of the netlist", "rebuilt logic", "repair buffers", "hold cells", "port buffers",
             "tie copies", "scan_en tree", "scan lock-up latches"]
    physical = ["taps", "end caps", "fillers", "decaps", "SRAM macros"]
    known = set(logic + clock + physical)
    for result in results:
        strays = [row for row in result["rows"] if row not in known]
        if strays:
            raise Fault(f"rows without a place in the tables: {strays}")
    return logic, clock, physical


def grouped(results, logic, clock, physical, cells):
    """Rows of (title, [per build values]) with the subtotals, cells(result, rows) giving one build's values."""
    rows = []
    for title in logic + clock:
        rows.append((title, [cells(r, [title]) for r in results]))
        if title == clock[-1]:
            rows.append(("**clock network**", [cells(r, clock) for r in results]))
    rows.append(("**placed standard cells**", [cells(r, logic + clock) for r in results]))
    for title in physical:
        rows.append((title, [cells(r, [title]) for r in results]))
    rows.append(("**all instances**", [cells(r, logic + clock + physical) for r in results]))
    return rows


def power_table(results, labels, order):
    def cells(result, rows):
        entries = [result["rows"][row] for row in rows if row in result["rows"]]
        return [number(sum(e[0] for e in entries))] + [milliwatts(sum(e[i] for e in entries)) for i in (2, 3, 4, 5)]

    header = ["Kind"]
    for label in labels:
        header += [f"Cells ({label})", f"Internal mW ({label})", f"Switching mW ({label})",
                   f"Leakage mW ({label})", f"Total mW ({label})"]
    rows = [[title] + sum(values, []) for title, values in grouped(results, *order, cells)]
    return list_table("Sign-off power by kind (the SRAM rows hold no stated macro power)", header, rows)


def area_table(results, labels, order):
    def cells(result, rows):
        entries = [result["rows"][row] for row in rows if row in result["rows"]]
        return [sum(e[0] for e in entries), sum(e[1] for e in entries), sum(e[5] for e in entries)]

    header = ["Kind"]
    for label in labels:
        header += [f"Cells ({label})", f"Area um2 ({label})", f"Power mW ({label})"]
    if len(results) > 1:
        header += [f"Area um2 ({labels[-1]} less {labels[0]})", f"Power mW ({labels[-1]} less {labels[0]})"]
    rows = []
    for title, values in grouped(results, *order, cells):
        row = [title]
        for count, area, watts in values:
            row += [number(count), square_um(area), milliwatts(watts)]
        if len(results) > 1:
            row += [f"{values[-1][1] - values[0][1]:+,.1f}", f"{(values[-1][2] - values[0][2]) * 1e3:+,.1f}"]
        rows.append(row)
    return list_table("Area and power by kind", header, rows)


def threshold_table(results, labels, order):
    def cells(result, rows):
        values = []
        for band in ("LVT", "SLVT", "other"):
            entries = [result["thresholds"][row][band] for row in rows if row in result["thresholds"]]
            values += [number(sum(e[0] for e in entries)), milliwatts(sum(e[1] for e in entries))]
        return values

    header = ["Kind"]
    for label in labels:
        header += [f"LVT cells ({label})", f"LVT mW ({label})", f"SLVT cells ({label})", f"SLVT mW ({label})",
                   f"Other cells ({label})", f"Other mW ({label})"]
    rows = [[title] + sum(values, []) for title, values in grouped(results, *order, cells)]
    return list_table("Sign-off power by threshold (other: the SRAM macros and masters without an L or SL "
                      "suffix)", header, rows)


def masters_text(counter):
    return ", ".join(f"{name} {number(count)}" for name, count in sorted(counter.items(), key=lambda x: (-x[1], x[0])))


def level_tables(results, labels):
    deepest = max([max(r["levels"], default=0) for r in results])
    header = ["Level"]
    for label in labels:
        header += [f"Buffers ({label})", f"Leaf ({label})", f"mW ({label})", f"Masters ({label})"]
    rows = []
    for level in range(1, deepest + 1):
        row = [str(level)]
        for result in results:
            entry = result["levels"].get(level, {"count": 0, "leaf": 0, "power": 0.0, "masters": Counter()})
            row += [number(entry["count"]), number(entry["leaf"]), milliwatts(entry["power"]),
                    masters_text(entry["masters"]) or "-"]
        rows.append(row)
    row = ["**all levels**"]
    for result in results:
        every = Counter()
        for entry in result["levels"].values():
            every.update(entry["masters"])
        row += [number(sum(e["count"] for e in result["levels"].values())),
                number(sum(e["leaf"] for e in result["levels"].values())),
                milliwatts(sum(e["power"] for e in result["levels"].values())), masters_text(every) or "-"]
    rows.append(row)
    text = list_table("Clock tree buffers by level below the planned top, gate or gate copy that heads the branch",
                      header, rows)

    header = ["Figure"] + labels
    leaf = [r["leaf"] for r in results]
    rows = [
        ["leaf buffers (drive a flop, latch, SRAM or clock gate clock pin)"] + [number(e["count"]) for e in leaf],
        ["leaf buffer power mW"] + [milliwatts(e["power"]) for e in leaf],
        ["mean loads per leaf buffer"] + [f"{e['loads'] / e['count']:.1f}" if e["count"] else "-" for e in leaf],
        ["most loads on one leaf buffer"] + [number(e["most"]) for e in leaf],
        ["leaf buffer masters"] + [masters_text(e["masters"]) or "-" for e in leaf],
        ["tree buffers without any load"] + [number(r["unloaded tree"]) for r in results],
        ["clock gate masters"] + [masters_text(r["gate masters"]["clock gates"]) or "-" for r in results],
        ["clock gate copy masters"] + [masters_text(r["gate masters"]["clock gate copies"]) or "-" for r in results],
    ]
    heads = sorted(set().union(*[r["heads"] for r in results]))
    for head in heads:
        rows.append([f"level 1 driven by {head}"] + [number(r["heads"][head]) for r in results])
    text += "\n" + list_table("Leaf clock buffers, clock gates and the cells that drive level 1", header, rows)
    return text


def hold_tables(results, labels):
    header = ["End of the chain"]
    for label in labels:
        header += [f"Hold cells ({label})", f"mW ({label})", f"Endpoints ({label})"]
    rows = []
    for name in ENDS:
        row = [name]
        for result in results:
            entry = result["ends"].get(name, {"cells": 0, "power": 0.0, "endpoints": ()})
            row += [number(entry["cells"]), milliwatts(entry["power"]),
                    number(len(entry["endpoints"])) if name != "mixed" else "-"]
        rows.append(row)
    row = ["**all hold cells**"]
    for result in results:
        row += [number(sum(e["cells"] for e in result["ends"].values())),
                milliwatts(sum(e["power"] for e in result["ends"].values())),
                number(len(set().union(*[e["endpoints"] for e in result["ends"].values()])))]
    rows.append(row)
    text = list_table("Hold cells by the pin where their chain of layout buffers ends (mixed: ends of several "
                      "classes, whose endpoints are counted in their own classes)", header, rows)

    header = ["End of the chain"]
    for label in labels:
        header += [f"From {start} ({label})" for start in STARTS]
    rows = [[name] + [number(r["starts"][name][start]) for r in results for start in STARTS] for name in ENDS]
    text += "\n" + list_table("Hold cells by what drives the start of their chain", header, rows)

    groups = sorted(set().union(*[r["sram pins"] for r in results]))
    header = ["SRAM pin group"]
    for label in labels:
        header += [f"Pins ({label})", f"Pins reached ({label})", f"Hold cells ({label})"]
    rows = []
    for group in groups + ["several pin groups"]:
        row = [group]
        for result in results:
            entry = result["sram"].get(group, {"cells": 0, "endpoints": ()})
            row += [number(result["sram pins"][group]) if group in groups else "-",
                    number(len(entry["endpoints"])) if group in groups else "-", number(entry["cells"])]
        rows.append(row)
    text += "\n" + list_table("Hold cells that end only on SRAM inputs, by pin group", header, rows)

    others = Counter()
    for result in results:
        others.update(result["others"])
    if others:
        header = ["Other endpoint (master family/pin)"] + [f"Endpoints reached ({label})" for label in labels]
        common = sorted(others, key=lambda name: (-others[name], name))[:15]
        rows = [[name] + [number(r["others"][name]) for r in results] for name in common]
        text += "\n" + list_table("Most common endpoints of the class other", header, rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power per instance of flow builds by cell kind.")
    parser.add_argument("builds", nargs="+", metavar="BUILD", help="build folder (holds flow/ and signoff/)")
    parser.add_argument("--label", action="append", default=[], help="column label of each BUILD, in order")
    parser.add_argument("--design", default="hempstead_wde")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell and macro LEF (default: the ASAP7 L and SL cell LEFs and the two fakeram LEFs "
                             "under $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--instances", default=INSTANCES, help=f"power per instance in BUILD (default: {INSTANCES})")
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
            lefs = [os.path.join(home, "platforms", "asap7", "lef", name) for name in cell_kinds.DEFAULT_LEFS]
        masters = cell_kinds.read_lefs(lefs)
        pins = read_pins(lefs)
        results = []
        for build, label in zip(args.builds, labels):
            results.append(analyse(build, args.design, masters, pins, args.instances))
            result = results[-1]
            print(f"power_kinds: {label}: {result['flow']}: {number(result['instances'])} instances, "
                  f"{milliwatts(result['total'][3])} mW, final netlist {number(result['netlist'])} cells, "
                  f"{number(result['tree'])} tree buffers, {number(result['hold'])} hold cells, "
                  f"{result['seconds']:.1f} s", file=sys.stderr)
        order = row_order(results)
    except Fault as fault:
        sys.exit(f"power_kinds: {fault}")
    except OSError as error:
        sys.exit(f"power_kinds: {error}")

    print(power_table(results, labels, order))
    print(level_tables(results, labels))
    print(threshold_table(results, labels, order))
    print(hold_tables(results, labels))
    print(area_table(results, labels, order))

    for result, label in zip(results, labels):
        if result["rebuilt flops"]:
            print(f"power_kinds: {label}: {result['rebuilt flops']} flops of the rebuilt logic are counted as flops",
                  file=sys.stderr)
        standard = [result["thresholds"][row] for row in order[0] + order[1]]
        slvt = sum(band["SLVT"][0] for band in standard)
        cells = sum(band[name][0] for band in standard for name in band)
        print(f"power_kinds: {label}: SLVT {number(slvt)} of {number(cells)} placed standard cells "
              f"({100 * slvt / cells:.2f}%)", file=sys.stderr)
    print(f"power_kinds: {time.time() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
