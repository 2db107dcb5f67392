#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from each scan_out back to its scan_in.

Exits 1 when a chain breaks a rule, 2 when the netlist cannot be read.
"""

import argparse
import os
import re
import sys

import kit_cells

MAX_LENGTH = 800
BUFFER = re.compile(r"(BUF|HB)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")
SCAN_FLOP = re.compile(r"SDFH\w*")
FLOP = re.compile(r"(DFF|SDF)\w*")
LOCKUP = re.compile(r"DLL\w*")
CLOCK_GATE = re.compile(r"ICG\w*")
# first stage of a synchronizer, as the flat netlist names it (u_request_sync.stage[0], u_rst_sync.stage[0])
SYNC_FIRST = re.compile(r"_sync\.stage\[0\]")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def cannot_run(message):
    print(f"scan_chains: cannot run: {message}")
    sys.exit(2)


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: its ports, its instances' pin connections, and its assign aliases."""

    def __init__(self, text, top):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        self.widths = {}
        tokens = tokens_of(text)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and plain(tokens[position + 1]) == top:
                found = True
                end = tokens.index("endmodule", position)
                self.parse_module(tokens[position:end])
                break
            position += 1
        if not found:
            cannot_run(f"no module {top}")

    def parse_module(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            token = tokens[position]
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            if token in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif token == "assign":
                equal = statement.index("=")
                left = self.bits_of(statement[1:equal])
                right = self.bits_of(statement[equal + 1:])
                if len(left) != len(right):
                    cannot_run(f"unparsed assign: {' '.join(statement[:12])}")
                self.alias.update(zip(left, right))
            elif len(statement) >= 3 and statement[2] == "(":
                self.instance(statement)
            else:
                cannot_run(f"unparsed statement: {' '.join(statement[:8])}")
            position = statement_end + 1

    def declare(self, statement):
        kind = statement[0]
        width = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            close = rest.index("]")
            width = (int(rest[1]), int(rest[3]))
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            name = plain(name)
            if width is not None:
                self.widths[name] = width
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def net_of(self, tokens):
        bits = self.bits_of(tokens)
        if len(bits) != 1:
            cannot_run(f"unparsed net: {' '.join(tokens[:12])}")
        return bits[0]

    def bits_of(self, tokens):
        """The nets of a connection, most significant first: a name, a bit, a range, a constant or a concatenation."""
        if tokens and tokens[0] == "{" and tokens[-1] == "}":
            bits = []
            item = []
            depth = 0
            for token in tokens[1:-1] + [","]:
                if token == "," and depth == 0:
                    bits.extend(self.bits_of(item))
                    item = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                item.append(token)
            return bits
        if len(tokens) == 1:
            name = plain(tokens[0])
            if name in self.widths:
                high, low = self.widths[name]
                return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{plain(tokens[0])}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{plain(tokens[0])}[{bit}]" for bit in range(high, low + step, step)]
        cannot_run(f"unparsed net: {' '.join(tokens[:12])}")

    def instance(self, statement):
        master, name = statement[0], plain(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                cannot_run(f"unparsed connection of {name}: {' '.join(statement[position:position + 6])}")
            pin = statement[position + 1]
            close = statement.index(")", position + 3)
            bits = self.bits_of(statement[position + 3:close]) if close > position + 3 else []
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            position = close + 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hempstead_wde")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="chain lengths and parities for the simulation")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        cannot_run(str(error))
    cells = kit_cells.read_kit_cells(kit_cells.kit_model_files())
    macros = kit_cells.read_macro_models(arguments.macro_model)
    netlist = Netlist(text, arguments.top)
    if not netlist.instances:
        cannot_run("the netlist has no instances")

    # drivers of every net, from the cells' output pins
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        kit = kit_cells.split_master(master)
        if kit and kit[0] in cells:
            outputs = cells[kit[0]]["outputs"]
        elif master in macros:
            outputs = macros[master]["outputs"]
        else:
            cannot_run(f"no model of {master} ({name})")
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin in outputs or base in outputs:
                drivers[netlist.resolve(net)] = (name, pin)

    def kind_of(name):
        return kit_cells.split_master(netlist.instances[name][0]) or ("", "")

    # the clock port that each register's clock comes from, through buffers, inverters and clock gates
    def clock_of(name):
        net = netlist.resolve(netlist.instances[name][1].get("CLK", ""))
        for _ in range(200):
            if net in ("clk", "reg_clk"):
                return net
            if net not in drivers:
                return "none"
            driver, _pin = drivers[net]
            base = kind_of(driver)[0]
            pins = netlist.instances[driver][1]
            if BUFFER.fullmatch(base) or INVERTER.fullmatch(base):
                net = netlist.resolve(pins.get("A", ""))
            elif CLOCK_GATE.fullmatch(base):
                net = netlist.resolve(pins.get("CLK", ""))
            else:
                return "none"
        return "none"

    failures = []
    chains = []
    chained = set()
    count = len([net for net in netlist.inputs if re.fullmatch(r"scan_in\[\d+\]", net)])
    if count != arguments.chains:
        failures.append(f"{count} scan_in ports, {arguments.chains} chains expected")
    for chain in range(count):
        out_port = f"scan_out[{chain}]"
        if out_port not in netlist.outputs:
            failures.append(f"chain {chain}: no port {out_port}")
            continue
        net = netlist.resolve(out_port)
        elements = []
        parity = 0
        buffers = 0
        seen = set()
        status = None
        while status is None:
            if net in seen:
                status = f"loops at net {net}"
                break
            seen.add(net)
            if net in netlist.inputs:
                status = "ok" if net == f"scan_in[{chain}]" else f"starts at input {net}"
                break
            if re.fullmatch(r"\d+'[bB][01xXzZ]", net):
                status = f"reaches the constant {net}"
                break
            if net not in drivers:
                status = f"net {net} has no driver"
                break
            driver, pin = drivers[net]
            base = kind_of(driver)[0]
            pins = netlist.instances[driver][1]
            if BUFFER.fullmatch(base):
                buffers += 1
                net = netlist.resolve(pins.get("A", ""))
            elif INVERTER.fullmatch(base):
                buffers += 1
                parity ^= 1
                net = netlist.resolve(pins.get("A", ""))
            elif SCAN_FLOP.fullmatch(base) and pin == "QN":
                elements.append(("flop", driver))
                parity ^= 1
                net = netlist.resolve(pins.get("SI", ""))
            elif LOCKUP.fullmatch(base) and pin == "Q":
                elements.append(("latch", driver))
                net = netlist.resolve(pins.get("D", ""))
            else:
                status = f"reaches {driver} ({netlist.instances[driver][0]}) pin {pin}"
        elements.reverse()
        flops = [name for kind, name in elements if kind == "flop"]
        shared = [name for kind, name in elements if name in chained]
        if shared:
            failures.append(f"chain {chain}: {len(shared)} elements also on another chain, {shared[0]}")
        chained.update(name for kind, name in elements)

        # clock domains along the chain, which may change only at a lock-up latch
        domains = []
        previous = None
        for kind, name in elements:
            clock = clock_of(name)
            if kind == "latch":
                if previous not in (None, clock):
                    failures.append(f"chain {chain}: lock-up latch {name} on {clock} follows a {previous} flop")
                domains.append("latch")
                previous = "latch"
                continue
            if clock == "none":
                failures.append(f"chain {chain}: {name} has no clock from a port")
            if previous not in (None, "latch", clock):
                failures.append(f"chain {chain}: {name} on {clock} follows a {previous} flop without a lock-up latch")
            if not domains or domains[-1] != clock:
                domains.append(clock)
            previous = clock
        if status != "ok":
            failures.append(f"chain {chain}: {status}")
        elif not flops:
            failures.append(f"chain {chain}: no flops")
        else:
            if len(flops) > MAX_LENGTH:
                failures.append(f"chain {chain}: {len(flops)} flops, at most {MAX_LENGTH}")
            if SYNC_FIRST.search(flops[-1]):
                failures.append(f"chain {chain}: ends on a synchronizer's first stage, {flops[-1]}")
        chains.append({
            "chain": chain, "status": status, "flops": len(flops), "latches": len(elements) - len(flops),
            "buffers": buffers, "parity": parity, "first": flops[0] if flops else "-",
            "last": flops[-1] if flops else "-", "domains": " > ".join(domains),
        })

    # every register must be on a chain
    registers = [name for name, (master, _pins) in netlist.instances.items() if FLOP.fullmatch(kind_of(name)[0])]
    unchained = sorted(name for name in registers if name not in chained)
    if unchained:
        failures.append(f"{len(unchained)} of {len(registers)} registers on no chain: {', '.join(unchained[:4])}")

    with open(arguments.report, "w") as handle:
        handle.write(f"Scan chains of {arguments.netlist}\n\n")
        handle.write(f"{len(chains)} chains, {len(registers)} registers, {len(registers) - len(unchained)} chained, "
                     f"longest {max([row['flops'] for row in chains], default=0)} (at most {MAX_LENGTH})\n\n")
        handle.write(f"{'chain':>5} {'flops':>6} {'latches':>7} {'buffers':>7} {'invert':>6}  {'clocks':<28} last flop\n")
        for row in chains:
            handle.write(f"{row['chain']:>5} {row['flops']:>6} {row['latches']:>7} {row['buffers']:>7} "
                         f"{row['parity']:>6}  {row['domains']:<28} {row['last']}\n")
        handle.write("\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")

    # the simulation's table, only from a netlist whose chains all pass
    traced = [row for row in chains if row["status"] == "ok" and row["flops"]]
    if os.path.exists(arguments.table):
        os.remove(arguments.table)
    if not failures:
        with open(arguments.table, "w") as handle:
            lengths = ", ".join(str(row["flops"]) for row in chains)
            parities = ", ".join(str(row["parity"]) for row in chains)
            handle.write(f"localparam int CHAINS = {len(chains)};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit INVERT [CHAINS] = '{{{parities}}};\n")

    print(f"scan_chains: {len(traced)} of {len(chains)} chains traced, lengths "
          f"{min([row['flops'] for row in chains], default=0)} to {max([row['flops'] for row in chains], default=0)}, "
          f"{len(registers) - len(unchained)} of {len(registers)} registers chained")
    for failure in failures[:10]:
        print(f"scan_chains: FAIL {failure}")
    if len(failures) > 10:
        print(f"scan_chains: {len(failures) - 10} more failures in {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, IndexError, KeyError) as error:
        cannot_run(f"{type(error).__name__}: {error}")
