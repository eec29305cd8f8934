#!/usr/bin/env python3
"""Density of a GDS as the kit's density deck measures it.

    density_summary.py LOG LYRDB [--summary FILE]

Reads the deck's density table from its log and counts the markers of each
rule in its report. The block is delivered without fill, so markers are
expected; what cannot be read fails.
"""

import argparse
import re
import sys

LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
ROW = re.compile(r":\s+(\w+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]\s*$")
BOUND = re.compile(r"(Min|Max) = ([0-9.]+)%")


def fail(message):
    print(f"FAIL density: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("lyrdb")
    parser.add_argument("--summary")
    options = parser.parse_args()

    try:
        log = open(options.log).read()
        report = open(options.lyrdb).read()
    except OSError as error:
        fail(str(error))

    densities = {}
    for line in log.splitlines():
        match = ROW.search(line)
        if match:
            bounds = dict(BOUND.findall(match.group(3)))
            densities[match.group(1)] = (float(match.group(2)), bounds.get("Min"), bounds.get("Max"))
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        fail(f"{options.log} gives no density for {', '.join(missing)}")
    if "completed in" not in log:
        fail(f"{options.log} does not end with the deck's completion line")

    if "</report-database>" not in report:
        fail(f"{options.lyrdb} is not a complete report")
    categories = re.findall(r"<category>\s*<name>([^<]+)</name>\s*<description>([^<]*)</description>", report)
    items = re.findall(r"<item>.*?<category>([^<]+)</category>", report, re.S)
    counts = {}
    for item in items:
        name = item.strip("'")
        if name not in dict(categories):
            fail(f"{options.lyrdb} has a marker of an unknown rule {name}")
        counts[name] = counts.get(name, 0) + 1

    lines = [f"{'layer':<10} {'density':>8} {'min':>7} {'max':>7}  global"]
    for layer in LAYERS:
        value, low, high = densities[layer]
        verdict = "below" if low and value < float(low) else "above" if high and value > float(high) else "within"
        lines.append(f"{layer:<10} {value:>7.2f}% {low or '-':>7} {high or '-':>7}  {verdict}")
    lines.append("")
    lines.append("markers by rule:")
    for name, description in categories:
        if counts.get(name):
            lines.append(f"  {counts[name]:>4} {name}: {description}")
    lines.append(f"{sum(counts.values())} markers in {len([name for name in counts if counts[name]])} rules")
    text = "\n".join(lines)
    print(text)
    if options.summary:
        with open(options.summary, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
