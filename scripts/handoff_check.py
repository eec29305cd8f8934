"""Checks of the hand-off views of fec_top, one view a call."""
import argparse
import re
import sys

# Ports on the west edge, every other signal port is on the north edge
WEST = re.compile(r"(ring_|scan_|test_mode)")
EDGE_LAYER = {"north": "Metal4", "west": "Metal3"}
RING_LAYER = {"west": "TopMetal1", "east": "TopMetal1", "north": "TopMetal2", "south": "TopMetal2"}
GDS_LAYER = {"TopMetal1": (126, 0), "TopMetal2": (134, 0)}
UNTIMED = {"clk", "ring_clk", "scan_en", "test_mode"}
C_UNIT = {"slow": "1.12", "typ": "1", "fast": "0.88"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def rtl_ports(path, module):
    """Bits and directions of a module's ANSI port list."""
    text = open(path).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % module, text, re.S).group(1)
    ports = {}
    for direction, width, name in re.findall(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\d+:\d+\])?\s*(\w+)", header):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        use = re.search(r"USE (\w+)", body).group(1)
        ports = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = re.search(r"LAYER (\S+) ;", port).group(1)
            rects = [tuple(float(value) for value in rect.split())
                     for rect in re.findall(r"RECT\s+([\d.\s-]+?)\s*;", port)]
            ports.append((layer, rects))
        pins[name] = (direction, use, ports)
    obstructions = {}
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                obstructions.setdefault(layer, [])
                continue
            found = re.match(r"\s*RECT\s+([\d.\s-]+?)\s*;", line)
            if found:
                obstructions[layer].append(tuple(float(value) for value in found.group(1).split()))
    return width, height, pins, obstructions


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touches = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
    found = [edge for edge, touching in touches.items() if touching]
    return found[0] if len(found) == 1 else None


def ring_side(rect, width, height):
    x0, y0, x1, y1 = rect
    if y1 - y0 > 0.9 * height:
        return "west" if x1 < width / 2 else "east"
    if x1 - x0 > 0.9 * width:
        return "south" if y1 < height / 2 else "north"
    return None


def check_lef(arguments):
    width, height, pins, obstructions = read_lef(arguments.lef)
    ports = rtl_ports(arguments.rtl, arguments.top)
    signal = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail("LEF has no pin %s" % name)
    for name in sorted(set(signal) - set(ports)):
        fail("LEF pin %s is no port of the RTL" % name)
    for name in sorted(set(ports) & set(signal)):
        direction, use, lef_ports = signal[name]
        if direction != ports[name]:
            fail("%s is %s in the LEF and %s in the RTL" % (name, direction, ports[name]))
        expected = "west" if WEST.match(name) else "north"
        shapes = [(layer, rect) for layer, rects in lef_ports for rect in rects]
        if len(shapes) != 1:
            fail("%s has %d shapes" % (name, len(shapes)))
            continue
        layer, rect = shapes[0]
        edge = edge_of(rect, width, height) or "no"
        if edge != expected or layer != EDGE_LAYER[expected]:
            fail("%s is on %s at the %s edge, not on %s at the %s edge" % (name, layer, edge, EDGE_LAYER[expected], expected))
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name][1] != use:
            fail("LEF has no %s pin %s" % (use.lower(), name))
            continue
        sides = {}
        for layer, rects in pins[name][2]:
            for rect in rects:
                side = ring_side(rect, width, height)
                if side:
                    sides[side] = layer
                else:
                    fail("%s has a shape off the ring on %s at %s" % (name, layer, rect))
        if sides != RING_LAYER:
            fail("%s pins on the ring %s, not %s" % (name, sorted(sides.items()), sorted(RING_LAYER.items())))
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        if not obstructions.get(layer):
            fail("LEF has no obstruction on %s" % layer)
    print("lef %s: %.2f x %.2f um, %d signal pins, VDD %d and VSS %d ring pins, obstructions %s" % (
        arguments.lef, width, height, len(signal), len(pins.get("VDD", ("", "", []))[2]),
        len(pins.get("VSS", ("", "", []))[2]),
        " ".join("%s:%d" % (layer, len(rects)) for layer, rects in obstructions.items())))


def placements(layout, cell, top):
    """How often a cell is placed under the top, through every parent."""
    if cell.cell_index() == top.cell_index():
        return 1
    count = 0
    for parent in cell.each_parent_inst():
        instance = parent.inst()
        count += instance.size() * placements(layout, layout.cell(parent.parent_cell_index()), top)
    return count


def check_gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail("%s has no cell %s" % (arguments.gds, arguments.top))
        return

    # Instances of lanes and SRAMs in the whole tree
    counts = {}
    for pattern, expected in (("fec_lane", 4), ("RM_IHPSG13_1P_1024x64_c2_bm_bist", 4), ("RM_IHPSG13_1P_256x48_c2_bm_bist", 4)):
        cell = layout.cell(pattern)
        if cell is None:
            fail("%s has no cell %s" % (arguments.gds, pattern))
            continue
        placed = placements(layout, cell, top)
        tree = [cell] + [layout.cell(index) for index in cell.called_cells()]
        shapes = sum(member.shapes(index).size() for member in tree for index in layout.layer_indexes())
        counts[pattern] = (placed, shapes)
        if placed != expected:
            fail("%s placed %d times, not %d" % (pattern, placed, expected))
        if shapes == 0:
            fail("%s holds no shapes" % pattern)

    # Top-layer shapes outside the abstract's pins and obstructions
    if arguments.lef:
        width, height, pins, obstructions = read_lef(arguments.lef)
        dbu = layout.dbu
        for layer, (number, datatype) in GDS_LAYER.items():
            covered = db.Region()
            for rect in obstructions.get(layer, []):
                covered.insert(db.DBox(*rect).to_itype(dbu))
            for name in ("VDD", "VSS"):
                for pin_layer, rects in pins.get(name, ("", "", []))[2]:
                    if pin_layer == layer:
                        for rect in rects:
                            covered.insert(db.DBox(*rect).to_itype(dbu))
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            drawn = db.Region(top.begin_shapes_rec(index))
            outside = drawn - covered
            if not outside.is_empty():
                box = outside.bbox().to_dtype(dbu)
                fail("%d %s shapes lie outside the LEF's pins and obstructions, within %s" % (outside.count(), layer, box))
    print("gds %s: %s" % (arguments.gds, ", ".join("%s %d placed, %d shapes in its cells" % (name, placed, shapes)
                                                   for name, (placed, shapes) in counts.items())))


def check_liberty(arguments):
    ports = rtl_ports(arguments.rtl, arguments.top)
    for path in arguments.lib:
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell or cell.group(1) != arguments.top:
            fail("%s has no cell %s" % (path, arguments.top))
            continue
        pins = dict(re.findall(r"pin\(\"([^\"]+)\"\)\s*\{\s*direction : (\w+);", text))
        for name in sorted(set(ports) - set(pins)):
            fail("%s has no pin %s" % (path, name))
        arcs = re.findall(r"related_pin : \"(\w+)\";(?:\s*timing_sense : \w+;)?\s*timing_type : (\w+);", text)
        related = {}
        for pin, kind in arcs:
            related.setdefault(pin, 0)
            related[pin] += 1
        for clock in ("clk", "ring_clk"):
            if not related.get(clock):
                fail("%s has no arc related to %s" % (path, clock))
        # Every output is timed, and every input but the clocks, the test
        # controls held by case analysis and the supplies
        for chunk in text.split('pin("')[1:]:
            name = chunk.split('"', 1)[0]
            kinds_here = re.findall(r"timing_type : (\w+);", chunk)
            if ports.get(name) == "output" and not set(kinds_here) & {"rising_edge", "combinational"}:
                fail("%s gives output %s no arc" % (path, name))
            if ports.get(name) == "input" and name not in UNTIMED and "setup_rising" not in kinds_here:
                fail("%s gives input %s no setup arc" % (path, name))
        kinds = {}
        for kind in re.findall(r"timing_type : (\w+);", text):
            kinds[kind] = kinds.get(kind, 0) + 1
        capacitance = re.findall(r"pin\(\"[^\"]+\"\)\s*\{\s*direction : input;\s*capacitance : ([\d.]+);", text)
        if not any(float(value) > 0 for value in capacitance):
            fail("%s gives no input pin capacitance" % path)
        print("lib %s: %d pins, %d arcs (%s)" % (path, len(pins), sum(kinds.values()),
                                              ", ".join("%s %d" % item for item in sorted(kinds.items()))))


def check_spef(arguments):
    for path in arguments.spef:
        corner = re.search(r"_(slow|typ|fast)\.spef$", path).group(1)
        with open(path) as channel:
            head = channel.read(4096)
        design = re.search(r"^\*DESIGN \"(\w+)\"", head, re.M)
        unit = re.search(r"^\*C_UNIT (\S+) PF", head, re.M)
        if not design or design.group(1) != arguments.top:
            fail("%s is not a SPEF of %s" % (path, arguments.top))
        if not unit or unit.group(1) != C_UNIT[corner]:
            fail("%s has C_UNIT %s, not %s" % (path, unit.group(1) if unit else "none", C_UNIT[corner]))
        nets = 0
        with open(path) as channel:
            for line in channel:
                if line.startswith("*D_NET "):
                    nets += 1
        if nets == 0:
            fail("%s holds no nets" % path)
        print("spef %s: %d nets, C_UNIT %s" % (path, nets, unit.group(1) if unit else "none"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=("lef", "gds", "lib", "spef"))
    parser.add_argument("--top", default="fec_top")
    parser.add_argument("--rtl")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--spef", nargs="*", default=[])
    arguments = parser.parse_args()
    {"lef": check_lef, "gds": check_gds, "lib": check_liberty, "spef": check_spef}[arguments.view](arguments)
    if failures:
        sys.exit(1)


main()
