#!/usr/bin/env python3
"""Netlist change of a functional ECO, as Tcl data for the ECO's stage.

Generated output: the change list that this script writes is rebuilt by make
and never committed.
"""
import argparse
import json
import random
import re
import sys

LEAF_TYPES = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|RM_IHPSG13_|fec_lane$|\$_(\w*DFF\w*|DLATCH\w*|SR_\w*)$)")
BUFFER_TYPES = re.compile(r"^(sg13g2_buf_|\$_BUF_$)")
TIE_TYPES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        # Names as the database holds them: a bus bit is name[i], and the
        # brackets of an escaped single-bit name are escaped
        self.names = {}
        for name, entry in module["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(database_name(name) if len(entry["bits"]) == 1
                                                          else f"{name}[{index}]")
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]", None)
        self.memo = {}

    def signature(self, bit):
        """Structure of a net's fan-in cone down to registers, macros and ports."""
        if isinstance(bit, str):
            return ("const", bit)
        if bit in self.memo:
            return self.memo[bit]
        kind, name, pin = self.driver.get(bit, ("undriven", bit, None))
        if kind == "port":
            result = ("port", name)
        elif kind == "undriven":
            result = ("undriven", str(bit))
        else:
            cell = self.cells[name]
            cell_type = cell["type"]
            if LEAF_TYPES.match(cell_type):
                result = ("leaf", name, pin)
            elif cell_type in TIE_TYPES:
                result = ("const", TIE_TYPES[cell_type])
            elif BUFFER_TYPES.match(cell_type):
                result = self.signature(cell["connections"]["A"][0])
            else:
                inputs = tuple(sorted((p, self.signature(b[0])) for p, b in cell["connections"].items()
                                      if cell["port_directions"][p] == "input"))
                result = ("gate", cell_type, pin, inputs)
        self.memo[bit] = result
        return result


def liberty_functions(paths):
    """Output functions of the library's combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(\{[^{}]*\}[^{}]*)*)", body):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_match.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin_match.group(1))] = expression
    return functions


class Simulator:
    """Random simulation of a netlist's combinational logic, every leaf a random word."""
    WIDTH = 2048

    def __init__(self, netlist, functions, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.values = seed_values
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(self.WIDTH)
        return self.values[key]

    def value(self, bit):
        if isinstance(bit, str):
            return self.mask if bit == "1" else 0
        if bit in self.memo:
            return self.memo[bit]
        kind, name, pin = self.netlist.driver.get(bit, ("undriven", bit, None))
        if kind == "port":
            result = self.leaf(("port", name))
        elif kind == "undriven":
            result = self.leaf(("undriven", self.netlist, bit))
        else:
            cell = self.netlist.cells[name]
            index = cell["connections"][pin].index(bit)
            expression = self.functions.get((cell["type"], pin))
            if LEAF_TYPES.match(cell["type"]) or expression is None:
                result = self.leaf(("leaf", name, pin, index))
            else:
                inputs = {input_pin: self.value(bits[0]) for input_pin, bits in cell["connections"].items()
                          if cell["port_directions"][input_pin] == "input"}
                result = eval(expression, {"__builtins__": {}}, inputs) & self.mask
        self.memo[bit] = result
        return result


def sinks(netlist):
    """Every input pin of a register, macro or lane, and every output port bit."""
    found = {}
    for name, cell in netlist.cells.items():
        if LEAF_TYPES.match(cell["type"]):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for index, bit in enumerate(bits):
                        found[("pin", name, pin, index)] = bit
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                found[("port", name, None, index)] = bit
    return found


def changed_registers(frozen, patched):
    """Registers that are new or whose next state differs, from the generic netlists."""
    frozen_sinks = sinks(frozen)
    changed = set()
    for key, bit in sinks(patched).items():
        kind, name, pin, index = key
        if kind == "pin" and name not in frozen.cells:
            changed.add(name)
            continue
        if key not in frozen_sinks:
            raise SystemExit(f"{key} of the patched netlist is missing in the frozen one")
        if patched.signature(bit) == frozen.signature(frozen_sinks[key]):
            continue
        if kind == "port" or not re.match(r"^\$_\w*DFF", patched.cells[name]["type"]):
            raise SystemExit(f"{name} {pin} changed, and only registers can be changed by this ECO")
        if pin != "D":
            raise SystemExit(f"{name} {pin} changed, and only a register's data input can")
        changed.add(name)
    for name, cell in frozen.cells.items():
        if LEAF_TYPES.match(cell["type"]) and name not in patched.cells:
            raise SystemExit(f"{name} is gone from the patched netlist")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-generic", required=True, help="frozen RTL before technology mapping, as JSON")
    parser.add_argument("--patched-generic", required=True, help="patched RTL before technology mapping, as JSON")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL, as JSON")
    parser.add_argument("--routed", required=True, help="netlist of the routed database, as JSON")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries with the gates' functions")
    parser.add_argument("--top", default="fec_top")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    frozen_generic = Netlist(arguments.frozen_generic, arguments.top)
    patched_generic = Netlist(arguments.patched_generic, arguments.top)
    changed = changed_registers(frozen_generic, patched_generic)
    patched = Netlist(arguments.patched, arguments.top)
    routed = Netlist(arguments.routed, arguments.top)

    # Cut points
    # Both gate-level netlists are simulated with the same random words on
    # every register, macro and port, and a net of the patched cone whose
    # words equal those of a routed net is taken from the routed database.
    # Sign-off's equivalence check then proves the result register by register.
    functions = liberty_functions(arguments.liberty)
    random.seed(1)
    leaves = {}
    patched_simulator = Simulator(patched, functions, leaves)
    routed_simulator = Simulator(routed, functions, leaves)
    routed_words = {}
    for bit in sorted(routed.driver, key=str):
        names = routed.names.get(bit)
        kind, driver, pin = routed.driver[bit]
        if not names:
            continue
        word = routed_simulator.value(bit)
        if word in (0, routed_simulator.mask):
            continue
        # the net nearest the root of a buffer tree is preferred
        buffered = kind == "cell" and routed.cells[driver]["type"].startswith(("sg13g2_buf_", "sg13g2_dlygate"))
        if word not in routed_words or (routed_words[word][1] and not buffered):
            routed_words[word] = (names[0], buffered)
    new_registers = {name for name in changed if name not in routed.cells}
    for name in changed:
        if name not in patched.cells:
            raise SystemExit(f"register {name} is missing in the synthesized patched netlist")

    # A leaf keeps its net in the routed database
    def routed_net(kind, name, pin, index):
        if kind == "port":
            bits = routed.ports[name.split("[")[0]]["bits"]
            bit = bits[int(name.split("[")[1][:-1])] if "[" in name else bits[0]
        else:
            bit = routed.cells[name]["connections"][pin][index]
        if isinstance(bit, str) or bit not in routed.names:
            raise SystemExit(f"{name} {pin} has no net in the routed database")
        return routed.names[bit][0]

    # Cones of the changed registers, cut at registers, macros, lanes and ports
    cells = {}
    nets = {}
    ties = []
    inverters = {}

    def new_net(bit):
        if bit not in nets:
            nets[bit] = f"{arguments.prefix}net_{len(nets)}"
        return nets[bit]

    def reference(bit):
        if isinstance(bit, str):
            ties.append(bit)
            return ["tie", bit]
        word = patched_simulator.value(bit)
        if word in routed_words:
            return ["old", routed_words[word][0]]
        inverse = ~word & patched_simulator.mask
        if inverse in routed_words:
            # the routed database holds the complement, so a new inverter takes it
            inverter = f"{arguments.prefix}inverter_{len(inverters)}"
            if inverse not in inverters:
                inverters[inverse] = inverter
                cells[inverter] = [inverter, arguments.inverter, [["A", ["old", routed_words[inverse][0]]],
                                                                  ["Y", ["new", new_net(("inverse", inverse))]]]]
            return ["new", new_net(("inverse", inverse))]
        kind, name, pin = patched.driver[bit]
        if kind == "port":
            return ["old", routed_net("port", name, None, 0)]
        cell = patched.cells[name]
        if cell["type"] in TIE_TYPES:
            ties.append(TIE_TYPES[cell["type"]])
            return ["tie", TIE_TYPES[cell["type"]]]
        if LEAF_TYPES.match(cell["type"]):
            if name in new_registers:
                return ["new", new_net(bit)]
            return ["old", routed_net("cell", name, pin, cell["connections"][pin].index(bit))]
        if BUFFER_TYPES.match(cell["type"]):
            return reference(cell["connections"]["A"][0])
        if name not in cells:
            cells[name] = None
            pins = []
            for cell_pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][cell_pin] == "input":
                    pins.append([cell_pin, reference(bits[0])])
                else:
                    pins.append([cell_pin, ["new", new_net(bits[0])]])
            cells[name] = [arguments.prefix + database_name(name), cell["type"], pins]
        return ["new", new_net(bit)]

    registers = []
    rewires = []
    for name in sorted(changed):
        cell = patched.cells[name]
        if name in new_registers:
            pins = [[pin, ["new", new_net(bits[0])]] for pin, bits in sorted(cell["connections"].items())
                    if cell["port_directions"][pin] == "output"]
            registers.append([database_name(name), cell["type"], pins])
            for pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][pin] == "input":
                    rewires.append([database_name(name), pin, reference(bits[0])])
        else:
            rewires.append([database_name(name), "D", reference(cell["connections"]["D"][0])])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    with open(arguments.output, "w") as handle:
        handle.write("# Netlist change of the ECO, written by flow/eco_cones.py\n")
        handle.write(f"set eco_registers {tcl(registers)}\n")
        handle.write(f"set eco_cells {tcl(list(cells.values()))}\n")
        handle.write(f"set eco_rewires {tcl(rewires)}\n")

    counts = {}
    for entry in cells.values():
        counts[entry[1]] = counts.get(entry[1], 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write(f"new_registers {len(registers)}\n")
        handle.write(f"changed_registers {len(changed) - len(new_registers)}\n")
        handle.write(f"new_cells {len(cells)}\n")
        handle.write(f"new_nets {len(nets)}\n")
        handle.write(f"tie_loads {len(ties)}\n")
        for name in sorted(changed):
            handle.write(f"{'new' if name in new_registers else 'changed'} {name} {patched.cells[name]['type']}\n")
        for cell_type in sorted(counts):
            handle.write(f"cells {cell_type} {counts[cell_type]}\n")


if __name__ == "__main__":
    main()
