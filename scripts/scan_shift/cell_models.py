#!/usr/bin/env python3
"""Write zero-delay Verilog models of the library cells that netlists use, from Liberty."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[A-Za-z0-9_.\[\]!\-+*&|^\']+|[{}():;,]', re.S)
KEEP = {"library", "cell", "pin", "bus", "ff", "latch", "type", "statetable"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as source:
        tokens = [token for token in TOKEN.findall(source.read())
                  if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_group(kind, names):
        nonlocal position
        group = Group(kind, names)
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            # A group or a complex attribute starts with its argument list
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                if name in KEEP:
                    group.groups.append(parse_group(name, arguments))
                else:
                    skip_group()
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        position += 1
        return group

    def skip_group():
        nonlocal position
        depth = 1
        while depth:
            if tokens[position] == "{":
                depth += 1
            elif tokens[position] == "}":
                depth -= 1
            position += 1

    assert tokens[0] == "library", f"{path} is not a Liberty library"
    position = 1
    while tokens[position] != "{":
        position += 1
    position += 1
    return parse_group("library", [])


class Expression:
    """Liberty boolean expression to Verilog: ' and ! bind first, then ^, then * & or a space, then + |."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&+|]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def verilog(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()!r} in {' '.join(self.tokens)}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() not in (None, "+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.unary() + ")"
        token = self.take()
        if token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r}")
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result


def verilog_of(text):
    return Expression(text).verilog()


def bus_range(bus, types):
    bus_type = types.get(bus.attributes.get("bus_type"))
    if bus_type is None:
        raise ValueError(f"bus {bus.names[0]} has no type")
    return f"[{int(float(bus_type.attributes['bit_from']))}:{int(float(bus_type.attributes['bit_to']))}]"


def cell_model(cell, types, stub):
    name = cell.names[0]
    pins = [(pin, "") for pin in cell.children("pin")]
    pins += [(bus, bus_range(bus, types)) for bus in cell.children("bus")]
    ports = [(pin.names[0], pin.attributes.get("direction"), width) for pin, width in pins
             if pin.attributes.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"    {direction} wire {width + ' ' if width else ''}{port}"
                            for port, direction, width in ports))
    lines.append(");")

    # Memories and other cells without functions only need their pins here
    if stub:
        for port, direction, width in ports:
            if direction == "output":
                lines.append(f"    assign {port} = '0;")
        lines.append("endmodule")
        return "\n".join(lines)

    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        role = {key: pin.names[0] for pin, _ in pins for key in
                ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
                if pin.attributes.get(key, "false").strip('"') == "true"}
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate type {gating} is not modelled")
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        clock = role["clock_gate_clock_pin"]
        lines += ["    reg enable_latched;",
                  "    always_latch",
                  f"        if (!{clock})",
                  f"            enable_latched = {enable};",
                  f"    assign {role['clock_gate_out_pin']} = {clock} & enable_latched;",
                  "endmodule"]
        return "\n".join(lines)

    for storage in cell.children("ff") + cell.children("latch"):
        state, inverse = storage.names[0], storage.names[1] if len(storage.names) > 1 else None
        lines.append(f"    reg {state};")
        if inverse:
            lines.append(f"    wire {inverse} = ~{state};")
        clear = storage.attributes.get("clear")
        preset = storage.attributes.get("preset")
        if storage.kind == "ff":
            clock = verilog_of(storage.attributes["clocked_on"])
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
                lines.append(f"    wire {state}_clock = {clock};")
                clock = f"{state}_clock"
            events = [f"posedge {clock}"]
            if clear:
                lines.append(f"    wire {state}_clear = {verilog_of(clear)};")
                events.append(f"posedge {state}_clear")
            if preset:
                lines.append(f"    wire {state}_preset = {verilog_of(preset)};")
                events.append(f"posedge {state}_preset")
            lines.append(f"    always @({' or '.join(events)})")
            assign = "<="
            update = verilog_of(storage.attributes["next_state"])
            condition = None
        else:
            lines.append("    always_latch")
            assign = "="
            update = verilog_of(storage.attributes["data_in"])
            condition = verilog_of(storage.attributes["enable"])
        branches = []
        if clear:
            branches.append((f"{state}_clear" if storage.kind == "ff" else verilog_of(clear), "1'b0"))
        if preset:
            branches.append((f"{state}_preset" if storage.kind == "ff" else verilog_of(preset), "1'b1"))
        branches.append((condition, update))
        keyword = "if"
        for test, result in branches:
            if test is None:
                lines.append(f"        {'else ' if keyword == 'else if' else ''}{state} {assign} {result};")
            else:
                lines.append(f"        {keyword} ({test}) {state} {assign} {result};")
                keyword = "else if"

    for pin, _ in pins:
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if pin.attributes.get("direction") == "output" and function:
            lines.append(f"    assign {pin.names[0]} = {verilog_of(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def instantiated_cells(netlists):
    defined, used = set(), set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    for path in netlists:
        with open(path) as source:
            text = source.read()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.M))
        used.update(match.group(1) for match in instance.finditer(text) if match.group(1) not in VERILOG_WORDS)
    return sorted(used - defined)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, with functions")
    parser.add_argument("--stub-liberty", nargs="*", default=[], help="libraries whose cells get pins only")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells, types = {}, {}
    for path, stub in [(path, False) for path in arguments.liberty] + [(path, True) for path in arguments.stub_liberty]:
        library = parse_liberty(path)
        for bus_type in library.children("type"):
            types[bus_type.names[0]] = bus_type
        for cell in library.children("cell"):
            for bus_type in cell.children("type"):
                types[bus_type.names[0]] = bus_type
            cells.setdefault(cell.names[0], (cell, stub))

    needed = instantiated_cells(arguments.netlist)
    missing = [name for name in needed if name not in cells]
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")

    models = []
    for name in needed:
        cell, stub = cells[name]
        models.append(cell_model(cell, types, stub))
    with open(arguments.output, "w") as output:
        output.write(f"// Generated by scripts/scan_shift/cell_models.py from {' '.join(arguments.liberty + arguments.stub_liberty)}\n")
        output.write("// Zero-delay models of the cells that the netlists use\n\n")
        output.write("\n\n".join(models) + "\n")
    print(f"{len(models)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
