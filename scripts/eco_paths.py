#!/usr/bin/env python3
"""Failing setup paths of an ECO round by class, and the flavour and drive of their cells."""

import collections
import re
import sys

FLAVOURS = ("SL", "L", "R")


def path_class(start, end):
    if start == "scan_en":
        return "scan enable into " + unit(end)
    if "/" not in start:
        return "input ports (%s) into %s" % (re.sub(r"\[.*", "", start), unit(end))
    if "/" not in end:
        return "%s to output ports (%s)" % (unit(start), re.sub(r"\[.*", "", end))
    if ".u_macro/" in start:
        return "register-file reads into " + unit(end)
    if ".u_macro/" in end:
        return "%s into register files" % unit(start)
    if unit(start) == unit(end):
        return unit(start) + " register to register"
    return "%s to %s" % (unit(start), unit(end))


def unit(name):
    match = re.match(r"(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else "top"


def cell_kind(master):
    match = re.match(r"(.*?)x(\d+[a-z0-9]*)_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        return master, "", ""
    return match.group(1), match.group(2), match.group(3)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_paths.py PATHS.tsv")
    paths = []
    with open(sys.argv[1]) as listing:
        for line in listing:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                paths.append({"start": fields[1], "end": fields[2], "slack": float(fields[3]), "cells": {}})
            elif fields[0] == "cell":
                if not paths:
                    sys.exit("eco_paths: a cell line before any path")
                paths[-1]["cells"][fields[1]] = fields[2]
            else:
                sys.exit("eco_paths: unread line: " + line.strip())
    if not paths:
        print("failing endpoints: 0")
        return

    classes = collections.defaultdict(list)
    for path in paths:
        classes[path_class(path["start"], path["end"])].append(path)
    print("failing endpoints: %d, worst %.1f ps, total %.1f ps" % (
        len(paths), min(p["slack"] for p in paths), sum(p["slack"] for p in paths)))
    print("%-48s %5s %8s %9s %6s %6s %6s %6s" % ("class", "ends", "worst", "total", "cells", "SL", "L", "R"))
    for name, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        cells = {}
        for path in members:
            cells.update(path["cells"])
        flavours = collections.Counter(cell_kind(master)[2] for master in cells.values())
        print("%-48s %5d %8.1f %9.1f %6d %6d %6d %6d" % (
            name, len(members), min(p["slack"] for p in members), sum(p["slack"] for p in members),
            len(cells), flavours["SL"], flavours["L"], flavours["R"]))

    print()
    print("cells not yet SLVT on failing paths, by function and drive")
    slower = collections.Counter()
    unique = {}
    for path in paths:
        unique.update(path["cells"])
    for master in unique.values():
        function, drive, flavour = cell_kind(master)
        if flavour in ("L", "R"):
            slower["%s x%s %s" % (function, drive, flavour)] += 1
    for kind, count in slower.most_common(20):
        print("  %-30s %5d" % (kind, count))


if __name__ == "__main__":
    main()
