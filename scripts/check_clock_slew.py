#!/usr/bin/env python3
"""Whether the constraints limit the slew on clock paths, which would call for a measurement on the layout."""

import argparse
import re
import sys


def statements(text):
    """SDC commands with their continuation lines joined and comments dropped."""
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    # Files that the constraints source are read too.
    limits = []
    pending = list(args.sdc)
    read = []
    while pending:
        path = pending.pop(0)
        if path in read:
            continue
        read.append(path)
        with open(path) as file:
            for command in statements(file.read()):
                words = command.split()
                if words[0] == "source" and len(words) == 2:
                    pending.append(words[1])
                if words[0] == "set_max_transition" and "-clock_path" in words:
                    limits.append(f"{path}: {command}")

    if not limits:
        print("Clock-pin slew: not applicable. No constraint file sets set_max_transition -clock_path "
              f"({', '.join(read)}), so the specification asks for no measurement.")
        print("0 passed, 0 failed")
        return 0

    # A limit calls for the slew at every clock tree pin at each corner and mode, which this script
    # does not read, so the check fails rather than pass unmeasured.
    for limit in limits:
        print(f"FAIL clock-path slew limit, not measured: {limit}")
    print(f"0 passed, {len(limits)} failed")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_clock_slew: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
