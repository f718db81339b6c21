"""Copy a netlist with its scan ports turned into internal wires, for the equivalence check against the RTL.

Scan inputs are tied to 0, which is safe only because the check holds scan_en at 0.
"""

import re
import sys

SCAN = re.compile(r"scan_(in|out)\b")
DECLARATION = re.compile(r"^(\s*)(input|output)(\s+(?:\[[^\]]*\]\s*)?)(scan_(?:in|out))\s*;", re.M)

source, target = sys.argv[1:3]
text = open(source).read()
head = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if head is None:
    sys.exit(f"{source}: no module header")
ports = [port.strip() for port in head[1].split(",")]
kept = [port for port in ports if not SCAN.fullmatch(port)]
removed = len(ports) - len(kept)
text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]


def internal(match):
    indent, way, width, name = match.groups()
    bounds = re.findall(r"\d+", width)
    bits = abs(int(bounds[0]) - int(bounds[1])) + 1 if bounds else 1
    tie = f"\n{indent}assign {name} = {bits}'b0;" if way == "input" else ""
    return f"{indent}wire{width}{name};{tie}"


text, declared = DECLARATION.subn(internal, text)
if declared != removed:
    sys.exit(f"{source}: {removed} scan ports in the header, {declared} declarations")
open(target, "w").write(text)
print(f"{target}: {removed} scan ports made internal")
