#!/usr/bin/env python3
"""Worst setup and hold of the hand-off views against the figures of the sign-off run of the same layout."""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def read_slack(paths, failures):
    """{(mode, corner, check): (slack in ps, endpoint)} from the tables of view_slack.tcl."""
    found = {}
    for path in paths:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                try:
                    mode, corner, check, slack, endpoint, _ = fields
                    slack = float(slack)
                    if check not in CHECKS or not math.isfinite(slack):
                        raise ValueError
                except ValueError:
                    failures.append(f"{path}:{number}: line not understood: {line.strip()[:80]}")
                    continue
                key = (mode, corner, check)
                if key in found:
                    failures.append(f"{path}:{number}: a second line for {' '.join(key)}")
                found[key] = (slack, endpoint)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--layout", help="the DEF that the views were written from, as the sign-off run names it")
    parser.add_argument("--period-ps", type=float, help="the revision's clk period")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--known", action="append", default=[], metavar="MODE:CORNER:CHECK=CAUSE",
                        help="a difference over the tolerance that is understood, with its cause")
    parser.add_argument("slack", nargs="+", help="tables written by view_slack.tcl")
    arguments = parser.parse_args()

    failures = []
    passed = 0

    def report(ok, text):
        nonlocal passed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failures.append(text)

    with open(arguments.signoff) as file:
        run = json.load(file)
    figures = run.get("figures") if isinstance(run, dict) else None
    if not isinstance(figures, dict):
        report(False, f"{arguments.signoff}: no figures")
        figures = {}

    # The sign-off run must be of this layout and period. Its inputs also list the DEF that an ECO revision
    # started from, so the DEF that its layout step read is taken from that step's log.
    if arguments.layout:
        with open(arguments.layout, "rb") as layout:
            digest = hashlib.sha256(layout.read()).hexdigest()
        recorded = (run.get("inputs") or {}).get(arguments.layout)
        log = Path(arguments.signoff).parent / "layout" / "export.log"
        read = re.findall(r"Reading DEF file: (\S+)", log.read_text()) if log.exists() else []
        ok = recorded == digest and len(read) == 1 and read[0].endswith("/" + arguments.layout)
        report(ok, f"layout {arguments.layout}: sha256 {digest[:12]}, the sign-off run recorded "
                   + (f"{recorded[:12]}" if recorded else "no such file")
                   + f" and laid out {' '.join(read) or 'no DEF'}")
    if arguments.period_ps is not None:
        period = figures.get("period_clk_ns")
        ok = isinstance(period, (int, float)) and abs(period * 1000 - arguments.period_ps) < 0.05
        report(ok, f"clk period {arguments.period_ps} ps, sign-off ran at "
                   + (f"{period * 1000:g} ps" if isinstance(period, (int, float)) else "no recorded period"))

    known = {}
    for entry in arguments.known:
        key, _, cause = entry.partition("=")
        if len(key.split(":")) != 3 or not cause:
            parser.error(f"--known {entry}: give MODE:CORNER:CHECK=CAUSE")
        known[tuple(key.split(":"))] = cause

    unread = []
    views = read_slack(arguments.slack, unread)
    for line in unread:
        report(False, line)

    for mode in arguments.modes:
        for corner in arguments.corners:
            for check in CHECKS:
                key = (mode, corner, check)
                label = " ".join(key)
                name = f"{check}_slack_{mode}_{corner.upper()}_ns"
                figure = figures.get(name)
                if figure is None:
                    report(False, f"{label}: no figure {name} in the sign-off run")
                    continue
                if isinstance(figure, bool) or not isinstance(figure, (int, float)):
                    report(False, f"{label}: the sign-off run's {name} is no number: {figure!r}")
                    continue
                if key not in views:
                    report(False, f"{label}: no slack of the views")
                    continue
                signoff = figure * 1000
                slack, endpoint = views[key]
                difference = round(slack - signoff, 3) or 0.0
                text = (f"{label}: views {slack:+.3f} ps, sign-off {signoff:+.3f} ps, "
                        f"difference {difference:+.3f} ps ({endpoint})")
                within = abs(difference) <= arguments.tolerance_ps
                if key in known:
                    cause = known.pop(key)
                    if within:
                        report(False, text + ", listed as a known difference but within "
                                             f"{arguments.tolerance_ps:g} ps: take it off the list")
                    else:
                        print(f"KNOWN {text}: {cause}")
                    continue
                report(within, text)
    for key in known:
        report(False, f"{' '.join(key)}: listed as a known difference, but no such figure is compared")

    print(f"{passed} passed, {len(failures)} failed, tolerance {arguments.tolerance_ps:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
