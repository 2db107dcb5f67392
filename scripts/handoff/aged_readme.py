#!/usr/bin/env python3
"""Writes the note beside the hand-off copies of the aged set-up: aged_readme.py AGED.tcl OUT.txt SRAM.lib..."""
import hashlib
import os
import re
import sys


def figure(text, pattern):
    found = re.search(pattern, text, re.M)
    if not found:
        print(f"aged_readme: cannot run: no match for {pattern} in the aged set-up")
        sys.exit(2)
    return found.group(1)


def main():
    if len(sys.argv) < 4:
        print("usage: aged_readme.py AGED.tcl OUT.txt SRAM.lib...")
        return 2
    script, output, *views = sys.argv[1:]
    with open(script) as handle:
        text = handle.read()

    early = float(figure(text, r"^set aged_early ([\d.]+)"))
    late = float(figure(text, r"^set aged_late ([\d.]+)"))
    ageing = float(figure(text, r"aged_role eq \"slow\" \? ([\d.]+) : 1\.0"))
    sram_early = float(figure(text, r"set_timing_derate -early -cell_delay ([\d.]+) \$aged_srams"))
    sram_late = float(figure(text, r"set_timing_derate -late -cell_delay \[expr \{([\d.]+) \* \$aged_ageing\}\] \$aged_srams"))
    data_slew = figure(text, r"^set_max_transition (\d+) \[current_design\]")
    clock_slew = figure(text, r"^set_max_transition (\d+) -clock_path")
    trunk = " and ".join(figure(text, r"-clock (M\d+-M\d+)").split("-"))

    lines = [
        "Aged set-up of hempstead_wde",
        "",
        "Every timing run of the block, in the flow and in sign-off, read these files. aged.tcl is sourced by the",
        "constraints of both modes after the clocks. It takes the corner's role from the Tcl variable ::timing_role,",
        "or else from the environment variable SIGNOFF_ROLE, and takes the slow role when neither is set.",
        "",
        f"{'role':<9}{'late cell':>11}{'late net':>10}{'early':>8}{'SRAM early':>12}{'SRAM late':>11}",
    ]
    for role, factor in (("slow", ageing), ("typical", 1.0), ("fast", 1.0)):
        lines.append(f"{role:<9}{late * factor:>11.3f}{late:>10.3f}{early:>8.3f}{sram_early:>12.3f}{sram_late * factor:>11.3f}")
    lines += [
        "",
        f"Maximum transition is {data_slew} ps on data nets and {clock_slew} ps on clock paths. In a routing session the",
        f"script also keeps clock nets above the leaves on {trunk}; timing sessions skip that line.",
        "",
        "The SRAM views below are the kit's views with every power group and leakage figure removed and their timing",
        "unchanged, made at build time from the installed kit by sram_views.tcl (here). The IR-drop and power figures",
        "of the block take the SRAM power as 4 mW per 256x128 and 2.5 mW per 256x64 instead.",
        "",
    ]
    for view in views:
        with open(view, "rb") as handle:
            digest = hashlib.md5(handle.read()).hexdigest()
        lines.append(f"  {os.path.basename(view):<24} md5 {digest}")
    lines += [
        "",
        "At the top level:",
        "",
        "1. Read the SRAM views here in place of the kit's wherever the top times the block flat or reads its",
        "   netlist, so that the block's SRAMs have the timing that it was closed with.",
        "2. Time one corner a session. Set ::timing_role to slow, typical or fast before the constraints, and source",
        "   aged.tcl after the top's clocks in every mode. Its derates and limits then cover the top's own cells too.",
        "3. The Liberty models of the block carry none of these derates. aged.tcl derates their delay arcs like any",
        "   cell's, but their setup and hold arcs would need a -cell_check derate, which it does not set. Flat timing",
        "   with the block's netlist and SPEF is therefore the reference at the top.",
        "",
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"aged_readme: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
