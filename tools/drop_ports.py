# ============================================================================
# drop_ports.py : netlist copy without the named output ports
# ============================================================================

# The equivalence checker compares the netlist with a reference that has no
# scan outputs, so they leave the netlist's port list and become wires.

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_ports.py: no module header")
ports = [port.strip() for port in header.group(1).split(",")]
missing = names - {port.lstrip("\\").strip() for port in ports}
if missing:
    sys.exit("drop_ports.py: no port " + " ".join(sorted(missing)))
kept = [port for port in ports if port.lstrip("\\").strip() not in names]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

for name in names:
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text)
    if count != 1:
        sys.exit("drop_ports.py: no single output declaration of " + name)

sys.stdout.write(text)
