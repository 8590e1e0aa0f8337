#!/usr/bin/env python3
# ============================================================================
# spare_names.py : spare flip-flops renamed to their RTL registers
# ============================================================================

# usage: spare_names.py SPARE_USE SYNTH_NETLIST < NETLIST > NETLIST
#
# A metal change keeps a spare flip-flop's instance name, since a name is no
# mask change, but the equivalence proof pairs registers by name. Each
# "register INSTANCE RTL_REGISTER" line of the metal stage's list gives the
# spare flip-flop that holds an RTL register; the copy of the netlist for
# the proof takes the name that synthesis gave that register.

import re
import sys

use_name, synth_name = sys.argv[1], sys.argv[2]
synth = open(synth_name).read()
netlist = sys.stdin.read()

renamed = 0
for line in open(use_name):
    words = line.split()
    if not words or words[0] != "register":
        continue
    if len(words) != 3:
        sys.exit("spare_names.py: unread line in %s: %s" % (use_name, line.strip()))
    instance, register = words[1], words[2]
    names = sorted(set(re.findall(r"(\\%s\$\S+)\s*\(" % re.escape(register), synth)))
    if len(names) != 1:
        sys.exit("spare_names.py: %d registers %s in %s" % (len(names), register, synth_name))
    pattern = re.compile(r"(^\s*\w+\s+)%s(\s*\()" % re.escape(instance), re.M)
    netlist, count = pattern.subn(lambda match: match.group(1) + names[0] + " " + match.group(2), netlist)
    if count != 1:
        sys.exit("spare_names.py: %d instances %s in the netlist" % (count, instance))
    renamed += 1

if renamed == 0:
    sys.exit("spare_names.py: %s names no register" % use_name)
sys.stdout.write(netlist)
