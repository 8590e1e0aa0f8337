#!/usr/bin/env python3
# ============================================================================
# wire_diff.py : nets and layers changed between two DEFs
# ============================================================================

import re
import sys
from collections import Counter

# usage: wire_diff.py START.def END.def REPORT ALLOWED_LAYERS
#
# Exits 1 where a cell or the supply wiring changed. Layers outside
# ALLOWED_LAYERS are reported.


def sections(path):
    text = open(path).read()
    out = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        start = re.search(r"^%s \d+ ;" % name, text, re.M)
        end = text.index("END %s" % name, start.end())
        out[name] = text[start.end():end]
    return out


def nets(body):
    found = {}
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            found[match.group(1)] = statement
    return found


# One piece per wire, via or patch, named by its layer
def pieces(statement):
    routed = statement.find("+ ROUTED")
    if routed < 0:
        return Counter()
    out = Counter()
    for path in re.split(r"\bNEW\b", statement[routed + len("+ ROUTED"):]):
        words = " ".join(path.split())
        if not words:
            continue
        layer = words.split()[0]
        points = re.findall(r"\(([^)]*)\)", words)
        vias = re.findall(r"\b(VIA(\d)(\d)\w*)", words)
        for via, low, high in vias:
            out[("V%s" % low, words)] += 1
        wires = len(points) - 1 if "RECT" not in words else 1
        if wires > 0:
            out[(layer, words)] += 1
    return out


start, end, report_name, allowed = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(",")
before = sections(start)
after = sections(end)
nets_before = nets(before["NETS"])
nets_after = nets(after["NETS"])

changed = sorted(name for name in set(nets_before) | set(nets_after) if nets_before.get(name) != nets_after.get(name))
removed = Counter()
added = Counter()
layers_of = {}
for name in changed:
    old = pieces(nets_before.get(name, ""))
    new = pieces(nets_after.get(name, ""))
    gone = old - new
    come = new - old
    for (layer, _), count in gone.items():
        removed[layer] += count
    for (layer, _), count in come.items():
        added[layer] += count
    layers_of[name] = sorted({layer for layer, _ in list(gone) + list(come)})

outside = sorted(layer for layer in set(removed) | set(added) if layer not in allowed)
with open(report_name, "w") as report:
    report.write("Written by flow/wire_diff.py: %s against %s\n\n" % (end, start))
    report.write("%-26s %s\n" % ("cells and places", "unchanged" if before["COMPONENTS"] == after["COMPONENTS"] else "CHANGED"))
    report.write("%-26s %s\n" % ("supply wiring", "unchanged" if before["SPECIALNETS"] == after["SPECIALNETS"] else "CHANGED"))
    report.write("%-26s %d\n" % ("nets changed", len(changed)))
    report.write("%-26s %s\n\n" % ("layers outside the plan", " ".join(outside) or "none"))
    report.write("%-8s %8s %8s\n" % ("layer", "removed", "added"))
    for layer in sorted(set(removed) | set(added), key=lambda name: (name[1:], name[0])):
        report.write("%-8s %8d %8d\n" % (layer, removed[layer], added[layer]))
    report.write("\n%-40s %s\n" % ("net", "layers changed"))
    for name in changed:
        state = "new" if name not in nets_before else "gone" if name not in nets_after else ""
        report.write("%-40s %s %s\n" % (name, " ".join(layers_of[name]), state))

print(open(report_name).read().split("\n\n")[0])
ok = before["COMPONENTS"] == after["COMPONENTS"] and before["SPECIALNETS"] == after["SPECIALNETS"]
sys.exit(0 if ok else 1)
