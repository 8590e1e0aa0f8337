#!/usr/bin/env python3
# ============================================================================
# path_classes.py : late paths of a timing list, by class
# ============================================================================

import csv
import re
import sys
from collections import defaultdict

CLASSES = [
    "SRAM-launched",
    "chain step grant loop",
    "region read into the lane",
    "ready inputs",
    "port outputs",
    "rest",
]


def macro_kind(start):
    if "gen_bank" in start:
        return "bank way"
    if "u_region" in start:
        return "region copy"
    if "u_sampler" in start:
        return "sampler"
    if "u_training" in start:
        return "training"
    return "other macro"


def path_class(row):
    start = row["start"]
    source = row["start_register"]
    end = row["register"]
    if "u_sram" in start or "u_macro" in start:
        return "SRAM-launched", macro_kind(start)
    if re.match(r"(stat|cand|obs)_(ready|valid|data)", source):
        return "ready inputs", source
    if re.match(r"(stat|cand|obs)_", end):
        return "port outputs", end
    if "expand_line" in source:
        return "region read into the lane", ""
    grant_sources = ("request_", "u_insert_queue.head_", "gen_slot")
    grant_ends = ("request_", "gen_slot", "u_bank.input_", "issue_pointer", "count_lookups",
                  "u_insert_queue")
    if any(name in source for name in grant_sources) and any(name in end for name in grant_ends):
        return "chain step grant loop", ""
    return "rest", ""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_classes.py LIST.tsv MARGIN_PS")
    margin = float(sys.argv[2])
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    required = {"start", "start_register", "register", "slack", "logic", "buffer", "wire", "length"}
    if rows and not required <= set(rows[0]):
        sys.exit("path_classes.py: columns missing: %s" % sorted(required - set(rows[0])))

    groups = defaultdict(list)
    kinds = defaultdict(set)
    for row in rows:
        name, kind = path_class(row)
        groups[name].append(row)
        if kind:
            kinds[name].add(kind)

    print("Registers under %.0f ps of slack, and failing, by class; the worst path's split" % margin)
    print("%-28s %6s %6s %8s %7s %7s %7s %7s" % ("class", "under", "fail", "worst", "logic", "buffer", "wire", "length"))
    for name in CLASSES:
        members = groups.get(name, [])
        if not members:
            print("%-28s %6d %6d" % (name, 0, 0))
            continue
        failing = [row for row in members if float(row["slack"]) < 0]
        worst = min(members, key=lambda row: float(row["slack"]))
        print("%-28s %6d %6d %8.1f %7.1f %7.1f %7.1f %7.1f" % (
            name, len(members), len(failing), float(worst["slack"]), float(worst["logic"]),
            float(worst["buffer"]), float(worst["wire"]), float(worst["length"])))
    for name in CLASSES:
        if kinds.get(name):
            print("%s: %s" % (name, ", ".join(sorted(kinds[name]))))
    print()
    print("Worst path of each class")
    for name in CLASSES:
        members = groups.get(name, [])
        if members:
            worst = min(members, key=lambda row: float(row["slack"]))
            print("%-28s %s -> %s" % (name, worst["start_register"], worst["register"]))


if __name__ == "__main__":
    main()
