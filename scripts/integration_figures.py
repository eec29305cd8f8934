#!/usr/bin/env python3
"""Tables of clock, port and supply figures of a signed-off build for doc/integration.rst."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
PORT_CORNERS = ("slow", "fast")
CLOCKS = ("clk", "ring_clk")
REGISTER_SETS = {
    "ports": "port registers",
    "top": "top registers",
    "all": "all registers, lanes included",
}


class Missing(Exception):
    pass


def setting(name, default):
    return os.environ.get("FIGURES_" + name) or default


# Timing sessions

def run_sessions(folder, reuse):
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "integration_figures.tcl")
    threads = setting("THREADS", "2")
    for mode in MODES:
        for corner in CORNERS:
            log = os.path.join(folder, f"{mode}_{corner}.log")
            if reuse and os.path.exists(log):
                continue
            environment = dict(os.environ, FIGURES_MODE=mode, FIGURES_CORNER=corner)
            start = time.time()
            with open(log, "w") as output:
                status = subprocess.run(["sta", "-no_init", "-exit", "-threads", threads, script],
                                        stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
            print(f"{mode} {corner}: {time.time() - start:.0f} s, {log}", file=sys.stderr)
            if status != 0:
                raise Missing(f"the {mode} {corner} session failed with status {status}, see {log}")


def read_sessions(folder):
    clocks = {}
    references = {}
    ports = []
    enables = {}
    tied = {}
    for mode in MODES:
        for corner in CORNERS:
            log = os.path.join(folder, f"{mode}_{corner}.log")
            if not os.path.exists(log):
                raise Missing(f"{log} does not exist")
            with open(log) as stream:
                text = stream.read()
            if "figures done" not in text:
                failures = [line for line in text.splitlines() if line.startswith(("FAIL", "Error"))]
                raise Missing(f"{log} did not finish: " + ("; ".join(failures) or "no figures"))
            for line in text.splitlines():
                fields = line.split("\t")
                if fields[0] != "figure":
                    continue
                if fields[1] == "clock":
                    _, _, mode, corner, clock, group, *values = fields
                    clocks[mode, corner, clock, group] = [int(values[0])] + [float(v) for v in values[1:]]
                elif fields[1] == "reference":
                    _, _, mode, corner, clock, register, arrival = fields
                    references[mode, corner, clock] = (register, float(arrival))
                elif fields[1] == "port":
                    _, _, mode, corner, patterns, clock, direction, *values = fields
                    ports.append((mode, corner, patterns, clock, direction,
                                  [None if v == "none" else float(v) for v in values]))
                elif fields[1] == "enable":
                    _, _, mode, corner, clock, count, *values = fields
                    enables[corner, clock] = [int(count)] + [float(v) for v in values]
                elif fields[1] == "enable_tied":
                    _, _, mode, corner, count, total = fields
                    tied[corner] = (int(count), int(total))
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                for group in REGISTER_SETS:
                    if (mode, corner, clock, group) not in clocks:
                        raise Missing(f"the {mode} {corner} session gives no {group} arrival of {clock}")
    for corner in CORNERS:
        if corner not in tied:
            raise Missing(f"the shift {corner} session gives no count of scan enable pins")
        for clock in CLOCKS:
            if (corner, clock) not in enables:
                raise Missing(f"the shift {corner} session gives no scan enable figures for {clock}")
        reached = sum(enables[corner, clock][0] for clock in CLOCKS)
        if reached + tied[corner][0] != tied[corner][1]:
            raise Missing(f"the shift {corner} session counts {reached} timed and {tied[corner][0]} tied "
                          f"scan enable pins of {tied[corner][1]}")
    return clocks, references, ports, (enables, tied)


# reStructuredText

def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    lines = [f".. table:: {title}", "", border, line(header), border]
    lines.extend(line(row) for row in rows)
    lines.extend([border, ""])
    return "\n".join(lines)


def ns(value, digits=3):
    return "no path" if value is None else f"{value:.{digits}f}"


def port_names(patterns):
    return ", ".join(f"``{name.rstrip('*')}``" for name in patterns.split())


def same_in_modes(clocks, references, corner, clock):
    # Shift opens every clock gate, so the modes are merged only where that
    # moves no register by more than half a picosecond.
    for group in REGISTER_SETS:
        func = clocks["func", corner, clock, group]
        shift = clocks["shift", corner, clock, group]
        if func[0] != shift[0] or any(abs(a - b) > 0.0005 for a, b in zip(func[1:], shift[1:])):
            return False
    return references["func", corner, clock][0] == references["shift", corner, clock][0]


def clock_tables(clocks, references, source):
    rows = []
    origin_rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            modes = ["func, shift"] if same_in_modes(clocks, references, corner, clock) else list(MODES)
            for mode_label in modes:
                mode = mode_label.split(",")[0]
                for group, label in REGISTER_SETS.items():
                    count, least, mean, most, skew = clocks[mode, corner, clock, group]
                    rows.append([f"``{clock}``", mode_label, corner, label, str(count),
                                 ns(least), ns(mean), ns(most), ns(skew)])
                register, arrival = references[mode, corner, clock]
                _, least, _, most, _ = clocks[mode, corner, clock, "ports"]
                farthest = max(abs(least - arrival), abs(most - arrival))
                origin_rows.append([f"``{clock}``", mode_label, corner, f"``{register}``",
                                    ns(arrival), ns(clocks[mode, corner, clock, "top"][2]), ns(farthest)])
    text = [
        f"Clock insertion delay from the clock pin of ``fec_top`` ({source}). Each register's latency is "
        "midway between its early and late arrival with 5% OCV, skew is the largest less the smallest.",
        "",
        table("Clock insertion delay (ns)",
                   ["Clock", "Mode", "Corner", "Registers", "Count", "Min", "Mean", "Max", "Skew"], rows),
        "The port budgets count from the register that the SDC picks nearest the mean of the top's own "
        "registers. The last column is the port register farthest from that register's arrival.",
        "",
        table("Origin of the port budgets (ns)",
                   ["Clock", "Mode", "Corner", "Reference register", "Arrival", "Top mean",
                    "Farthest port register"], origin_rows),
    ]
    return "\n".join(text)


def port_tables(ports, source):
    inputs = []
    outputs = []
    for mode, corner, patterns, clock, direction, values in ports:
        if corner not in PORT_CORNERS:
            continue
        setup_slack, hold_slack, late, early = values
        row = [port_names(patterns), f"``{clock}``", mode, corner, ns(setup_slack), ns(hold_slack)]
        if direction == "input":
            inputs.append(row + [ns(late), ns(early)])
        else:
            outputs.append(row + [ns(late), ns(early)])
    text = [
        f"Port timing of ``fec_top`` against the budgets, flat through the lanes ({source}). Slack is "
        "taken with the SDC's clock uncertainty. The times at the pins leave it out and count from the "
        "clock edge at the ``clk`` or ``ring_clk`` pin, setup and hold times from the capturing edge and "
        "clock-to-output from the launching one.",
        "",
        table("Inputs (ns)", ["Ports", "Clock", "Mode", "Corner", "Setup slack", "Hold slack",
                                   "Setup time", "Hold time"], inputs),
        table("Outputs (ns)", ["Ports", "Clock", "Mode", "Corner", "Setup slack", "Hold slack",
                                    "Clock-to-output max", "Clock-to-output min"], outputs),
    ]
    return "\n".join(text)


def enable_table(enable_figures, source):
    enables, tied = enable_figures
    rows = []
    for clock in CLOCKS:
        for corner in PORT_CORNERS:
            count, latest, earliest, setup, hold = enables[corner, clock]
            rows.append([f"``{clock}``", corner, f"{count:,}", ns(latest), ns(earliest), ns(setup), ns(hold)])
    tied_count, total = tied["slow"]
    text = [
        f"Timing of ``scan_en`` to every scan enable pin, flat through the lanes ({source}), in shift "
        "with its case analysis lifted. Arrivals count from a change at the ``scan_en`` pin, setup and "
        "hold times from the capturing edge at the ``clk`` or ``ring_clk`` pin, without the block's "
        f"clock uncertainty. Of {total:,} scan enable pins (SCE of the scan flops and clock gates, lanes "
        f"included), {total - tied_count:,} are reached from ``scan_en`` and {tied_count:,} are tied to "
        "a constant.",
        "",
        table("Scan enable (ns)", ["Clock", "Corner", "Pins", "Latest arrival", "Earliest arrival",
                                   "Setup time", "Hold time"], rows),
    ]
    return "\n".join(text)


# Supplies

def load_report(path):
    if not os.path.exists(path):
        raise Missing(f"{path} does not exist")
    with open(path) as stream:
        return json.load(stream)


def figure(report, path, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise Missing(f"{path} gives no figure {key}")
    return float(value)


def item_text(report, path, check, item):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise Missing(f"{path} has no item {item} in its {check} check")


def supplies(report, path):
    level = {"verdict": report.get("verdict"), "power_mw": figure(report, path, "power_mw"),
             "notes": report.get("checks", {}).get("power", {}).get("notes", [])}
    total = item_text(report, path, "power", "total")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner ((\w+?)_(\d+)p(\d+)V\S*)", total)
    if not match:
        raise Missing(f"{path} gives the power as '{total}', without its run and corner")
    level["run"] = match.group(2)
    level["corner"] = match.group(4)
    level["volts"] = float(f"{match.group(6)}.{match.group(7)}")
    for net in ("VDD", "VSS"):
        text = item_text(report, path, "ir", f"drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", text)
        if not match:
            raise Missing(f"{path} gives the drop on {net} as '{text}'")
        level[net] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                      "mv": float(match.group(3)), "at": match.group(4)}
    worst = max(level["VDD"]["pct"], level["VSS"]["pct"])
    if abs(worst - figure(report, path, "ir_drop_pct")) > 0.001:
        raise Missing(f"{path} gives ir_drop_pct {figure(report, path, 'ir_drop_pct')}, "
                      f"against {worst} on its worst net")
    return level


def supply_table(lane_path, top_path, source):
    lane = supplies(load_report(lane_path), lane_path)
    top = supplies(load_report(top_path), top_path)
    rows = []
    for name, level, note in (("``fec_lane``", lane, "one lane"),
                              ("``fec_top``", top, "lanes included")):
        current = level["power_mw"] / level["volts"]
        rows.append([name, f"{level['run']}, {level['corner']}", f"{level['power_mw']:.2f} ({note})",
                     f"{current:.1f}",
                     f"{level['VDD']['mv']:.2f} ({level['VDD']['pct']:.3f}%)",
                     f"{level['VSS']['mv']:.2f} ({level['VSS']['pct']:.3f}%)",
                     f"{level['VDD']['limit_pct']:g}%"])
    path_row = ["ring to lane cell", "sum of both levels", "", ""]
    for net in ("VDD", "VSS"):
        mv = top[net]["mv"] + lane[net]["mv"]
        pct = top[net]["pct"] + lane[net]["pct"]
        path_row.append(f"{mv:.2f} ({pct:.3f}%)")
    path_row.append(f"{top['VDD']['limit_pct'] + lane['VDD']['limit_pct']:g}%")
    rows.append(path_row)
    notes = " ".join(f"Sign-off notes that {note}." for note in top["notes"])
    text = [
        f"Supply figures from sign-off ({source}, ``fec_top`` {top['verdict']}, ``fec_lane`` "
        f"{lane['verdict']}). Current is the power over the corner's VDD. {notes} The drop is static, "
        "the top's from its ring to the lane pins and the lane's from its pins to its cells. The worst "
        "path adds the two levels' worst points.",
        "",
        table("Supplies", ["Level", "Workload run, corner", "Power (mW)", "Current (mA)",
                                "VDD drop (mV)", "VSS drop (mV)", "Limit"], rows),
    ]
    return "\n".join(text)


# Build identity

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_source(reports, run):
    # The timed netlists come from the routed databases that sign-off judged,
    # so each database's hash in its report must match the one in the build.
    hashes = []
    for level, path in reports.items():
        key = f"build/{level}/final.odb"
        database = setting(f"{level.split('_')[1].upper()}_DATABASE", key)
        recorded = load_report(path).get("inputs", {}).get(key)
        if not recorded:
            raise Missing(f"{path} records no hash of {key}")
        if not os.path.exists(database):
            raise Missing(f"{database} does not exist")
        if sha256(database) != recorded:
            raise Missing(f"{database} is not the layout that {path} signed off")
        hashes.append(f"{level} {recorded[:12]}")
    label = f"run {run}, " if run else ""
    return label + "layouts " + " and ".join(hashes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("part", nargs="?", choices=("all", "timing", "supplies"), default="all")
    parser.add_argument("--run", default="", help="run name for the tables, such as r12")
    parser.add_argument("--reuse", action="store_true", help="keep session logs that already exist")
    arguments = parser.parse_args()

    folder = setting("REPORT", "build/figures")
    lane_path = setting("LANE_FIGURES", "build/signoff/fec_lane/report.json")
    top_path = setting("TOP_FIGURES", "build/signoff/fec_top/report.json")
    try:
        source = layout_source({"fec_top": top_path, "fec_lane": lane_path}, arguments.run)
        parts = []
        if arguments.part in ("all", "timing"):
            run_sessions(folder, arguments.reuse)
            clocks, references, ports, enable_figures = read_sessions(folder)
            parts.append(clock_tables(clocks, references, source))
            parts.append(port_tables(ports, source))
            parts.append(enable_table(enable_figures, source))
        if arguments.part in ("all", "supplies"):
            parts.append(supply_table(lane_path, top_path, source))
    except Missing as error:
        print(f"FAIL integration figures: {error}", file=sys.stderr)
        return 1
    print("\n".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
