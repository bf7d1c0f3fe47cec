#!/usr/bin/env python3
"""Keep the wiring above C1's routing layers that a moved pin still needs.

C1 may change wiring only up to its top routing layer. A pin that the patch
moves onto a new net may have reached its old driver in the start layout
across wiring above that layer: the C0 route climbs through a via stack,
runs on a held layer and comes down to the pin. This step finds, in each
patched net's start wiring, every connected piece above the top layer and
the wiring below it that hangs from each of its feet. Where the pins beyond
one or more feet have all moved to one new net, and those beyond the other
feet have not, the piece and the far wiring go to the new net, copied
statement by statement from the start layout, and each other foot, a via
whose lower layer is the top layer, becomes the point at which the router
joins the new net to the piece. Any other arrangement of such a piece stops
the step, since routing the net afresh would change the held layers.

Inputs: the start DEF, the patched DEF (patched nets without wiring), the
pins file that eco/c1.tcl writes and the top layer. Outputs: the patched
DEF with the kept wiring added, and the bridges file, which lists for each
new net the pins that its kept wiring reaches and its feet.
"""

import argparse
import os
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)(.*?;)\s*$", re.S | re.M)


def fail(message):
    sys.exit(f"c1_bridge: {message}")


def plain(name):
    return name.replace("\\", "")


def net_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    return text.index("\n", start + 1) + 1, end


def read_entries(path):
    with open(path) as handle:
        text = handle.read()
    body_start, end = net_section(text, path)
    entries = {}
    for match in ENTRY.finditer(text[body_start:end + 1]):
        entries[plain(match.group(1))] = match
    return text, body_start, end, entries


def statements(entry):
    """The routing statements of a net entry, each as its DEF text."""
    at = entry.find("+ ROUTED ")
    if at < 0:
        return []
    body = entry[at + len("+ ROUTED "):].rstrip()
    if not body.endswith(";"):
        fail(f"unterminated net entry: {entry[:80]}")
    body = body[:-1]
    if re.search(r"\s\+ ", body):
        fail(f"a net attribute follows the routing: {entry[:80]}")
    return [part.strip() for part in re.split(r"\sNEW\s", body) if part.strip()]


def elements(statement, vias):
    """Segments, vias and patches of one routing statement."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens[0]
    found = []
    point = None
    at = 1
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            close = tokens.index(")", at)
            numbers = tokens[at + 1:close]
            at = close + 1
            if point is None:
                point = (int(numbers[0]), int(numbers[1]))
                continue
            new = tuple(point[index] if numbers[index] == "*" else int(numbers[index]) for index in (0, 1))
            found.append(("seg", layer, point, new))
            point = new
        elif token == "RECT":
            if tokens[at + 1] != "(":
                fail(f"unreadable patch: {statement}")
            close = tokens.index(")", at + 1)
            found.append(("rect", layer, point, point))
            at = close + 1
        elif token in vias:
            bottom, top = vias[token]
            if layer not in (bottom, top):
                fail(f"via {token} does not start on {layer}: {statement}")
            found.append(("via", token, point, (bottom, top)))
            layer = top if layer == bottom else bottom
            at += 1
        else:
            fail(f"unreadable routing word {token}: {statement}")
    if point is None:
        fail(f"routing statement without a point: {statement}")
    return found


def layers_of(element):
    kind = element[0]
    if kind == "via":
        return set(element[3])
    return {element[1]}


def points_of(element):
    return (element[2], element[3]) if element[0] == "seg" else (element[2],)


def on(point, element):
    """Whether a point lies on an element's centre line."""
    kind, _, start, end = element
    if kind != "seg":
        return point == start
    (x1, y1), (x2, y2) = start, end
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def touch(one, other):
    shared = layers_of(one) & layers_of(other)
    if not shared:
        return False
    if one[0] == "seg" and other[0] == "seg":
        (a1, b1), (a2, b2) = one[2], one[3]
        (c1, d1), (c2, d2) = other[2], other[3]
        return (max(min(a1, a2), min(c1, c2)) <= min(max(a1, a2), max(c1, c2))
                and max(min(b1, b2), min(d1, d2)) <= min(max(b1, b2), max(d1, d2)))
    if one[0] == "seg":
        return on(other[2], one)
    if other[0] == "seg":
        return on(one[2], other)
    return one[2] == other[2]


def groups(items, linked):
    """Connected groups of items under a symmetric relation."""
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for one in range(len(items)):
        for other in range(one + 1, len(items)):
            if linked(items[one], items[other]):
                parent[root(one)] = root(other)
    found = {}
    for index in range(len(items)):
        found.setdefault(root(index), []).append(items[index])
    return list(found.values())


parser = argparse.ArgumentParser()
parser.add_argument("start", help="the start DEF")
parser.add_argument("patched", help="the patched DEF, rewritten with the kept wiring")
parser.add_argument("pins", help="the pins file of eco/c1.tcl")
parser.add_argument("top_layer", help="the highest layer that C1 may change")
parser.add_argument("bridges", help="the bridges file to write")
args = parser.parse_args()

# Read the pins file
levels, vias, pins, units = {}, {}, {}, None
with open(args.pins) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "layer":
            levels[words[1]] = int(words[2])
        elif words[0] == "via":
            vias[words[1]] = (words[2], words[3])
        elif words[0] == "pin":
            # Tcl list: pin {inst} pin net x1 y1 x2 y2 layers...
            fields = re.findall(r"\{[^}]*\}|\S+", line)
            fields = [field.strip("{}") for field in fields]
            inst, term, net = plain(fields[1]), fields[2], plain(fields[3])
            box = tuple(int(value) for value in fields[4:8])
            pins[(inst, term)] = (net, box, set(fields[8:]))
        else:
            fail(f"unreadable line in {args.pins}: {line.strip()}")
if units is None or args.top_layer not in levels:
    fail(f"{args.pins} gives no units or no layer {args.top_layer}")
top = levels[args.top_layer]
cut_levels = {name: levels[top_layer] for name, (bottom, top_layer) in vias.items() if top_layer in levels}


def held(element):
    if element[0] == "via":
        return cut_levels[element[1]] > top
    return levels[element[1]] > top


text, body_start, end, patched = read_entries(args.patched)
_, _, _, start = read_entries(args.start)
patched_names = {plain(match.group(1)) for match in patched.values()}
pin_nets = {net for net, _, _ in pins.values()}

kept = {}      # new net: list of statements
reached = {}   # new net: pins the kept wiring reaches
feet = {}      # new net: list of (via, layer, x, y)
for name in sorted(pin_nets):
    if name not in start:
        continue
    texts = statements(start[name].group(0))
    items = [(index, elements(statement, vias)) for index, statement in enumerate(texts)]
    if not any(held(element) for _, found in items for element in found):
        continue

    def linked(one, other):
        return any(touch(a, b) for a in one[1] for b in other[1])

    high = [item for item in items if any(held(element) for element in item[1])]
    low = [item for item in items if not any(held(element) for element in item[1])]
    sides = groups(low, linked)

    # The pins of the start net, with their nets after the patch
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", start[name].group(0).split("+")[0])
    start_pins = [(plain(inst), term) for inst, term in connections if inst != "PIN"]

    def side_pins(side):
        found = set()
        for key in start_pins:
            if key not in pins:
                continue
            _, (x1, y1, x2, y2), pin_layers = pins[key]
            for _, members in side:
                for element in members:
                    if (layers_of(element) & pin_layers
                            and any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points_of(element))):
                        found.add(key)
        return found

    for piece in groups(high, linked):
        adjacent = [side for side in sides if any(linked(a, b) for a in side for b in piece)]
        far, near = [], []
        missing = [key for key in start_pins if key not in pins]
        if missing:
            fail(f"{name}: pins {missing} of its start net are not in {args.pins}")
        for side in adjacent:
            keys = side_pins(side)
            nets = {pins[key][0] for key in keys}
            if not keys:
                fail(f"{name}: wiring below {args.top_layer} beside a held piece reaches no pin")
            if nets != {name} and len(nets) == 1:
                far.append((side, nets.pop(), keys))
            elif name in nets and len(nets) == 1:
                near.append((side, keys))
            else:
                fail(f"{name}: a side of its wiring above {args.top_layer} reaches pins of {sorted(nets)}")
        if not far:
            fail(f"{name}: its wiring above {args.top_layer} serves no moved pin, and the net is routed again")
        targets = {target for _, target, _ in far}
        if len(targets) != 1 or not near:
            fail(f"{name}: its wiring above {args.top_layer} would serve {sorted(targets)} with {len(near)} other sides")
        target = targets.pop()
        if target not in patched_names:
            fail(f"{name}: {target} is not in {args.patched}")
        for side, keys in near:
            joins = []
            for index, members in piece:
                for element in members:
                    if element[0] == "via" and any(touch(element, other) for _, found in side for other in found):
                        bottom, top_name = element[3]
                        if bottom != args.top_layer:
                            fail(f"{name}: a foot of its held wiring is a via from {bottom}, not from {args.top_layer}")
                        joins.append((element[1], bottom, *element[2]))
            if len(joins) != 1:
                fail(f"{name}: {len(joins)} feet join its held wiring to one side")
            feet.setdefault(target, []).extend(joins)
        statements_kept = [texts[index] for index, _ in piece]
        for side, _, keys in far:
            statements_kept += [texts[index] for index, _ in side]
            reached.setdefault(target, set()).update(keys)
        kept.setdefault(target, []).extend(statements_kept)
        print(f"c1_bridge: {name}'s wiring above {args.top_layer} goes to {target}: "
              f"{len(piece)} statements held, {sum(len(side) for side, _, _ in far)} below them to "
              f"{', '.join(sorted('/'.join(key) for key in set().union(*(keys for _, _, keys in far))))}; "
              f"feet at {', '.join(f'{x / units:g} {y / units:g}' for _, _, x, y in feet[target])}")

# Write the kept wiring into the patched DEF
pieces = []
last = 0
for target in sorted(kept, key=lambda name: patched[name].start()):
    match = patched[target]
    entry = match.group(0)
    if "+ ROUTED " in entry:
        fail(f"{target} is already routed in {args.patched}")
    head = entry.rstrip()[:-1].rstrip()
    routing = "\n      + ROUTED " + "\n      NEW ".join(kept[target]) + " ;"
    pieces += [text[last:body_start + match.start()], head + routing]
    last = body_start + match.end()
pieces.append(text[last:])
with open(args.patched + ".new", "w") as handle:
    handle.write("".join(pieces))
os.replace(args.patched + ".new", args.patched)
with open(args.bridges, "w") as handle:
    for target in sorted(kept):
        for inst, term in sorted(reached[target]):
            handle.write(f"pin {target} {inst} {term}\n")
        for via, layer, x, y in feet[target]:
            handle.write(f"foot {target} {via} {layer} {x} {y}\n")
print(f"c1_bridge: {len(kept)} new nets keep wiring above {args.top_layer}")
