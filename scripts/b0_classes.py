#!/usr/bin/env python3
# B0 baseline violation classes, joined over corners

import argparse
import statistics
import sys

COLUMNS = ["item", "pin", "reported_at", "startpoint", "net", "driver", "master", "kind", "origin", "drive",
           "wire_um", "cap_ff", "fanout", "unit", "unit_source", "macro_pin", "slew_ps", "setup_slack_ps",
           "hold_slack_ps", "driver_slew_ps", "resize_master", "resize_slew_ps", "input_slew_ps",
           "resize_input_slew_ps", "resize_width_um"]
LENGTH_BINS = [(50.0, "<50 um"), (100.0, "50-100 um"), (200.0, "100-200 um"), (float("inf"), ">200 um")]
SPLIT_FANOUT = 8
LONG_NET_UM = 50.0


class InputError(Exception):
    pass


def number(text, where):
    if text == "INF":
        return float("inf")
    try:
        return float(text)
    except ValueError:
        raise InputError("%s: %r is not a number" % (where, text))


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    comments = [line for line in lines if line.startswith("# ")]
    kinds = [line.split()[1] for line in comments]
    if kinds != ["corner", "before", "trial"] or len(lines) < len(comments) + 2:
        raise InputError("%s lacks its corner, before and trial lines or its rows" % path)
    header = {}
    for line in comments:
        fields = line.split()
        if fields[1] == "corner":
            header["corner"] = fields[2]
            header.update(zip(fields[3::2], fields[4::2]))
        else:
            header[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
    start = len(comments)
    if lines[start].split("\t") != COLUMNS:
        raise InputError("%s has columns %s" % (path, lines[start]))
    rows = {}
    for line_number, line in enumerate(lines[start + 1:], start=start + 2):
        values = line.split("\t")
        if len(values) != len(COLUMNS):
            raise InputError("%s line %d has %d fields, not %d" % (path, line_number, len(values), len(COLUMNS)))
        row = dict(zip(COLUMNS, values))
        if row["item"] not in ("slew", "hold"):
            raise InputError("%s line %d: unknown item %s" % (path, line_number, row["item"]))
        where = "%s line %d" % (path, line_number)
        for column in ("wire_um", "cap_ff", "slew_ps", "setup_slack_ps", "hold_slack_ps", "driver_slew_ps"):
            row[column] = number(row[column], where)
        row["fanout"] = int(number(row["fanout"], where))
        rows[(row["item"], row["pin"])] = row
    return header, rows


def length_bin(length):
    for bound, name in LENGTH_BINS:
        if length < bound:
            return name
    raise InputError("no length bin for %s" % length)


def fix_of(row):
    master = row["resize_master"]
    if master != "-" and not master.startswith("none"):
        note = "dont_use" if master.endswith(":dont_use") else ""
        width = number(row["resize_width_um"], row["net"])
        how = "swap in place" if width <= 0 else "larger cell"
        return "stronger driver", how, note
    if row["kind"] == "port":
        return "repeater", "port buffer", ""
    if row["fanout"] >= SPLIT_FANOUT:
        return "split fanout", "", ""
    if row["wire_um"] >= LONG_NET_UM:
        return "repeater", "long net", ""
    return "buffer after driver", "", ""


def ps(value):
    return "INF" if value == float("inf") else "%.1f" % value


def table(title, heading, lines, left):
    widths = [max(len(str(line[index])) for line in [heading] + lines) for index in range(len(heading))]
    print()
    print(title)
    for line in [heading] + lines:
        print("  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Join the per-corner tables of scripts/b0_classes.tcl.")
    parser.add_argument("tables", nargs="+", help="CORNER.tsv files written by b0_classes.tcl")
    parser.add_argument("--expect", action="append", default=[], metavar="CORNER=COUNT",
                        help="number of slew pins that sign-off reported at a corner, or hold=COUNT")
    options = parser.parse_args(argv)

    # Read the corners
    corners = {}
    for path in options.tables:
        header, rows = read_table(path)
        corner = header.get("corner")
        if corner in corners:
            raise InputError("corner %s given twice" % corner)
        corners[corner] = (header, rows)
        print("b0_classes: read %s, corner %s, %d rows" % (path, corner, len(rows)))
    for corner in ("SS", "TT", "FF"):
        if corner not in corners:
            raise InputError("no table for corner %s" % corner)
    keys = set(corners["SS"][1])
    for corner, (_, rows) in corners.items():
        if set(rows) != keys:
            raise InputError("corner %s lists other pins than SS" % corner)
    header, base = corners["SS"]
    for corner in ("TT", "FF"):
        if corners[corner][0]["trial"]["swaps"] != header["trial"]["swaps"]:
            raise InputError("the %s trial timed %s swaps, the SS trial %s"
                             % (corner, corners[corner][0]["trial"]["swaps"], header["trial"]["swaps"]))
    limit = number(header["limit_ps"], "limit")
    target = number(header["target_ps"], "target")

    # Check the counts against sign-off
    counts = {"hold": sum(1 for item, _ in keys if item == "hold")}
    for corner in ("SS", "TT", "FF"):
        counts[corner] = sum(1 for row in base.values()
                             if row["item"] == "slew" and corner in row["reported_at"].split(","))
    for expectation in options.expect:
        name, _, value = expectation.partition("=")
        if name not in counts or not value.isdigit():
            raise InputError("bad --expect %s" % expectation)
        if counts[name] != int(value):
            print("FAIL b0_classes: %d %s items, sign-off reported %s" % (counts[name], name, value))
            return 1
        print("b0_classes: %s count %d as sign-off reported" % (name, counts[name]))

    # Join each item over the corners
    items = []
    for key in sorted(keys, key=lambda key: (key[0], base[key]["unit"], base[key]["net"], key[1])):
        row = dict(base[key])
        row["slew"] = {corner: corners[corner][1][key]["slew_ps"] for corner in ("SS", "TT", "FF")}
        row["setup"] = base[key]["setup_slack_ps"]
        row["hold"] = corners["FF"][1][key]["hold_slack_ps"]
        items.append(row)

    # Print the slew pins
    print()
    print("Slew pins over %.0f ps (slews SS/TT/FF, setup slack at SS, hold slack at FF, in ps)" % limit)
    for row in items:
        if row["item"] != "slew":
            continue
        print("slew %s over at %s: slew %s/%s/%s, net %s, driver %s (%s, %s, %s), wire %.1f um, %.1f fF, "
              "fanout %d, unit %s (%s), macro pin %s, setup %s, hold %s"
              % (row["pin"], row["reported_at"], ps(row["slew"]["SS"]), ps(row["slew"]["TT"]), ps(row["slew"]["FF"]),
                 row["net"], row["driver"], row["master"], row["kind"], row["origin"], row["wire_um"], row["cap_ff"],
                 row["fanout"], row["unit"], row["unit_source"], "yes" if row["macro_pin"] == "1" else "no",
                 ps(row["setup"]), ps(row["hold"])))

    # Print the hold endpoints
    print()
    print("Hold endpoints below 0 at FF")
    for row in items:
        if row["item"] != "hold":
            continue
        print("hold %s from %s: unit %s (%s), macro pin %s, hold %s ps at FF, setup %s ps at SS, "
              "net %s driven by %s (%s)"
              % (row["pin"], row["startpoint"], row["unit"], row["unit_source"],
                 "yes" if row["macro_pin"] == "1" else "no", ps(row["hold"]), ps(row["setup"]),
                 row["net"], row["driver"], row["master"]))

    # Gather the nets
    nets = {}
    for row in items:
        if row["item"] == "slew":
            nets.setdefault(row["net"], []).append(row)
    print()
    print("b0_classes: %d slew pins on %d nets, %d hold endpoints" % (counts["SS"], len(nets), counts["hold"]))
    sources = {}
    for rows in nets.values():
        source = rows[0]["unit_source"].split(" (")[0]
        sources[source] = sources.get(source, 0) + 1
    print("b0_classes: unit of each net taken from %s" % ", ".join(
        "%s %d" % (source, count) for source, count in sorted(sources.items(), key=lambda item: -item[1])))
    print("b0_classes: %d slew pins are macro pins, %d nets are driven by a macro"
          % (sum(1 for row in items if row["item"] == "slew" and row["macro_pin"] == "1"),
             sum(1 for rows in nets.values() if rows[0]["kind"] == "macro")))

    # Summarize the nets by unit, driver kind and length
    groups = {}
    for net, rows in nets.items():
        first = rows[0]
        key = (first["unit"], first["kind"], length_bin(first["wire_um"]))
        groups.setdefault(key, []).append(rows)
    lines = []
    order = [name for _, name in LENGTH_BINS]
    for key in sorted(groups, key=lambda key: (key[0], key[1], order.index(key[2]))):
        members = groups[key]
        pins = [row for rows in members for row in rows]
        setups = [row["setup"] for row in pins]
        holds = [row["hold"] for row in pins]
        lines.append([key[0], key[1], key[2], len(members), len(pins),
                      sum(1 for row in pins if "TT" in row["reported_at"]),
                      sum(1 for row in pins if "FF" in row["reported_at"]),
                      ps(max(row["slew"]["SS"] for row in pins)), ps(min(setups)),
                      ps(statistics.median(setups)), ps(min(holds))])
    table("Slew nets by unit, driver kind and routed length (ps)",
          ["unit", "driver", "length", "nets", "pins SS", "TT", "FF", "worst slew", "worst setup",
           "median setup", "worst hold FF"], lines, 3)

    # Summarize by unit alone
    units = {}
    for net, rows in nets.items():
        units.setdefault(rows[0]["unit"], []).append(rows)
    lines = []
    for unit in sorted(units):
        pins = [row for rows in units[unit] for row in rows]
        lines.append([unit, len(units[unit]), len(pins),
                      sum(1 for row in pins if "TT" in row["reported_at"]),
                      sum(1 for row in pins if "FF" in row["reported_at"]),
                      ps(max(row["slew"]["SS"] for row in pins)), ps(min(row["setup"] for row in pins))])
    table("Slew nets by unit (ps)",
          ["unit", "nets", "pins SS", "TT", "FF", "worst slew", "worst setup"], lines, 1)

    # Assign a fix to each net
    fixes = {}
    for net, rows in nets.items():
        fix = fix_of(rows[0])
        fixes.setdefault(fix, []).append(rows)
    lines = []
    for fix in sorted(fixes, key=lambda fix: (-len(fixes[fix]), fix)):
        members = fixes[fix]
        pins = [row for rows in members for row in rows]
        grown = slvt = chained = "-"
        if fix[0] == "stronger driver":
            grown = "%.2f" % sum(max(0.0, number(rows[0]["resize_width_um"], "width")) for rows in members)
            slvt = sum(1 for rows in members if rows[0]["resize_master"].split(":")[0].endswith("_SL"))
            chained = sum(1 for rows in members if number(rows[0]["input_slew_ps"], "input") > limit)
        lines.append([fix[0], fix[1], fix[2], len(members), len(pins), len(members), grown, slvt, chained,
                      ps(min(row["setup"] for row in pins)), ps(min(row["hold"] for row in pins))])
    table("Fix of each slew net (stronger driver: the first stronger cell that brings the net to %.0f ps; "
          "split fanout from %d loads; repeater from %.0f um)" % (target, SPLIT_FANOUT, LONG_NET_UM),
          ["fix", "how", "note", "nets", "pins", "cells", "width added um", "to SLVT", "input net over before",
           "worst setup", "worst hold FF"], lines, 3)

    # Show the trial of all driver swaps at once
    lines = []
    for corner in ("SS", "TT", "FF"):
        corner_header = corners[corner][0]
        for state in ("before", "trial"):
            values = corner_header[state]
            lines.append([corner, state, values.get("swaps", "0"), values["slew_pins"], values.get("slew_nets", "-"),
                          values["setup_wns_ps"], values["hold_wns_ps"], values["hold_fails"]])
    table("Trial of the %s stronger-driver swaps together, on the sign-off parasitics (ps)"
          % corners["SS"][0]["trial"]["swaps"],
          ["corner", "state", "swaps", "slew pins", "nets", "setup WNS", "hold WNS", "hold fails"], lines, 2)

    # Count the changes against the B0 goals
    header_cells = int(number(header["cells"], "cells"))
    resized = sum(len(members) for fix, members in fixes.items() if fix[0] == "stronger driver")
    added = sum(len(members) for fix, members in fixes.items() if fix[0] != "stronger driver") + counts["hold"]
    grown = [rows[0] for fix, members in fixes.items() if fix[1] == "larger cell" for rows in members]
    print()
    print("b0_classes: %d resized cells grow by %.2f um in all and %d cells are added; "
          "each needs room in its row, and the cells that legalization moves for them are not counted here"
          % (len(grown), sum(number(row["resize_width_um"], "width") for row in grown), added))
    print("b0_classes: %d cells resized and %d added (one per repeater, split net and hold endpoint), "
          "%d in all, against %d cells (%.2f%%); SLVT now %s of %d"
          % (resized, added, resized + added, header_cells, 100.0 * (resized + added) / header_cells,
             header["slvt"], header_cells))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print("FAIL b0_classes: %s" % error)
        sys.exit(1)
    except KeyError as error:
        print("FAIL b0_classes: a table lacks the field %s" % error)
        sys.exit(1)
