#!/usr/bin/env python3
"""Print one key of a design JSON for make"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py DESIGN_JSON top|files|period_ps")
    path, key = sys.argv[1], sys.argv[2]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        sys.exit(f"design.py: {error}")
    if key == "top":
        print(design["top"])
    elif key == "files":
        print(" ".join(design["files"]))
    elif key == "period_ps":
        clocks = design.get("clocks") or []
        if not clocks:
            sys.exit(f"design.py: {path} names no clock")
        print(round(1000 * float(clocks[0]["period_ns"])))
    else:
        sys.exit(f"design.py: unknown key {key}")


if __name__ == "__main__":
    main()
