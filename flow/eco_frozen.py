#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off configuration from the ECO stage's reports."""
import argparse


def toml_list(names):
    return "[\n" + "".join(f'    "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="the netlist change's report")
    parser.add_argument("--removed", required=True, help="cells that the ECO stage removed")
    parser.add_argument("--report", required=True, help="the ECO stage's report, with its clock leaves")
    parser.add_argument("--start", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    registers = []
    with open(arguments.change) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "new":
                registers.append(fields[1].replace("[", "\\[").replace("]", "\\]"))
    with open(arguments.removed) as handle:
        removed = [line.strip() for line in handle if line.strip()]
    with open(arguments.report) as handle:
        leaves = [line.split()[1] for line in handle if line.startswith("clock_leaf ")]
    if not registers:
        raise SystemExit(f"{arguments.change} names no new register")

    reason = (f"The ECO adds {len(registers)} registers, which join the clock tree as new sinks, and "
              f"{len(leaves)} leaf buffers that clock them, and it removes the {len(removed)} cells of the "
              "old next-state logic of the changed response registers, which its new cones leave without "
              "a load. The lists are the ECO stage's own.")
    names = [name.replace("\\", "\\\\") for name in registers + leaves + removed]
    with open(arguments.output, "w") as handle:
        handle.write("# Written by flow/eco_frozen.py from the ECO stage's reports (make eco1-frozen)\n")
        handle.write("[frozen]\n")
        handle.write(f'start = "{arguments.start}"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        handle.write(f'reason = "{reason}"\n')
        handle.write(f"except = {toml_list(names)}\n")


if __name__ == "__main__":
    main()
