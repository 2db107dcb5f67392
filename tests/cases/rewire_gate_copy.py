# Writes a copy of a netlist in which the first copy of a clock gate takes its enable from the scan enable port.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
copy = re.search(r"^\s*ICG\w+\s+\\?\S+_(?:north|south)_\d+(?:_\d+)?\s*\((.*?)\);", text, re.M | re.S)
if not copy:
    sys.exit(f"{source}: no clock gate copy")
connections = re.sub(r"\.ENA\s*\([^)]*\)", ".ENA(scan_en)", copy.group(1), count=1)
text = text[:copy.start(1)] + connections + text[copy.end(1):]
open(target, "w").write(text)
print(f"{target}: the enable of the first gate copy is scan_en")
