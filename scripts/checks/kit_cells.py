"""Pin directions of the kit's cell models and of the SRAM models."""

import glob
import os
import re

KIT_SUFFIX = "_ASAP7_75t_R"
THRESHOLDS = ("L", "SL")


def kit_model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("cannot run: FLOW_HOME is not set")
    files = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    files.append(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/empty.v"))
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"cannot run: no kit cell models at {path}")
    return files


def read_kit_cells(files):
    """Maps each kit cell's name without its threshold suffix to its inputs, outputs and model file."""
    cells = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            if not name.endswith(KIT_SUFFIX):
                continue
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            order = [pin.strip() for pin in ports.split(",")] if ports else []
            if any(pin not in directions for pin in order):
                raise SystemExit(f"cannot run: ports of {name} in {path} not all declared")
            cells[name[: -len(KIT_SUFFIX)]] = {
                "ports": order,
                "inputs": [pin for pin in order if directions[pin] == "input"],
                "outputs": [pin for pin in order if directions[pin] == "output"],
                "file": path,
            }
    if not cells:
        raise SystemExit("cannot run: no cell models read")
    return cells


def read_macro_models(paths):
    """Maps each SRAM model to its outputs, from ANSI port lists."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
            outputs = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2))
            inputs = re.findall(r"\binput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2))
            macros[match.group(1)] = {"inputs": inputs, "outputs": outputs}
    return macros


def split_master(master):
    """Gives a netlist master's kit name and threshold, or None for a cell that is not the kit's."""
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", master)
    if not match:
        return None
    return match.group(1), match.group(2)
