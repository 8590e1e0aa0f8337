#!/usr/bin/env python3
# ============================================================================
# eco_diff.py : changed register cones and the patch that carries them
# ============================================================================

"""Usage: eco_diff.py [--prefix=P] [--leaf-cells=PATTERN] OLD_SYNTH NEW_SYNTH LAYOUT PATCH REPORT LIBERTY...

OLD_SYNTH and NEW_SYNTH are the synthesized netlists of the released and the
changed RTL, LAYOUT the netlist of the routed database. PATCH receives the
cells and connections that take the changed cones into the layout, REPORT
what was compared and found.

--prefix starts the names of the new cells and nets (default eco_), so that
a later patch names its cells apart from an earlier one's. The cells of the
new netlist whose names match --leaf-cells (a shell pattern) count as leaves
of the cones, as registers do, whatever their function: cells that stand for
a value that a later change of metal alone may move, such as tie cells. A
cone that reads one differs from one that reads the constant, and the patch
takes such a cell under its synthesis name.
"""

import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = {"outputs": {}, "inputs": set(), "boundary": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "output":
                        cell["outputs"][pin] = None
                    else:
                        cell["inputs"].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|memory|statetable)\s*\(", line) or \
                   "clock_gating_integrated_cell" in line:
                    cell["boundary"] = True
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over whole-word integers."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


# ============================================================================
# Netlist
# ============================================================================

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = {}
        self.order = []
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                self.read_statement(statement)

    def read_statement(self, statement):
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            if kind in ("wire", "inout"):
                return
            for name in (clean(name) for name in match.group(5).split(",")):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        (self.inputs if kind == "input" else self.outputs).add("%s[%d]" % (name, index))
                else:
                    (self.inputs if kind == "input" else self.outputs).add(name)
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit("eco_diff: unread statement in %s: %s" % (self.path, statement[:120]))
        master, name, ports = match.group(1), clean(match.group(2)), match.group(3)
        # Fillers and taps have no Liberty view and no signal pin.
        if master not in self.library:
            if ports.strip():
                raise SystemExit("eco_diff: no Liberty view of %s (%s)" % (master, name))
            return
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", ports, re.S):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                nets = [clean(part) for part in expression[1:-1].split(",")]
                for offset, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
            else:
                pins[pin] = clean(expression)
        self.instances[name] = (master, pins)
        self.order.append(name)
        outputs = self.library[master]["outputs"]
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def boundary(self, name):
        return self.library[self.instances[name][0]]["boundary"]

    def is_output(self, name, pin):
        return pin.split("[")[0] in self.library[self.instances[name][0]]["outputs"]


# A register keeps its RTL name, but synthesis appends its flop type, reset
# value included, so registers pair by the name before that suffix.
def base_name(name):
    return name.split("$_")[0]


# ============================================================================
# Random simulation
# ============================================================================

# Every register output, macro output and input port takes the same random
# words in each netlist. The words come in groups of different densities of
# ones, so that wide decodes are met too.
GROUP_BITS = 1024
GROUPS = 8
WIDTH = GROUP_BITS * GROUPS
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
    draw = random.Random(seed).getrandbits
    value = 0
    for group in range(GROUPS):
        a, b, c = draw(GROUP_BITS), draw(GROUP_BITS), draw(GROUP_BITS)
        word = [a, a & b, a | b, a & b & c, a | b | c, a & (b | c), a | (b & c), a ^ b][group]
        value |= word << (group * GROUP_BITS)
    return value


# Shell pattern of the cells that count as leaves, from --leaf-cells.
LEAF_CELLS = None


def is_leaf_cell(name):
    return LEAF_CELLS is not None and fnmatch.fnmatchcase(name, LEAF_CELLS)


class Simulation:
    """Values of nets as words of patterns. By default every leaf takes its
    random words; an exact check gives the leaves of one cone instead."""

    def __init__(self, netlist, functions, leaves=None, mask=MASK):
        self.netlist = netlist
        self.functions = functions
        self.given = leaves
        self.mask = mask
        self.values = {}

    def leaf_key(self, net):
        if net in ("1'b0", "1'h0"):
            return "const 0"
        if net in ("1'b1", "1'h1"):
            return "const 1"
        if net not in self.netlist.drivers:
            return ("port " if net in self.netlist.inputs else "undriven ") + net
        name, pin = self.netlist.drivers[net]
        if self.netlist.boundary(name):
            return "register %s %s" % (base_name(name), pin)
        if is_leaf_cell(name):
            return "cell %s %s" % (name, pin)
        return None

    def inputs_of(self, net):
        name, out_pin = self.netlist.drivers[net]
        master, pins = self.netlist.instances[name]
        names, code = self.functions[(master, out_pin)]
        return [pins[pin] for pin in names if pins.get(pin) is not None]

    def value(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            key = self.leaf_key(net)
            if key is not None:
                if key == "const 0":
                    self.values[net] = 0
                elif key == "const 1":
                    self.values[net] = self.mask
                elif self.given is not None:
                    self.values[net] = self.given[key]
                else:
                    self.values[net] = leaf_value(key)
                stack.pop()
                continue
            name, out_pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[name]
            names, code = self.functions[(master, out_pin)]
            waiting = [pins[pin] for pin in names if pins.get(pin) is not None and pins[pin] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            if names:
                scope = {pin: self.values[pins[pin]] if pin in pins else 0 for pin in names}
                self.values[net] = eval(code, {}, scope) & self.mask
            else:
                self.values[net] = self.mask if eval(code) else 0
            stack.pop()
        return self.values[start]

    def support(self, start, limit):
        """The leaves of a net's cone, or None past limit."""
        found = set()
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if key is not None:
                if not key.startswith("const"):
                    found.add(key)
                    if len(found) > limit:
                        return None
                continue
            stack.extend(self.inputs_of(net))
        return found


# A reused net must compute exactly what the new cone needs: both cones are
# run over every value of their common leaves.
EXACT_LEAVES = 16


def truth_patterns(keys):
    size = 1 << len(keys)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(sorted(keys)):
        span = 1 << index
        block = ((1 << span) - 1) << span
        period = span * 2
        word = block
        width = period
        while width < size:
            word |= word << width
            width *= 2
        patterns[key] = word & mask
    return patterns, mask


def exactly_equal(first, first_net, second, second_net, functions):
    keys = first.support(first_net, EXACT_LEAVES)
    if keys is None or keys != second.support(second_net, EXACT_LEAVES):
        return False
    patterns, mask = truth_patterns(keys)
    one = Simulation(first.netlist, functions, patterns, mask).value(first_net)
    two = Simulation(second.netlist, functions, patterns, mask).value(second_net)
    return one == two


def functions_of(library):
    table = {}
    for master, cell in library.items():
        if cell["boundary"]:
            continue
        for pin, text in cell["outputs"].items():
            if text:
                table[(master, pin)] = compile_function(text)
    return table


def endpoints(netlist):
    """Every input pin of a register, macro or clock gate, by register name."""
    points = {}
    for name in netlist.order:
        if not netlist.boundary(name):
            continue
        for pin, net in netlist.instances[name][1].items():
            if not netlist.is_output(name, pin):
                points[(base_name(name), pin)] = (name, net)
    return points


# ============================================================================
# Patch
# ============================================================================

def main(argv):
    global LEAF_CELLS
    prefix = "eco_"
    while len(argv) > 1 and argv[1].startswith("--"):
        option, _, value = argv.pop(1).partition("=")
        if option == "--prefix" and value:
            prefix = value
        elif option == "--leaf-cells" and value:
            LEAF_CELLS = value
        else:
            raise SystemExit("eco_diff: unknown option %s\n%s" % (option, __doc__))
    if len(argv) < 7:
        raise SystemExit(__doc__)
    old_path, new_path, layout_path, patch_path, report_path = argv[1:6]
    library = read_liberty(argv[6:])
    functions = functions_of(library)

    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    layout = Netlist(layout_path, library)
    old_run, new_run, layout_run = (Simulation(net, functions) for net in (old, new, layout))

    old_points, new_points, layout_points = endpoints(old), endpoints(new), endpoints(layout)
    if set(old_points) != set(new_points):
        raise SystemExit("eco_diff: the synthesized netlists differ in registers: %s"
                         % sorted(set(old_points) ^ set(new_points))[:20])
    absent = sorted(set(new_points) - set(layout_points))
    if absent:
        raise SystemExit("eco_diff: register pins missing in the layout: %s" % absent[:20])

    # Output ports are driven straight from registers, so a changed port is
    # outside what this patch takes. The layout's scan outputs are its own.
    for port in sorted(new.outputs):
        if new_run.value(port) != old_run.value(port):
            raise SystemExit("eco_diff: output port %s changed" % port)

    changed_synthesis = sorted(key for key in new_points
                               if new_run.value(new_points[key][1]) != old_run.value(old_points[key][1]))
    changed = sorted(key for key in new_points
                     if new_run.value(new_points[key][1]) != layout_run.value(layout_points[key][1]))
    if changed != changed_synthesis:
        raise SystemExit("eco_diff: the layout and the released synthesis disagree on the changed cones: %s and %s"
                         % (changed[:10], changed_synthesis[:10]))

    # Every net of the layout by its words, for logic that the new cones can
    # share. Equal words are only a sign: a net is shared once it is shown
    # to compute exactly the same. Register outputs and ports come first,
    # then a gate's own output before a buffer's, then fewer loads.
    for net in layout.drivers:
        layout_run.value(net)
    for port in layout.inputs:
        layout_run.value(port)
    shared = defaultdict(list)
    for net, value in layout_run.values.items():
        if net in layout.drivers:
            name, pin = layout.drivers[net]
            master = layout.instances[name][0]
            rank = 0 if layout.boundary(name) else 2 if master.startswith(("BUF", "HB")) else 1
            reference = ("pin", name, pin)
        elif net in layout.inputs:
            rank = 0
            reference = ("port", net)
        else:
            continue
        shared[value].append((rank, len(layout.loads[net]), reference, net))
    for value in shared:
        shared[value].sort()

    rejected = []

    def shared_net(net):
        for rank, loads, reference, layout_net in shared.get(new_run.value(net), []):
            if exactly_equal(new_run, net, layout_run, layout_net, functions):
                return reference
            rejected.append((net, layout_net))
        return None

    cells = []
    connections = []
    made = {}

    def reference_for(net):
        if net in made:
            return made[net]
        found = shared_net(net)
        if found is not None:
            made[net] = found
            return made[net]
        name, out_pin = new.drivers[net]
        master, pins = new.instances[name]
        if new.boundary(name):
            raise SystemExit("eco_diff: no net of the layout carries %s %s" % (name, out_pin))
        # A leaf cell is taken under its own name, with no inputs. The
        # database keeps the brackets of a flattened name escaped, as its
        # DEF writes them.
        if is_leaf_cell(name):
            if name in layout.instances:
                raise SystemExit("eco_diff: the layout already has a cell %s" % name)
            cell = name.replace("[", "\\[").replace("]", "\\]")
            made[net] = ("new", "%snet_%d" % (prefix, len(cells) + 1))
            cells.append((cell, master, name))
            connections.append((cell, out_pin, made[net]))
            return made[net]
        cell = "%scell_%d" % (prefix, len(cells) + 1)
        made[net] = ("new", "%snet_%d" % (prefix, len(cells) + 1))
        cells.append((cell, master, name))
        connections.append((cell, out_pin, made[net]))
        for pin, source in sorted(pins.items()):
            if not new.is_output(name, pin):
                connections.append((cell, pin, reference_for(source)))
        return made[net]

    # A register whose new synthesis gives another name (its reset value is
    # part of the name) takes that name in the layout too.
    renames = []
    for key, (name, net) in sorted(new_points.items()):
        layout_name = layout_points[key][0]
        if key[1] == "CLK" and layout_name != name:
            renames.append((layout_name, name))

    moves = []
    for key in changed:
        name, net = layout_points[key]
        moves.append((name, key[1], reference_for(new_points[key][1])))

    with open(patch_path, "w") as handle:
        handle.write("# Generated by flow/eco_diff.py from %s and %s against %s\n" % (old_path, new_path, layout_path))
        for cell, master, origin in cells:
            handle.write("cell\t%s\t%s\n" % (cell, master))
        for cell, pin, reference in connections:
            handle.write("connect\t%s\t%s\t%s\n" % (cell, pin, "\t".join(reference)))
        for target, pin, reference in moves:
            handle.write("endpoint\t%s\t%s\t%s\n" % (target, pin, "\t".join(reference)))
        for old_name, new_name in renames:
            handle.write("rename\t%s\t%s\n" % (old_name, new_name))

    with open(report_path, "w") as handle:
        handle.write("Cone comparison by random simulation, %d patterns in %d groups of ones density\n\n" % (WIDTH, GROUPS))
        handle.write("%-34s %8d\n" % ("register and macro pins compared", len(new_points)))
        handle.write("%-34s %8d\n" % ("output ports compared", len(new.outputs)))
        handle.write("%-34s %8d\n" % ("changed against released synthesis", len(changed_synthesis)))
        handle.write("%-34s %8d\n" % ("changed against the layout", len(changed)))
        handle.write("%-34s %8d\n" % ("layout nets shared, proved exactly", len([1 for r in made.values() if r[0] != "new"])))
        handle.write("%-34s %8d\n" % ("layout nets alike but not proved", len(rejected)))
        handle.write("%-34s %8d\n" % ("cells to add", len(cells)))
        if LEAF_CELLS is not None:
            taken = [origin for cell, master, origin in cells if is_leaf_cell(origin)]
            others = sorted(name for name in new.order if is_leaf_cell(name) and name not in taken)
            handle.write("%-34s %8d\n" % ("leaf cells %s taken" % LEAF_CELLS, len(taken)))
            handle.write("%-34s %8d\n" % ("leaf cells that no cone reads", len(others)))
            for name in others:
                handle.write("  unread %s %s\n" % (name, new.instances[name][0]))
        handle.write("\n")
        for target, pin, reference in moves:
            handle.write("endpoint %s/%s <- %s\n" % (target, pin, " ".join(reference[1:])))
        for old_name, new_name in renames:
            handle.write("rename   %s -> %s\n" % (old_name, new_name))
        for cell, master, origin in cells:
            handle.write("cell     %-14s %-26s from %s\n" % (cell, master, origin))
        for cell, pin, reference in connections:
            handle.write("connect  %s/%s <- %s\n" % (cell, pin, " ".join(reference[1:])))
    print("eco_diff: %d pins compared, %d changed, %d cells to add" % (len(new_points), len(changed), len(cells)))


if __name__ == "__main__":
    main(sys.argv)
