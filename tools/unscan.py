"""Copy a netlist with its scan outputs turned into internal wires, for the equivalence check against the RTL.

The RTL drives the scan outputs with 0 and the chains are stitched in layout, so the reference drops them too
(--remove-port). The scan inputs stay ports, which is sound only because the check holds scan_en at 0.
"""

import re
import sys

SCAN = re.compile(r"scan_out\b")
DECLARATION = re.compile(r"^(\s*)(output)(\s+(?:\[[^\]]*\]\s*)?)(scan_out)\s*;", re.M)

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
    indent, _, width, name = match.groups()
    return f"{indent}wire{width}{name};"


text, declared = DECLARATION.subn(internal, text)
if declared != removed:
    sys.exit(f"{source}: {removed} scan outputs in the header, {declared} declarations")
open(target, "w").write(text)
print(f"{target}: {removed} scan outputs made internal")
