"""Copy a flat Verilog netlist, turning one output port into an inner wire, as the proof's reference lacks it."""

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: the module has no port {port}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
