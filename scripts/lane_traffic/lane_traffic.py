#!/usr/bin/env python3
"""Traffic at the decode lanes' ports in one bench run: codeword rate, lengths, errors and back-pressure."""

import argparse
import json
import os
import subprocess
import sys

import numpy

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MONITOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lane_monitor.sv")
PERIOD_NS = 9.765625

LEVELS = {
    "fec_top": {"design": "design.json", "lanes": ["dut.u_lane0", "dut.u_lane1", "dut.u_lane2", "dut.u_lane3"]},
    "fec_lane": {"design": "designs/fec_lane.json", "lanes": ["dut"]},
}

PORTS = ["rst_n", "dsp_valid", "dsp_ready", "dsp_byte", "dsp_reliability", "dsp_first", "dsp_last", "dsp_length",
         "dsp_t", "dsp_trials", "col_valid", "col_ready", "col_last", "col_status"]

# Sent words, read from the bench's own records once the run ends
SENT_TOP = """
    final begin
        for (int b = 0; b < bench.generated.size(); b++) begin
            string text;
            text = "";
            for (int i = 0; i < bench.generated[b].clean.size(); i++)
                text = {text, $sformatf("%02h", bench.generated[b].clean[i])};
            $display("SENT burst %0d %0d %0d %s", bench.generated[b].n, bench.generated[b].t,
                     bench.generated[b].depth, (text.len() > 0) ? text : "-");
        end
    end
"""

SENT_LANE = """
    final begin
        for (int w = 0; w < bench.words.size(); w++) begin
            string text;
            text = "";
            for (int j = 0; j < bench.words[w].n; j++)
                text = {text, $sformatf("%02h", bench.words[w].sent[8 * j +: 8])};
            $display("SENT word %0d %0d 1 %s", bench.words[w].n, bench.words[w].t,
                     bench.words[w].has_sent ? text : "-");
        end
    end
"""


def kit_memories():
    paths = []
    with open(os.path.join(ROOT, "scripts", "fourstate", "kit_memories.f")) as listing:
        for line in listing:
            line = line.strip()
            if line and not line.startswith("#"):
                paths.append(os.path.expandvars(line))
    return paths


def write_wrapper(level, bench_top, path):
    lines = ["`timescale 1ns/1ps", "module lane_traffic_top;", "", f"    {bench_top} bench ();", ""]
    for index, lane in enumerate(LEVELS[level]["lanes"]):
        connections = ",\n".join(f"        .{port} (bench.{lane}.{port})" for port in ["clk"] + PORTS)
        lines.append(f"    lane_monitor #(.LANE({index})) monitor{index} (\n{connections}\n    );\n")
    lines.append(SENT_TOP if level == "fec_top" else SENT_LANE)
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def build(level, work, threads):
    with open(os.path.join(ROOT, LEVELS[level]["design"])) as source:
        design = json.load(source)
    bench = design["bench"]
    wrapper = os.path.join(work, "lane_traffic_top.sv")
    write_wrapper(level, bench["top"], wrapper)
    sources = kit_memories() + [os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v")]
    sources += [os.path.join(ROOT, name) for name in design["files"] + bench["files"]]
    sources += [MONITOR, wrapper]
    includes = [f"-I{os.path.join(ROOT, name)}" for name in design["inc"] + bench["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(threads), "--Mdir", os.path.join(work, "obj"),
               "--top-module", "lane_traffic_top", "-o", "bench", "-O1"] + includes + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL: build of the {level} bench, see {log.name}")


def simulate(work, plusargs):
    command = [os.path.join(work, "obj", "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    with open(os.path.join(work, "run.log"), "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(work, "run.log")


# Log reading

class Codeword:
    def __init__(self, lane, first, n, t, trials):
        self.lane = lane
        self.first = first
        self.n = n
        self.t = t
        self.trials = trials
        self.last = None
        self.values = None
        self.levels = None
        self.out = None
        self.status = None
        self.errors = None


def read_log(path):
    lanes = {}
    states = {}
    sent = []
    passed = False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if line.startswith("BENCH PASS"):
                passed = True
            if fields[:1] == ["SENT"]:
                n, t, depth = (int(value) for value in fields[2:5])
                sent.append((n, t, depth, None if fields[5] == "-" else bytes.fromhex(fields[5])))
                continue
            if fields[:1] != ["LANE"]:
                continue
            lane, cycle, kind = int(fields[1]), int(fields[2]), fields[3]
            words = lanes.setdefault(lane, [])
            if kind == "state":
                states.setdefault(lane, []).append((cycle, fields[4]))
            elif kind == "first":
                words.append(Codeword(lane, cycle, *(int(value) for value in fields[4:7])))
            elif kind == "last":
                word = words[-1]
                word.last = cycle
                word.values = bytes.fromhex(fields[4])
                word.levels = [int(level, 16) for level in fields[5]]
            elif kind == "out":
                pending = [word for word in words if word.out is None]
                pending[0].out = cycle
                pending[0].status = int(fields[4], 16)
    return lanes, states, sent, passed


def match_sent(lanes, sent):
    """Count each word's errors against the nearest sent codeword of its length and T."""
    candidates = {}
    for n, t, depth, clean in sent:
        if clean is None:
            continue
        array = numpy.frombuffer(clean, dtype=numpy.uint8)[: depth * n].reshape(n, depth).T
        candidates.setdefault((n, t), []).append(array)
    stacked = {key: numpy.concatenate(arrays) for key, arrays in candidates.items()}
    for words in lanes.values():
        for word in words:
            if word.values is None or (word.n, word.t) not in stacked:
                continue
            received = numpy.frombuffer(word.values, dtype=numpy.uint8)
            differences = (stacked[(word.n, word.t)] != received).sum(axis=1)
            best = int(differences.min())
            # A word of random bytes lies about n away from every codeword
            word.errors = best if best < word.n * 3 // 4 else None


def state_cycles(changes, start, stop):
    """Cycles in [start, stop) for each state string."""
    counts = {}
    for index, (cycle, state) in enumerate(changes):
        following = changes[index + 1][0] if index + 1 < len(changes) else stop
        low = max(cycle, start)
        high = min(following, stop)
        if high > low:
            counts[state] = counts.get(state, 0) + high - low
    return counts


# Figures

def spread(values):
    if not values:
        return None
    return {"mean": sum(values) / len(values), "min": min(values), "max": max(values)}


def shares(values):
    total = len(values)
    table = {}
    for value in values:
        table[value] = table.get(value, 0) + 1
    return {str(key): count / total for key, count in sorted(table.items())}


def figures(groups, skip):
    """Timing over each lane's steady window, distributions pooled over the lanes' codewords."""
    words = []
    starts = []
    gaps = []
    spans = []
    rates = []
    counts = {}
    for lane_words, changes in groups:
        lane_words = [word for word in lane_words if word.last is not None]
        words += lane_words
        steady = lane_words[skip: len(lane_words) - skip] if len(lane_words) > 2 * skip + 1 else lane_words
        start = steady[0].first
        stop = steady[-1].first
        starts += [later.first - earlier.first for earlier, later in zip(steady, steady[1:])]
        gaps += [later.first - earlier.last for earlier, later in zip(steady, steady[1:])]
        spans += [word.last - word.first + 1 for word in steady]
        rates.append(1000.0 * (len(steady) - 1) / (stop - start))
        for state, count in state_cycles(changes, start, stop).items():
            counts[state] = counts.get(state, 0) + count
    window = sum(counts.values())

    # state bits: rst_n, dsp_valid, dsp_ready, col_valid, col_ready
    def cycles(test):
        return sum(count for state, count in counts.items() if test(state))

    valid_cycles = cycles(lambda state: state[3] == "1")
    delivered = [word for word in words if word.status is not None]
    statuses = [word.status for word in delivered]
    known = [word.errors for word in words if word.errors is not None]
    return {
        "codewords": len(words),
        "window_cycles": window // len(groups),
        "codewords_per_kcycle": sum(rates) / len(rates),
        "start_interval": spread(starts),
        "input_span": spread(spans),
        "gap_after_last_byte": spread(gaps),
        "dsp_valid_low": cycles(lambda state: state[1] == "0") / window,
        "dsp_ready_low_while_valid": cycles(lambda state: state[1:3] == "10") / window,
        "col_ready_low": cycles(lambda state: state[4] == "0") / window,
        "col_valid": valid_cycles / window,
        "col_ready_low_while_valid": (cycles(lambda state: state[3:5] == "10") / valid_cycles) if valid_cycles else 0.0,
        "length": shares([word.n for word in words]),
        "t": shares([word.t for word in words]),
        "trials": shares([word.trials for word in words]),
        "errors": spread(known),
        "error_classes": shares([error_class(word) for word in words]),
        "unknown_words": len(words) - len(known),
        "low_reliability_bytes": spread([sum(level <= 3 for level in word.levels) for word in words]),
        "outcome": shares([("clean", "corrected", "failed", "code 3")[status & 3] for status in statuses]),
        "pass": shares([status >> 12 for status in statuses if status & 3 != 2]),
        "corrected": spread([(status >> 2) & 31 for status in statuses if status & 3 == 1]),
        "erasures": spread([(status >> 7) & 31 for status in statuses if status & 3 == 1]),
        "latency": spread([word.out - word.last for word in delivered]),
    }


def error_class(word):
    if word.errors is None:
        return "unknown"
    if word.errors == 0:
        return "0"
    if word.errors <= word.t:
        return "1..T"
    if word.errors <= 2 * word.t:
        return "T+1..2T"
    return ">2T"


# Report

def text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.3f}"
    if isinstance(value, dict) and "mean" in value:
        return f"{value['mean']:.1f} ({value['min']}..{value['max']})"
    # A wide distribution is shortened to its largest shares
    if isinstance(value, dict):
        items = sorted(value.items(), key=lambda item: -item[1])
        shown = " ".join(f"{key}:{share:.2f}" for key, share in items[:6])
        return shown + (f" and {len(items) - 6} more" if len(items) > 6 else "")
    return str(value)


def print_table(columns):
    keys = list(columns[0][1].keys())
    width = max(len(key) for key in keys)
    print("  ".join([" " * width] + [name for name, _ in columns]))
    for key in keys:
        print("  ".join([key.ljust(width)] + [text(figures.get(key)) for _, figures in columns]))


# Comparison against a reference measurement

TOLERANCES = {
    "codewords_per_kcycle": ("relative", 0.05),
    "start_interval": ("relative", 0.05),
    "input_span": ("relative", 0.10),
    "col_ready_low": ("absolute", 0.05),
    "col_ready_low_while_valid": ("absolute", 0.10),
    "dsp_ready_low_while_valid": ("absolute", 0.05),
    "errors": ("relative", 0.15),
    "low_reliability_bytes": ("relative", 0.15),
    "corrected": ("relative", 0.15),
    "erasures": ("relative", 0.15),
    "latency": ("relative", 0.10),
    "length": ("share", 0.02),
    "t": ("share", 0.02),
    "trials": ("share", 0.02),
    "outcome": ("share", 0.10),
    "pass": ("share", 0.10),
}


def compare(measured, reference):
    faults = []
    for key, (kind, limit) in TOLERANCES.items():
        have = measured.get(key)
        want = reference.get(key)
        if have is None or want is None:
            if have != want:
                faults.append(f"{key}: {text(have)}, reference {text(want)}")
            continue
        if kind == "share":
            worst = max(abs(have.get(name, 0.0) - want.get(name, 0.0)) for name in set(have) | set(want))
            bad = worst > limit
        else:
            have_value = have["mean"] if isinstance(have, dict) else have
            want_value = want["mean"] if isinstance(want, dict) else want
            deviation = abs(have_value - want_value)
            bad = deviation > (limit * abs(want_value) if kind == "relative" else limit)
        if bad:
            faults.append(f"{key}: {text(have)}, reference {text(want)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--work", default=None, help="scratch folder (default build/lane_traffic/LEVEL)")
    parser.add_argument("--log", default=None, help="read this run log instead of building and running")
    parser.add_argument("--skip", type=int, default=8, help="codewords left out at each end of a lane's steady window")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in the scratch folder")
    parser.add_argument("--json", default=None, help="write the figures here")
    parser.add_argument("--against", default=None, help="figures of a reference run (JSON) that this run must match")
    arguments = parser.parse_args()

    log = arguments.log
    if log is None:
        work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "lane_traffic", arguments.level))
        os.makedirs(work, exist_ok=True)
        if not (arguments.reuse and os.path.exists(os.path.join(work, "obj", "bench"))):
            build(arguments.level, work, arguments.threads)
        log = simulate(work, arguments.run)

    lanes, states, sent, passed = read_log(log)
    if not passed:
        sys.exit(f"FAIL: the bench run did not pass, see {log}")
    match_sent(lanes, sent)
    groups = [(lanes[lane], states[lane]) for lane in sorted(lanes)]
    per_lane = [figures([group], arguments.skip) for group in groups]
    columns = [(f"lane{lane}", lane_figures) for lane, lane_figures in zip(sorted(lanes), per_lane)]
    pooled = figures(groups, arguments.skip) if len(groups) > 1 else per_lane[0]
    if len(groups) > 1:
        columns.append(("all lanes", pooled))
    print(f"{arguments.level} {arguments.run}: {log}")
    print_table(columns)
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump({"level": arguments.level, "run": arguments.run, "lanes_pooled": pooled,
                       "lanes": per_lane}, output, indent=1)

    if arguments.against:
        with open(arguments.against) as source:
            reference = json.load(source)
        faults = compare(pooled, reference["lanes_pooled"])
        for fault in faults:
            print(f"DEVIATES {fault}")
        print("FAIL" if faults else "PASS", f"against {reference['level']} {reference['run']}")
        sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
