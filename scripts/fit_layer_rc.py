#!/usr/bin/env python3
"""Fit per-layer wire RC to the sign-off extraction and write flow/layer_rc.tcl."""

import argparse
import glob
import os
import re
import sys

import numpy as np

CORNERS = ("slow", "typ", "fast")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

# A layer or cut with less than this in the fit keeps the kit's value
MINIMUM_LENGTH = 5000.0
MINIMUM_NETS = 200
MINIMUM_VIAS = 2000

# A level is refused when fewer of its routed nets than this are found in its SPEF
MINIMUM_MATCH = 0.95


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def plain(name):
    return name.replace("\\", "")


# Tcl lists as written by kit_setup.tcl

def tcl_list(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            words.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def tcl_dict(text):
    words = tcl_list(text)
    return dict(zip(words[0::2], words[1::2]))


def read_kit(path):
    values = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"set kit\((layer_rc|via_rc)\) (.*)$", line.strip())
            if match:
                values[match.group(1)] = {
                    name: {key: float(number) for key, number in tcl_dict(entry).items()}
                    for name, entry in tcl_dict(tcl_list(match.group(2))[0]).items()}
    if "layer_rc" not in values or "via_rc" not in values:
        fail(f"{path} holds no kit(layer_rc) or kit(via_rc)")
    return values["layer_rc"], values["via_rc"]


# Technology LEF: cut layer of each via, and the LEF's own RC for layers the kit omits

def read_lef(paths):
    via_cut = {}
    lef_rc = {}
    cut_layers = set(CUT_LAYERS) | {"Cont"}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            for layer in re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M):
                if layer in cut_layers:
                    via_cut[match.group(1)] = layer
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            rpersq = re.search(r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body)
            cpersq = re.search(r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)", body)
            edge = re.search(r"EDGECAPACITANCE\s+([\d.eE+-]+)", body)
            if width and rpersq and cpersq and edge:
                width = float(width.group(1))
                lef_rc[match.group(1)] = {
                    "res": float(rpersq.group(1)) / width * 1e-3,
                    "cap": float(cpersq.group(1)) * width + 2 * float(edge.group(1))}
    return via_cut, lef_rc


# Routed DEF: wire length per layer and cut count per cut layer of every signal net

def read_def(path, lef_via_cut):
    design = None
    dbu = None
    via_cut = dict(lef_via_cut)
    nets = {}
    clock_nets = set()
    section = None
    current = None
    layer = None
    point = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = float(words[3])
                elif words[0] == "VIAS":
                    section = "VIAS"
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    current = words[1]
                for index, word in enumerate(words):
                    if word == "LAYERS" and words[index + 2] in CUT_LAYERS:
                        via_cut[current] = words[index + 2]
                    elif word == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
                        if words[index + 2] in CUT_LAYERS:
                            via_cut[current] = words[index + 2]
                continue

            # NETS section
            position = 0
            if words[0] == "-":
                current = plain(words[1])
                nets[current] = {"length": {}, "vias": {}}
                position = 2
            while position < len(words):
                word = words[position]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[position + 1]
                    point = None
                    position += 2
                elif word == "USE" and words[position + 1] == "CLOCK":
                    clock_nets.add(current)
                    position += 2
                elif word == "(" and layer is not None:
                    close = words.index(")", position)
                    coordinates = words[position + 1:close]
                    if point is not None and len(coordinates) >= 2:
                        x = point[0] if coordinates[0] == "*" else float(coordinates[0])
                        y = point[1] if coordinates[1] == "*" else float(coordinates[1])
                        length = nets[current]["length"]
                        length[layer] = length.get(layer, 0.0) + abs(x - point[0]) + abs(y - point[1])
                        point = (x, y)
                    elif point is None and len(coordinates) >= 2 and "*" not in coordinates[:2]:
                        point = (float(coordinates[0]), float(coordinates[1]))
                    position = close + 1
                elif word == "RECT" or word == "VIRTUAL":
                    # patches add metal that the length model does not follow
                    close = words.index(")", position)
                    position = close + 1
                    layer = None
                elif word == ";":
                    layer = None
                    point = None
                    position += 1
                elif word == "+":
                    if position + 1 < len(words) and words[position + 1] not in ("ROUTED", "FIXED", "COVER", "USE"):
                        layer = None
                    position += 1
                elif layer is not None and point is not None and word in via_cut:
                    cut = via_cut[word]
                    vias = nets[current]["vias"]
                    vias[cut] = vias.get(cut, 0) + 1
                    position += 1
                else:
                    position += 1
    if design is None or dbu is None:
        fail(f"{path} is not a DEF (no DESIGN or UNITS)")
    for net in nets.values():
        net["length"] = {name: value / dbu for name, value in net["length"].items()}
    return design, nets, clock_nets


# SPEF: total capacitance (ground plus coupling) and the sum of resistors per net

def read_spef(path):
    units = {"C": {"FF": 1e-3, "PF": 1.0}, "R": {"OHM": 1.0, "KOHM": 1e3}}
    design = None
    scale = {"C": None, "R": None}
    names = {}
    nets = {}
    current = None
    in_map = False
    in_res = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if in_map and len(words) == 2 and keyword[1:].isdigit():
                    names[keyword] = words[1]
                elif keyword == "*NAME_MAP":
                    in_map = True
                elif keyword == "*D_NET":
                    in_map = False
                    name = names.get(words[1], words[1])
                    current = plain(name)
                    nets[current] = [float(words[2]) * scale["C"], 0.0]
                    in_res = False
                elif keyword == "*RES":
                    in_res = True
                elif keyword in ("*END", "*CAP", "*CONN"):
                    in_res = False
                elif keyword == "*DESIGN":
                    design = words[1].strip('"')
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    scale[keyword[1]] = float(words[1]) * units[keyword[1]][words[2].upper()]
                else:
                    in_map = False
                continue
            if in_res:
                words = line.split()
                if len(words) >= 4:
                    nets[current][1] += float(words[3]) * scale["R"]
    if design is None or scale["C"] is None or scale["R"] is None:
        fail(f"{path} is not a SPEF (no *DESIGN, *C_UNIT or *R_UNIT)")
    return design, scale, nets


# Non-negative least squares (Lawson and Hanson)

def nnls(matrix, target, tolerance=1e-10):
    columns = matrix.shape[1]
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(3 * columns + 10):
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        candidates = np.where(~passive, gradient, -np.inf)
        passive[np.argmax(candidates)] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocking = passive & (trial <= 0)
            step = np.min(solution[blocking] / (solution[blocking] - trial[blocking]))
            solution = solution + step * (trial - solution)
            passive &= solution > tolerance
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def robust_fit(matrix, target):
    """NNLS on error relative to the prediction, with Huber weights, iterated.

    Weighting by the prediction rather than the extracted value keeps the
    median of fit over extraction at 1; weighting by the extracted value reads
    about 5% low.
    """
    weights = np.ones(len(target))
    scale = target.copy()
    for _ in range(8):
        factor = weights / scale
        solution = nnls(matrix * factor[:, None], target * factor)
        prediction = matrix @ solution
        relative = (target - prediction) / np.maximum(prediction, 1e-30)
        spread = 1.4826 * np.median(np.abs(relative - np.median(relative)))
        limit = 1.5 * max(spread, 1e-3)
        weights = np.sqrt(np.minimum(1.0, limit / np.maximum(np.abs(relative), 1e-12)))
        scale = np.maximum(prediction, 1e-6 * target.max())
    return solution


def residual(matrix, solution, target):
    relative = np.abs(matrix @ solution - target) / target
    return np.median(relative), np.percentile(relative, 90)


def read_level(def_path, parasitics, via_cut):
    design, def_nets, clock_nets = read_def(def_path, via_cut)
    routed = [name for name, net in def_nets.items()
              if name not in clock_nets and sum(net["length"].values()) > 0]
    if not routed:
        fail(f"{def_path} has no routed signal net")
    spefs = {}
    scales = {}
    for corner in CORNERS:
        found = sorted(glob.glob(os.path.join(parasitics, f"{corner}_*.spef")))
        if len(found) != 1:
            fail(f"expected one {corner}_*.spef in {parasitics}, found {len(found)}")
        spef_design, scales[corner], spefs[corner] = read_spef(found[0])
        if spef_design != design:
            fail(f"{found[0]} is for {spef_design}, {def_path} for {design}")
        matched = sum(name in spefs[corner] for name in routed)
        if matched < MINIMUM_MATCH * len(routed):
            fail(f"only {matched} of {len(routed)} routed nets of {def_path} are in {found[0]}")
    usable = [name for name in routed
              if all(name in spefs[corner] and min(spefs[corner][name]) > 0 for corner in CORNERS)]
    print(f"{design}: {len(def_nets)} nets, {len(clock_nets)} clock nets left out, "
          f"{len(routed)} routed signal nets, {len(usable)} in the fit")
    lengths = np.array([[def_nets[name]["length"].get(layer, 0.0) for layer in ROUTING_LAYERS]
                        for name in usable])
    cuts = np.array([[def_nets[name]["vias"].get(cut, 0) for cut in CUT_LAYERS] for name in usable],
                    dtype=float)
    extracted = {corner: np.array([spefs[corner][name] for name in usable]) for corner in CORNERS}
    return design, lengths, cuts, extracted, scales


def fit_level(lengths, cuts, extracted, scales, kit_layer, kit_via, lef_rc):
    layer_length = lengths.sum(axis=0)
    layer_nets = (lengths > 0).sum(axis=0)
    fitted_layers = [index for index in range(len(ROUTING_LAYERS))
                     if layer_length[index] >= MINIMUM_LENGTH and layer_nets[index] >= MINIMUM_NETS]
    cut_count = cuts.sum(axis=0)
    fitted_cuts = [index for index in range(len(CUT_LAYERS)) if cut_count[index] >= MINIMUM_VIAS]
    if not fitted_layers:
        fail("no layer has enough wire for a fit")

    results = {}
    for corner in CORNERS:
        capacitance = extracted[corner][:, 0]
        resistance = extracted[corner][:, 1] * 1e-3
        cap_matrix = lengths[:, fitted_layers]
        cap_fit = robust_fit(cap_matrix, capacitance)
        res_matrix = np.hstack([lengths[:, fitted_layers], cuts[:, fitted_cuts]])
        res_fit = robust_fit(res_matrix, resistance)

        # kit values are kOhm/um and pF/um at nominal, the SPEF units carry the corner
        layers = {}
        for layer in ROUTING_LAYERS:
            base = kit_layer.get(layer, lef_rc.get(layer))
            layers[layer] = {"res": base["res"] * scales[corner]["R"], "cap": base["cap"] * scales[corner]["C"],
                             "fitted": False}
        for column, index in enumerate(fitted_layers):
            layers[ROUTING_LAYERS[index]] = {"res": res_fit[column], "cap": cap_fit[column], "fitted": True}
        vias = {cut: {"res": kit_via[cut]["res"] * scales[corner]["R"], "fitted": False} for cut in CUT_LAYERS}
        for column, index in enumerate(fitted_cuts):
            vias[CUT_LAYERS[index]] = {"res": res_fit[len(fitted_layers) + column], "fitted": True}
        results[corner] = {"layers": layers, "vias": vias,
                           "cap_residual": residual(cap_matrix, cap_fit, capacitance),
                           "res_residual": residual(res_matrix, res_fit, resistance)}
    return layer_length, layer_nets, cut_count, results


def print_table(design, layer_length, layer_nets, cut_count, results, kit_layer, kit_via, lef_rc):
    print()
    print(f"{design}: C in fF/um, R in ohm/um (cuts: ohm), kit at nominal, * kept from the kit or LEF")
    header = f"{'layer':10} {'wire um':>10} {'nets':>6} {'kit C':>7}"
    header += "".join(f" {corner + ' C':>8}" for corner in CORNERS)
    header += f" {'kit R':>7}" + "".join(f" {corner + ' R':>8}" for corner in CORNERS)
    print(header)
    for index, layer in enumerate(ROUTING_LAYERS):
        kit = kit_layer.get(layer, lef_rc.get(layer))
        line = f"{layer:10} {layer_length[index]:10.0f} {layer_nets[index]:6d} {kit['cap'] * 1e3:7.4f}"
        for corner in CORNERS:
            entry = results[corner]["layers"][layer]
            line += f" {entry['cap'] * 1e3:7.4f}{' ' if entry['fitted'] else '*'}"
        line += f" {kit['res'] * 1e3:7.3f}"
        for corner in CORNERS:
            entry = results[corner]["layers"][layer]
            line += f" {entry['res'] * 1e3:7.3f}{' ' if entry['fitted'] else '*'}"
        print(line)
    for index, cut in enumerate(CUT_LAYERS):
        line = f"{cut:10} {cut_count[index]:10.0f} {'cuts':>6} {'':7}" + " " * 27
        line += f" {kit_via[cut]['res'] * 1e3:7.2f}"
        for corner in CORNERS:
            entry = results[corner]["vias"][cut]
            line += f" {entry['res'] * 1e3:7.2f}{' ' if entry['fitted'] else '*'}"
        print(line)
    print("|fit - extracted| / extracted per net (median, 90th percentile):")
    for corner in CORNERS:
        cap_median, cap_high = results[corner]["cap_residual"]
        res_median, res_high = results[corner]["res_residual"]
        print(f"  {corner:5} C {cap_median:6.1%} {cap_high:6.1%}   R {res_median:6.1%} {res_high:6.1%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DEF", "PARASITICS"),
                        help="routed DEF and the folder of its sign-off SPEFs (slow_*.spef, typ_*.spef, fast_*.spef)")
    parser.add_argument("--kit", required=True, help="kit.tcl written by flow/kit_setup.tcl")
    parser.add_argument("--lef", action="append",
                        help="technology LEF (default: the kit's sg13g2_tech.lef under PDK_ROOT)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", help="the run that the levels come from, for the file's first line")
    arguments = parser.parse_args()

    lefs = arguments.lef or [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                          "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")]
    kit_layer, kit_via = read_kit(arguments.kit)
    via_cut, lef_rc = read_lef(lefs)
    missing = [layer for layer in ROUTING_LAYERS if layer not in kit_layer and layer not in lef_rc]
    if missing:
        fail(f"no kit or LEF value for {' '.join(missing)}")

    # Each level gets its own fit because their Metal5 differs: the lane's
    # signal wires there read about 0.12 fF/um and the top's long buses 0.20.
    source = arguments.source or ", ".join(os.path.basename(def_path) for def_path, _ in arguments.level)
    lines = [f"# Written by scripts/fit_layer_rc.py from {source} and the sign-off SPEFs",
             "# Resistance in kOhm/um (cuts: kOhm) and capacitance in pF/um, as set_layer_rc takes them,",
             "# fitted per level and corner to the extraction of the routed signal nets (clock nets left out)"]
    for def_path, parasitics in arguments.level:
        design, lengths, cuts, extracted, scales = read_level(def_path, parasitics, via_cut)
        layer_length, layer_nets, cut_count, results = fit_level(
            lengths, cuts, extracted, scales, kit_layer, kit_via, lef_rc)
        print_table(design, layer_length, layer_nets, cut_count, results, kit_layer, kit_via, lef_rc)

        lines.append("")
        kept = [layer for layer in ROUTING_LAYERS if not results["slow"]["layers"][layer]["fitted"]]
        kept += [cut for cut in CUT_LAYERS if not results["slow"]["vias"][cut]["fitted"]]
        if kept:
            lines.append(f"# {design}: too little wire on {' '.join(kept)} for a fit, so these keep the kit's "
                         "value (the LEF's where the kit has none) times the SPEF unit of the corner")
        for corner in CORNERS:
            layers = results[corner]["layers"]
            vias = results[corner]["vias"]
            entries = " ".join(f"{layer} {{res {layers[layer]['res']:.5e} cap {layers[layer]['cap']:.5e}}}"
                               for layer in ROUTING_LAYERS)
            lines.append(f"set layer_rc({design},{corner}) {{{entries}}}")
            entries = " ".join(f"{cut} {{res {vias[cut]['res']:.5e}}}" for cut in CUT_LAYERS)
            lines.append(f"set via_rc({design},{corner}) {{{entries}}}")

    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"\nwrote {arguments.output}")


if __name__ == "__main__":
    main()
