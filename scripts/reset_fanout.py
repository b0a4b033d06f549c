import re
import sys

netlist, module, port = sys.argv[1:4]
# every pin that the port reaches through buffers and inverters must match an allowed INSTANCE/PIN
allowed = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in sys.argv[4:]]
if not allowed:
    sys.exit("reset_fanout: no allowed sinks given")

text = open(netlist).read()
start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
if not start:
    sys.exit(f"reset_fanout: module {module} not in {netlist}")
body = text[start.end():text.index("endmodule", start.end())]

# instances with named connections
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
loads = {}
outputs = {}
for statement in body.split(";"):
    found = instance.match(statement)
    if not found or found.group(1) in ("input", "output", "wire", "inout", "assign"):
        continue
    cell, name = found.group(1), found.group(2).strip().lstrip("\\")
    for pin, net in connection.findall(found.group(3)):
        net = net.strip().lstrip("\\")
        loads.setdefault(net, []).append((cell, name, pin))
        if pin in ("X", "Y"):
            outputs.setdefault(name, []).append(net)

passing = re.compile(r"^sg13g2_(buf|inv)_\d+$")
seen = set()
sinks = []
queue = [port]
while queue:
    net = queue.pop()
    if net in seen:
        continue
    seen.add(net)
    for cell, name, pin in loads.get(net, []):
        if pin in ("X", "Y"):
            continue
        if passing.match(cell) and pin == "A":
            queue.extend(outputs.get(name, []))
        elif cell.startswith("sg13g2_antenna"):
            continue
        else:
            sinks.append(f"{name}/{pin}")

if not sinks:
    sys.exit(f"reset_fanout: {port} reaches no pin in {module}")
status = 0
for sink in sorted(sinks):
    verdict = "pass" if any(p.match(sink) for p in allowed) else "fail"
    if verdict == "fail":
        status = 1
    print(f"{verdict}  {port} reaches {sink}")
print(f"reset_fanout: {len(sinks)} sinks, {'none' if status == 0 else 'some'} outside the allowed pins")
sys.exit(status)
