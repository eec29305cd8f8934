#!/usr/bin/env python3
"""Port figures of timing views against their routed level.

    compare_figures.py --report REPORT LABEL ROUTED VIEW [LABEL ROUTED VIEW ...]

Each ROUTED and VIEW file comes from scripts/port_figures.tcl, the first on
the routed level with its extracted parasitics, the second on the view as the
integration notes tell the chip to time it. A view is optimistic where it
allows an input to arrive later (setup) or earlier (hold) than the routed
level does, or gives an output a later earliest or an earlier latest arrival.
The check fails on any figure more than 1 ps optimistic, and on any routed
figure that the view leaves out.
"""

import argparse
import sys

TOLERANCE = 0.001
PESSIMISM_NOTE = 0.25


def read_figures(path):
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL views: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                port, other, kind, transition, value = words
                value = float(value)
            except ValueError:
                sys.exit(f"FAIL views: {path}:{number} cannot be read: '{line.strip()}'")
            if kind not in ("setup", "hold", "max", "min") or transition not in ("rise", "fall"):
                sys.exit(f"FAIL views: {path}:{number} cannot be read: '{line.strip()}'")
            figures[(port.strip("{}"), other.strip("{}"), kind, transition)] = value
    if not figures:
        sys.exit(f"FAIL views: {path} holds no figures")
    return figures


def optimism(kind, routed, view):
    if kind in ("setup", "min"):
        return view - routed
    return routed - view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("sets", nargs="+")
    options = parser.parse_args()
    if len(options.sets) % 3:
        sys.exit("FAIL views: give LABEL ROUTED VIEW in threes")

    lines = []
    summary = []
    failures = 0
    for start in range(0, len(options.sets), 3):
        label, routed_path, view_path = options.sets[start:start + 3]
        routed = read_figures(routed_path)
        view = read_figures(view_path)
        missing = sorted(set(routed) - set(view))
        extra = sorted(set(view) - set(routed))

        # Per port, the most optimistic and the most pessimistic figure
        ports = {}
        for key, value in routed.items():
            if key not in view:
                continue
            port = key[0]
            difference = optimism(key[2], value, view[key])
            worst, least = ports.get(port, ((None, None), (None, None)))
            if worst[0] is None or difference > worst[0]:
                worst = (difference, key)
            if least[0] is None or difference < least[0]:
                least = (difference, key)
            ports[port] = (worst, least)

        lines.append(f"{label} (ns; optimism of the view, negative where it is pessimistic)")
        lines.append(f"{'port':<20} {'worst figure':<34} {'optimism':>9} {'pessimism':>10}")
        optimistic = []
        heavy = []
        for port in sorted(ports):
            (worst, worst_key), (least, least_key) = ports[port]
            pessimism = -least
            figure = " ".join(worst_key[1:])
            lines.append(f"{port:<20} {figure:<34} {worst:>+9.4f} {pessimism:>10.4f}")
            if worst > TOLERANCE:
                optimistic.append((worst, port, figure))
            if pessimism > PESSIMISM_NOTE:
                heavy.append((pessimism, port, " ".join(least_key[1:])))
        for key in missing:
            lines.append(f"MISSING in the view: {' '.join(key)}")
        for key in extra:
            lines.append(f"only in the view: {' '.join(key)}")
        lines.append("")

        worst_all = max(entry[0][0] for entry in ports.values()) if ports else None
        pessimism_all = max(-entry[1][0] for entry in ports.values()) if ports else None
        verdict = "pass" if not optimistic and not missing and ports else "FAIL"
        if verdict == "FAIL":
            failures += 1
        summary.append(f"{verdict:<4} {label}: {len(routed)} figures at {len(ports)} ports, "
                       f"most optimistic {worst_all * 1000:+.1f} ps, most pessimistic {pessimism_all * 1000:.1f} ps"
                       + (f", {len(optimistic)} ports optimistic by over 1 ps" if optimistic else "")
                       + (f", {len(missing)} routed figures missing" if missing else "")
                       + (f", {len(heavy)} ports over {PESSIMISM_NOTE} ns pessimistic" if heavy else ""))
        for value, port, figure in sorted(optimistic, reverse=True)[:5]:
            summary.append(f"     optimistic {value * 1000:+.1f} ps at {port} ({figure})")
        for value, port, figure in sorted(heavy, reverse=True)[:5]:
            summary.append(f"     pessimistic {value * 1000:.1f} ps at {port} ({figure})")

    with open(options.report, "w") as handle:
        handle.write("\n".join(summary + [""] + lines))
    print("\n".join(summary))
    if failures:
        print(f"FAIL views: {failures} of {len(options.sets) // 3} sets optimistic or incomplete, see {options.report}")
        sys.exit(1)
    print(f"ok   views: {len(options.sets) // 3} sets, none optimistic by over {TOLERANCE * 1000:.0f} ps")


if __name__ == "__main__":
    main()
