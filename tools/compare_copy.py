import argparse
import itertools
import fnmatch
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--tie-open", action="append", default=[], metavar="CELL/PIN")
parser.add_argument("--merge-gate-copies", action="store_true")
arguments = parser.parse_args()

text = open(arguments.source).read()

# ports
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
for name in arguments.drop_output:
    if name not in ports:
        parser.exit(1, f"{arguments.source}: no port {name}\n")
kept = ",\n    ".join(port for port in ports if port not in arguments.drop_output)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in arguments.drop_output:
    declaration = re.compile(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(name)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2 {name};", text)
    if count != 1:
        parser.exit(1, f"{arguments.source}: {name} is declared {count} times as an output\n")

# open pins tied low
ties = [tie.split("/") for tie in arguments.tie_open]
instance = re.compile(r"^(\s*)(\w+)(\s+(?:\\\S+|\w+)\s*)\((.*?)\);", re.M | re.S)
tied = 0

def tie_open_pins(match):
    global tied
    indent, cell, name, connections = match.groups()
    for pattern, pin in ties:
        if fnmatch.fnmatchcase(cell, pattern) and not re.search(rf"\.{pin}\s*\(", connections):
            connections += f",\n    .{pin}(1'b0)"
            tied += 1
    return f"{indent}{cell}{name}({connections});"

if ties:
    text = instance.sub(tie_open_pins, text)

# Copies of a clock gate (name of the gate, then _north_ or _south_ and a number or two) stand for the gate in
# the proof: each copy's CLK, ENA and SE must carry the gate's own by structure, through buffers and pairs of
# inverters and through logic that the repairs copied, and its GCLK is then joined to the gate's.
merged = 0
if arguments.merge_gate_copies:
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    for match in instance.finditer(text):
        indent, cell, name, connections = match.groups()
        cells[name.strip()] = (cell, {key: net.strip() for key, net in pin.findall(connections)}, match.span())
    # the cell that drives each net through a pin Y, with its function and its inputs
    drivers = {}
    for name, (cell, pins, span) in cells.items():
        if "Y" in pins:
            drivers[pins["Y"]] = (cell, {key: net for key, net in pins.items() if key != "Y"})
        for tie, value in (("H", "1"), ("L", "0")):
            if cell.startswith("TIE") and tie in pins:
                drivers[pins[tie]] = ("TIE" + value, {})

    def source(net):
        """The net behind buffers and inverters, and whether it comes inverted."""
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            if net in joined:
                break
            cell, inputs = drivers[net]
            if not re.match(r"(BUF|INV|CKINV|HB)", cell) or set(inputs) != {"A"}:
                break
            seen.add(net)
            net = inputs["A"]
            inverted ^= cell.startswith(("INV", "CKINV"))
        return joined.get(net, net), inverted

    def function(cell):
        match = re.match(r"([A-Z][A-Za-z0-9]*?)x(p?\d+)", cell)
        return match.group(1) if match else cell

    # Pins that a cell's function lets trade places: all single-letter inputs of AND, OR, NAND, NOR, XOR and XNOR,
    # and the inputs of one group (A1, A2, ...) of the AO, OA, AOI and OAI cells.
    def pin_groups(cell, pins):
        if re.match(r"(AND|OR|NAND|NOR|XOR|XNOR)\d", function(cell)):
            return [sorted(pins)]
        groups = {}
        for key in pins:
            groups.setdefault(re.sub(r"\d+$", "", key) if re.match(r"(AO|OA|AOI|OAI)\d", function(cell)) else key, []).append(key)
        return [sorted(group) for group in groups.values()]

    def same(net_a, net_b, depth=8):
        """True where two nets carry the same function by structure: the same source behind buffers, or cells of
        one function whose inputs are the same, up to trading pins that the function allows."""
        root_a, inverted_a = source(net_a)
        root_b, inverted_b = source(net_b)
        if inverted_a != inverted_b:
            return False
        if root_a == root_b:
            return True
        if depth == 0 or root_a not in drivers or root_b not in drivers:
            return False
        cell_a, inputs_a = drivers[root_a]
        cell_b, inputs_b = drivers[root_b]
        if function(cell_a) != function(cell_b) or set(inputs_a) != set(inputs_b):
            return False
        if re.match(r"(BUF|INV|CKINV|HB|TIE)", cell_a) and function(cell_a).startswith("TIE"):
            return cell_a == cell_b
        for group in pin_groups(cell_a, inputs_a):
            if not any(all(same(inputs_a[pin], inputs_b[other], depth - 1) for pin, other in zip(group, order))
                       for order in itertools.permutations(group)):
                return False
        return True

    # Copies are joined in rounds, so that a copy below a copied gate compares once that gate's copies are joined.
    copy_name = re.compile(r"(.+)_(?:north|south)_\d+(?:_\d+)?$")
    joined = {}
    pending = []
    for name, (cell, pins, span) in cells.items():
        match = copy_name.match(name.lstrip("\\"))
        if not cell.startswith("ICG") or not match:
            continue
        original = "\\" + match.group(1) if name.startswith("\\") else match.group(1)
        if original in cells and cells[original][0].startswith("ICG"):
            pending.append((name, original))
    spans = []
    joins = []
    while pending:
        waiting = []
        for name, original in pending:
            pins = cells[name][1]
            faults = [key for key in ("CLK", "ENA", "SE") if not same(pins[key], cells[original][1][key])]
            if faults:
                waiting.append((name, original, faults[0]))
                continue
            joined[pins["GCLK"]] = source(cells[original][1]["GCLK"])[0]
            spans.append(cells[name][2])
            joins.append(f" assign {pins['GCLK']} = {cells[original][1]['GCLK']};")
        if len(waiting) == len(pending):
            name, original, key = waiting[0]
            parser.exit(1, f"{arguments.source}: {name} takes {key} from {source(cells[name][1][key])[0]}, "
                           f"its gate {original} from {source(cells[original][1][key])[0]}\n")
        pending = [(name, original) for name, original, key in waiting]
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    if joins:
        at = text.rindex("endmodule")
        text = text[:at] + "\n".join(joins) + "\n" + text[at:]
    merged = len(joins)

print(f"{arguments.target}: {len(arguments.drop_output)} outputs dropped, {tied} open pins tied low, "
      f"{merged} gate copies joined to their gates")

open(arguments.target, "w").write(text)
