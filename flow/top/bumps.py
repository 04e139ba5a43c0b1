#!/usr/bin/env python3
"""Bump feed points of the layout against the sign-off configuration"""

import argparse
import collections
import csv
import sys
import tomllib


def layout_sources(path):
    sources = collections.defaultdict(set)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            sources[row["net"]].add((row["layer"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3)))
    if not sources:
        sys.exit(f"bumps: {path} holds no feed point")
    return sources


def configured_sources(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    given = config.get("power", {}).get("sources", {})
    sources = collections.defaultdict(set)
    for net, points in given.items():
        for layer, x, y in points:
            sources[net].add((layer, round(float(x), 3), round(float(y), 3)))
    return sources


def write_toml(sources):
    lines = ["[power.sources]"]
    for net in sorted(sources):
        points = sorted(sources[net], key=lambda point: (point[2], point[1]))
        lines.append(f"{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points)
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "toml"])
    parser.add_argument("sources_csv")
    parser.add_argument("config", nargs="?")
    args = parser.parse_args()

    layout = layout_sources(args.sources_csv)
    if args.action == "toml":
        print(write_toml(layout))
        return

    # compare net by net
    if not args.config:
        sys.exit("bumps: check needs the sign-off configuration")
    configured = configured_sources(args.config)
    faults = 0
    for net in sorted(set(layout) | set(configured)):
        missing = layout[net] - configured[net]
        extra = configured[net] - layout[net]
        print(f"bumps: {net}: {len(layout[net])} feed points in the layout, {len(configured[net])} in {args.config}")
        for point in sorted(missing)[:5]:
            print(f"  not configured: {point}")
        for point in sorted(extra)[:5]:
            print(f"  not in the layout: {point}")
        faults += len(missing) + len(extra)
    if faults:
        sys.exit(f"bumps: {faults} feed points differ; write the block from 'bumps.py toml {args.sources_csv}'")
    print("bumps: the configuration's feed points are the layout's")


if __name__ == "__main__":
    main()
