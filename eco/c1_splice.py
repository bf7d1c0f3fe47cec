#!/usr/bin/env python3
"""Splice the patched nets' new wiring into C1's patched DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)(.*?;)\s*$", re.S | re.M)


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"c1_splice: {path} has no NETS section")
    body_start = text.index("\n", start + 1) + 1
    entries = {}
    order = []
    for match in ENTRY.finditer(text[body_start:end + 1]):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return text, body_start, end, entries, order


parser = argparse.ArgumentParser()
parser.add_argument("patched", help="the patched DEF, whose patched nets have no wiring")
parser.add_argument("routed", help="the routed DEF of the scratch session")
parser.add_argument("nets", help="the patched nets, one a line")
parser.add_argument("out", help="the spliced DEF")
parser.add_argument("--bridges", help="the bridges file of eco/c1_bridge.py")
args = parser.parse_args()

# Nets that keep wiring from the start layout
# Such a net's entry in the patched layout holds its pins and its kept
# wiring; the routed layout gives the wiring that joins its other pins to
# the kept wiring's feet, which the router saw as pins of the net.
bridged = set()
if args.bridges:
    with open(args.bridges) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("pin", "foot"):
                bridged.add(words[1])
            elif words:
                sys.exit(f"c1_splice: unreadable bridge line: {line.strip()}")

# Read both layouts
with open(args.nets) as handle:
    patched_nets = [line.strip() for line in handle if line.strip()]
text, body_start, end, entries, order = read_nets(args.patched)
_, _, _, routed, _ = read_nets(args.routed)

# Take each patched net from the routed layout
missing = [name for name in patched_nets if name not in entries or name not in routed]
if missing:
    sys.exit(f"c1_splice: {len(missing)} patched nets missing, first {missing[0]}")
unrouted = [name for name in patched_nets
            if not re.search(r"\+ ROUTED ", routed[name]) and len(re.findall(r"\( \S+ \S+ \)", routed[name])) > 1]
if unrouted:
    sys.exit(f"c1_splice: {len(unrouted)} patched nets have no wiring, first {unrouted[0]}")
def routing(entry, where):
    at = entry.find("+ ROUTED ")
    if at < 0:
        sys.exit(f"c1_splice: {where} entry has no routing: {entry[:80]}")
    body = entry[at + len("+ ROUTED "):].rstrip()
    if not body.endswith(";") or re.search(r"\s\+ ", body[:-1]):
        sys.exit(f"c1_splice: {where} entry has more after its routing: {entry[:80]}")
    return body[:-1].rstrip()


for name in patched_nets:
    if name in bridged:
        kept = entries[name].rstrip()[:-1].rstrip()
        if "+ ROUTED " not in kept:
            sys.exit(f"c1_splice: bridged net {name} has no kept wiring in the patched layout")
        entries[name] = kept + "\n      NEW " + routing(routed[name], "routed") + " ;"
    else:
        entries[name] = routed[name]
missing = bridged - set(patched_nets)
if missing:
    sys.exit(f"c1_splice: bridged nets not routed: {sorted(missing)}")

# Write the spliced layout
with open(args.out, "w") as handle:
    handle.write(text[:body_start])
    handle.write("".join(entries[name] + "\n" for name in order))
    handle.write(text[end + 1:])
print(f"c1_splice: {len(patched_nets)} of {len(order)} nets spliced into {args.out}")
