#!/usr/bin/env python3
"""Endpoint slack lost between two flat timing sessions.

Reads the slacks.txt of a reference session (sign-off's views) and of one or
more other sessions (the kit's views, the kit's views with the fill budget),
and gives for each region the slack that the endpoints near the reference's
worst lose in each. The loss of the worst endpoint is the margin that the
other views take from the level's own figure.
"""
import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"FAIL {path}:{number}: not 'endpoint slack': {line.strip()}")
                slacks[fields[0]] = float(fields[1])
    except OSError as error:
        sys.exit(f"FAIL missing: {error}")
    if not slacks:
        sys.exit(f"FAIL {path} holds no endpoint")
    return slacks


def region(endpoint):
    head = endpoint.split("/", 1)[0]
    return head if head.startswith("u_lane") and "/" in endpoint else "fec_top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="slacks.txt on sign-off's views")
    parser.add_argument("others", nargs="+", help="label=slacks.txt of each other session")
    parser.add_argument("--window", type=float, default=1.0,
                        help="endpoints within this of the region's worst reference slack (ns)")
    parser.add_argument("--worst", type=int, default=8, help="endpoints listed by loss")
    arguments = parser.parse_args()

    reference = read_slacks(arguments.reference)
    sessions = []
    for item in arguments.others:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL argument {item}: expected label=slacks.txt")
        sessions.append((label, read_slacks(path)))

    regions = sorted({region(name) for name in reference})
    print(f"Slack lost against sign-off's views, endpoints within {arguments.window} ns of each region's worst")
    print()
    print(f"{'region':9} {'session':10} {'endpoints':>9} {'own_worst':>9} {'worst':>9} "
          f"{'loss_min':>8} {'loss_med':>8} {'loss_max':>8}")
    for name in regions:
        members = {endpoint: slack for endpoint, slack in reference.items() if region(endpoint) == name}
        own_worst = min(members.values())
        near = [endpoint for endpoint, slack in members.items() if slack <= own_worst + arguments.window]
        for label, other in sessions:
            missing = [endpoint for endpoint in near if endpoint not in other]
            if missing:
                sys.exit(f"FAIL {label} lacks {len(missing)} endpoints, such as {missing[0]}")
            losses = [reference[endpoint] - other[endpoint] for endpoint in near]
            worst = min(value for endpoint, value in other.items() if region(endpoint) == name)
            print(f"{name:9} {label:10} {len(near):9d} {own_worst:9.3f} {worst:9.3f} "
                  f"{min(losses):8.3f} {statistics.median(losses):8.3f} {max(losses):8.3f}")
    for label, other in sessions:
        print()
        print(f"Largest losses in {label} (fec_top endpoints in the window)")
        members = {endpoint: slack for endpoint, slack in reference.items() if region(endpoint) == "fec_top"}
        own_worst = min(members.values())
        near = [endpoint for endpoint, slack in members.items() if slack <= own_worst + arguments.window]
        ranked = sorted(near, key=lambda endpoint: reference[endpoint] - other[endpoint], reverse=True)
        for endpoint in ranked[:arguments.worst]:
            print(f"  {endpoint:60} own {reference[endpoint]:7.3f}  {label} {other[endpoint]:7.3f}  "
                  f"loss {reference[endpoint] - other[endpoint]:6.3f}")


if __name__ == "__main__":
    main()
