#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : places of the spare cell groups of release 1.2
# ============================================================================

"""Usage: spare_plan.py [--placed] [--margin=UM] DEF PLAN REPORT MACRO_LEF...

Reads the final DEF of the release that release 1.2 starts from and writes
PLAN, the spare groups that flow/spare_cells.tcl places: one line for each
group (name, aimed place in um, the unit class of the registers that it
serves) and one for each of its cells (group, name, master). REPORT gives
the grid, the count and the distance from every register to the nearest
planned group.

Groups stand on the points of a lattice of pitch PITCH over the core that
are clear of the macros, the placement blockages, the buffers of the clock
tree's trunk and the port buffers (KEEP_OUT), and that have ROOM of free
sites about them. Every register must have a
group within its bound, Manhattan: BOUND_CONTROL for the registers of the
configuration, ingress and output units (the dispatch and the crossbars
hold none; their kept gates count as such registers), BOUND_CHANNEL for all
others. The groups are chosen greedily: each time the free lattice point
that brings the most registers within their bound, the southern and then
the western first among equals, until every register has one. The tighter
bound makes the groups about four times as dense in the control units as in
the lanes', the training's and the banks' channels.

Release 2.0 plans its groups on its legal placement, before the clock tree
(--placed: no trunk to keep clear of, and registers taken at their
centres), and places each group's cells within about 1.5 um of its point.
Its check takes the bounds to the nearest cell of each kind, so the plan
keeps MARGIN um of each bound for that spread and for the moves of the
registers after placement.
"""

import re
import sys

# ============================================================================
# Plan
# ============================================================================

# Lattice pitch, um: ten rows, and 5.4 um across.
PITCH = 2.7

# Distance bounds from a register to the nearest group's planned place,
# Manhattan, um. Placement moves a group's cells about that place, which
# the spare check allows 2 um for on top.
BOUND_CONTROL = 12.0
BOUND_CHANNEL = 24.0

# Least distance, um, from a group's place to a macro (its halo is
# 1.08 um), a placement blockage, a buffer of the clock tree's trunk and a
# port buffer. The trunk is the tree's upper levels: the buffers on the
# clock nets that carry the tree's non-default rule.
KEEP_OUT = {"macro": 3.0, "blockage": 1.0, "trunk": 3.0, "port": 2.0}

CONTROL_UNITS = ("u_config", "u_ingress", "u_dispatch", "u_output",
                 "u_request_crossbar", "u_response_crossbar")

# A group's place needs ROOM um of free sites (6.26 um of cells and half as
# much again) in the WINDOW_ROWS rows about it, within WINDOW_WIDTH um, so
# that its cells go into gaps close together and its tie net stays among
# them. Fill of the start counts as free.
ROOM = 6.3
WINDOW_ROWS = 7
WINDOW_WIDTH = 5.4

# One group: the gates that a late fix in this block most often needs (see
# the specification's spare cell plan), and its tie-low cell, which holds
# every input of the group.
GROUP = [
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2),
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_L", 1),
    ("buf", "BUFx2_ASAP7_75t_L", 1),
    ("sdfh", "SDFHx1_ASAP7_75t_L", 2),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
]

REGISTER = re.compile(r"^(SDFH|DFF|ASYNC)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")


# ============================================================================
# Reading
# ============================================================================

def read_lef_sizes(paths):
    """Size and class of every cell and macro of the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        kind = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    kind = None
                match = re.match(r"\s*CLASS\s+(\w+)", line)
                if match and macro and kind is None:
                    kind = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)), kind)
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, placed):
    units = None
    core = None
    components = []
    blockages = []
    rows = []
    trunk = set()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section == "nets":
                if line.startswith("END NETS"):
                    section = None
                    continue
                statement += line
                if ";" not in line:
                    continue
                if "NONDEFAULTRULE" in statement and "USE CLOCK" in statement:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                        if inst != "PIN":
                            trunk.add(unescape(inst))
                statement = ""
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y = float(fields[3]), float(fields[4])
                count, step = int(fields[7]), float(fields[11])
                box = (x, y, x + count * step, y)
                rows.append(box)
                core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                                 max(core[2], box[2]), max(core[3], box[3]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    components.append((unescape(match.group(1)), match.group(2),
                                       float(match.group(4)), float(match.group(5)), match.group(6)))
            elif section == "blockages":
                match = re.search(r"PLACEMENT.*RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match:
                    blockages.append(tuple(float(value) for value in match.groups()))
    if units is None or core is None:
        raise SystemExit("spare_plan: %s has no units or rows" % path)
    scale = 1.0 / units
    # The last row's height: rows are 0.27 um apart on this kit.
    core = (core[0] * scale, core[1] * scale, core[2] * scale, core[3] * scale + 0.27)
    components = [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in components]
    blockages = [tuple(value * scale for value in box) for box in blockages]
    rows = [(box[0] * scale, box[1] * scale, box[2] * scale) for box in rows]
    if not trunk and not placed:
        raise SystemExit("spare_plan: %s has no clock net on a non-default rule" % path)
    return core, components, blockages, rows, trunk


def unit_of(name):
    first = re.split(r"[.]", name, maxsplit=1)[0]
    return re.sub(r"\[\d+\]$", "", first)


# ============================================================================
# Geometry
# ============================================================================

def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return max(dx, dy)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main(argv):
    global BOUND_CONTROL, BOUND_CHANNEL
    placed = False
    margin = 0.0
    while len(argv) > 1 and argv[1].startswith("--"):
        option = argv.pop(1)
        if option == "--placed":
            placed = True
        elif option.startswith("--margin="):
            margin = float(option.split("=", 1)[1])
        else:
            raise SystemExit("spare_plan: unknown option %s" % option)
    BOUND_CONTROL -= margin
    BOUND_CHANNEL -= margin
    if len(argv) < 5:
        raise SystemExit(__doc__)
    def_path, plan_path, report_path = argv[1:4]
    sizes = read_lef_sizes(argv[4:])
    core, components, blockages, rows, trunk = read_def(def_path, placed)

    # Sites taken by cells other than fill, by row. The start is a finished
    # layout, so its fill counts as free.
    row_height = 0.27
    taken = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit("spare_plan: no LEF view of %s (%s)" % (master, name))
        width, height, kind = sizes[master]
        if kind == "BLOCK" or master.startswith("FILLER"):
            continue
        for level in range(max(1, round(height / row_height))):
            taken.setdefault(round(y + level * row_height, 3), []).append((x, x + width))
    segments = {}
    for x_low, y, x_high in rows:
        segments.setdefault(round(y, 3), []).append((x_low, x_high))

    # Free gaps of each row, west to east.
    gaps = {}
    for row_y, spans in segments.items():
        cells = sorted(taken.get(row_y, []))
        free_spans = []
        for x_low, x_high in sorted(spans):
            start = x_low
            for cell_low, cell_high in cells:
                if cell_high <= start or cell_low >= x_high:
                    continue
                if cell_low > start:
                    free_spans.append((start, cell_low))
                start = max(start, cell_high)
            if start < x_high:
                free_spans.append((start, x_high))
        gaps[row_y] = free_spans
    row_levels = sorted(gaps)

    def room(x, y):
        """Free width, um, in the WINDOW_ROWS rows about (x, y) within
        WINDOW_WIDTH / 2 each way."""
        middle = min(range(len(row_levels)), key=lambda index: abs(row_levels[index] - y))
        half = WINDOW_ROWS // 2
        low, high = x - WINDOW_WIDTH / 2, x + WINDOW_WIDTH / 2
        width = 0.0
        for index in range(max(0, middle - half), min(len(row_levels), middle + half + 1)):
            for start, end in gaps[row_levels[index]]:
                width += max(0.0, min(end, high) - max(start, low))
        return width

    macros = []
    trunk_boxes = []
    port_boxes = []
    registers = []
    gate_points = []
    for name, master, x, y, orient in components:
        if sizes[master][2] == "BLOCK":
            width, height = sizes[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
        elif name in trunk:
            trunk_boxes.append((x, y, x + 1.0, y + 0.27))
        elif PORT_BUFFER.match(name):
            port_boxes.append((x, y, x + 1.0, y + 0.27))
        elif REGISTER.match(master):
            control = unit_of(name) in CONTROL_UNITS
            if placed:
                x, y = x + sizes[master][0] / 2, y + sizes[master][1] / 2
            registers.append((name, x, y, control))
        elif unit_of(name) in ("u_request_crossbar", "u_response_crossbar", "u_dispatch"):
            if placed:
                x, y = x + sizes[master][0] / 2, y + sizes[master][1] / 2
            gate_points.append((x, y))
    if not registers:
        raise SystemExit("spare_plan: no register in %s" % def_path)
    blocked = [(box, KEEP_OUT["macro"]) for box in macros] + \
              [(box, KEEP_OUT["blockage"]) for box in blockages] + \
              [(box, KEEP_OUT["trunk"]) for box in trunk_boxes] + \
              [(box, KEEP_OUT["port"]) for box in port_boxes]
    edge = KEEP_OUT["macro"]

    def free(x, y):
        if x < core[0] + edge or x > core[2] - edge or y < core[1] + edge or y > core[3] - edge:
            return False
        return all(box_distance(x, y, box) >= distance for box, distance in blocked)

    # Points to serve: registers, and the kept gates of the crossbars and
    # the dispatch as control points.
    points = [(x, y, BOUND_CONTROL if control else BOUND_CHANNEL, control)
              for name, x, y, control in registers]
    points += [(x, y, BOUND_CONTROL, True) for x, y in gate_points]

    # Free lattice points
    columns = int((core[2] - core[0]) / PITCH)
    rows = int((core[3] - core[1]) / PITCH)
    candidates = []
    for j in range(rows + 1):
        for i in range(columns + 1):
            x, y = core[0] + i * PITCH, core[1] + j * PITCH
            if free(x, y) and room(x, y) >= ROOM:
                candidates.append((x, y))

    # Which points each candidate serves, through a bucket grid.
    bucket = BOUND_CHANNEL
    buckets = {}
    for index, (x, y, bound, control) in enumerate(points):
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    serves = []
    for x, y in candidates:
        near = []
        bx, by = int(x // bucket), int(y // bucket)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((bx + dx, by + dy), []):
                    px, py, bound, control = points[index]
                    if abs(px - x) + abs(py - y) <= bound:
                        near.append(index)
        serves.append(near)
    reachable = set()
    for near in serves:
        reachable.update(near)
    if len(reachable) != len(points):
        lost = sorted(set(range(len(points))) - reachable)
        raise SystemExit("spare_plan: %d points have no free lattice point within their bound, first at %.2f %.2f"
                         % (len(lost), points[lost[0]][0], points[lost[0]][1]))

    # Greedy cover. Candidates come south to north, west to east, so the
    # first of equal gains is the southern, then the western.
    order = sorted(range(len(candidates)), key=lambda index: (candidates[index][1], candidates[index][0]))
    covered = [False] * len(points)
    left = len(points)
    groups = []
    while left:
        best, gain = None, 0
        for index in order:
            count = sum(1 for point in serves[index] if not covered[point])
            if count > gain:
                best, gain = index, count
        for point in serves[best]:
            if not covered[point]:
                covered[point] = True
                left -= 1
        served = serves[best]
        control = sum(1 for point in served if points[point][3])
        kind = "control" if control * 2 >= len(served) else "channel"
        groups.append([candidates[best], kind, gain])

    # Names run west to east, south to north.
    groups.sort(key=lambda group: (round(group[0][1], 3), round(group[0][0], 3)))

    with open(plan_path, "w") as handle:
        handle.write("# Generated by flow/spare_plan.py from %s\n" % def_path)
        handle.write("# group NAME X Y CLASS | cell GROUP NAME MASTER\n")
        for index, (place, kind, gain) in enumerate(groups):
            group = "spare_g%02d" % index
            handle.write("group\t%s\t%.3f\t%.3f\t%s\n" % (group, place[0], place[1], kind))
            for label, master, count in GROUP:
                for copy in range(count):
                    suffix = label if label == "tielo" else "%s_%d" % (label, copy)
                    handle.write("cell\t%s\t%s_%s\t%s\n" % (group, group, suffix, master))

    # Report
    per_group = sum(count for label, master, count in GROUP)
    worst = {True: 0.0, False: 0.0}
    for x, y, bound, control in points:
        distance = min(manhattan(group[0], (x, y)) for group in groups)
        worst[control] = max(worst[control], distance)
    with open(report_path, "w") as handle:
        handle.write("Spare groups planned on %s\n\n" % def_path)
        handle.write("%-44s %8.2f um\n" % ("lattice pitch", PITCH))
        handle.write("%-44s %8d\n" % ("free lattice points", len(candidates)))
        handle.write("%-44s %8d\n" % ("registers", len(registers)))
        handle.write("%-44s %8d\n" % ("kept gates of the crossbars and dispatch", len(gate_points)))
        handle.write("%-44s %8d\n" % ("groups serving mostly control points", sum(1 for group in groups if group[1] == "control")))
        handle.write("%-44s %8d\n" % ("groups serving mostly channel registers", sum(1 for group in groups if group[1] == "channel")))
        handle.write("%-44s %8d\n" % ("groups", len(groups)))
        handle.write("%-44s %8d\n" % ("cells per group, tie cell included", per_group))
        handle.write("%-44s %8d\n" % ("spare cells, tie cells included", per_group * len(groups)))
        handle.write("%-44s %8.1f um (bound %.1f)\n" % ("worst control point to a group", worst[True], BOUND_CONTROL))
        handle.write("%-44s %8.1f um (bound %.1f)\n" % ("worst other register to a group", worst[False], BOUND_CHANNEL))
    print("spare_plan: %d groups of %d cells" % (len(groups), per_group))


if __name__ == "__main__":
    main(sys.argv)
