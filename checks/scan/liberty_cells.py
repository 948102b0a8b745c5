#!/usr/bin/env python3
"""Two-state Verilog models of standard cells, written from their Liberty functions."""

import argparse
import gzip
import re
import sys

OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}


def fail(message):
    sys.exit(f"liberty_cells: {message}")


def expression(text, cell):
    """Liberty Boolean function to Verilog."""
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", text):
        if token in OPERATORS:
            out.append(OPERATORS[token])
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]", token):
            out.append(token)
        else:
            fail(f"{cell}: cannot read function '{text}'")
    return " ".join(out).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def edge(text, cell):
    """Clock expression of an ff group to an event."""
    text = text.strip()
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        return f"posedge {text}"
    match = re.fullmatch(r"!\s*([A-Za-z_]\w*)", text)
    if match:
        return f"negedge {match.group(1)}"
    fail(f"{cell}: clock '{text}' is not a pin or its inverse")


def read_cells(path):
    """Cells of one Liberty file as dictionaries of pins and state groups."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    cells = []
    stack = []
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, args = group.group(1), group.group(2).replace('"', "").strip()
            node = {"kind": kind, "args": [a.strip() for a in args.split(",")], "attrs": {}}
            if kind == "cell":
                node["pins"] = []
                node["state"] = []
                cells.append(node)
            elif stack and kind == "pin" and stack[-1]["kind"] == "cell":
                stack[-1]["pins"].append(node)
            elif stack and kind in ("ff", "latch", "statetable") and stack[-1]["kind"] == "cell":
                stack[-1]["state"].append(node)
            stack.append(node)
            if line.endswith("}"):
                stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;\s*$", line)
        if attribute and stack:
            stack[-1]["attrs"][attribute.group(1)] = attribute.group(2).strip('"')
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return cells


def model(cell):
    name = cell["args"][0]
    pins = [p for p in cell["pins"] if p["attrs"].get("direction") in ("input", "output", "inout")]
    inputs = [p["args"][0] for p in pins if p["attrs"]["direction"] == "input"]
    outputs = [p for p in pins if p["attrs"]["direction"] == "output"]
    lines = [f"module {name} ({', '.join(p['args'][0] for p in pins)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {p['args'][0]};" for p in outputs]

    gate_type = cell["attrs"].get("clock_gating_integrated_cell")
    for state in cell["state"]:
        kind, attrs = state["kind"], state["attrs"]
        if kind == "ff":
            var, inverse = state["args"][0], state["args"][1]
            events = [edge(attrs["clocked_on"], name)]
            lines.append(f"    reg {var};")
            lines.append(f"    wire {inverse} = ~{var};")
            branches = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in attrs:
                    lines.append(f"    wire {key} = {expression(attrs[key], name)};")
                    events.append(f"posedge {key}")
                    branches.append((key, value))
            lines.append(f"    always @({' or '.join(events)})")
            prefix = ""
            for key, value in branches:
                lines.append(f"        {prefix}if ({key}) {var} <= {value};")
                prefix = "else "
            lines.append(f"        {prefix}{var} <= {expression(attrs['next_state'], name)};")
        elif kind == "latch":
            var, inverse = state["args"][0], state["args"][1]
            lines.append(f"    reg {var};")
            lines.append(f"    wire {inverse} = ~{var};")
            lines.append(f"    always_latch if ({expression(attrs['enable'], name)}) "
                         f"{var} = {expression(attrs['data_in'], name)};")
        elif kind == "statetable" and gate_type == "latch_posedge_precontrol":
            # The enable and the test enable are ORed ahead of a latch that is open while the
            # clock is low.
            clock = [p["args"][0] for p in pins if p["attrs"].get("clock_gate_clock_pin") == "true"]
            enables = [p["args"][0] for p in pins
                       if p["attrs"].get("clock_gate_enable_pin") == "true"
                       or p["attrs"].get("clock_gate_test_pin") == "true"]
            if len(clock) != 1 or len(enables) != 2:
                fail(f"{name}: clock gate pins not recognised")
            var = next(p["args"][0] for p in cell["pins"] if p["attrs"].get("direction") == "internal")
            lines.append(f"    reg {var};")
            lines.append(f"    always_latch if (!{clock[0]}) {var} = {' | '.join(enables)};")
        else:
            fail(f"{name}: cannot model its {kind} group ({gate_type or 'no clock gate type'})")

    for pin in outputs:
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if function is None:
            fail(f"{name}: output {pin['args'][0]} has no function")
        lines.append(f"    assign {pin['args'][0]} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.liberty:
        cells = read_cells(path)
        if not cells:
            fail(f"{path} holds no cell")
        for cell in cells:
            name = cell["args"][0]
            if name not in modules:
                modules[name] = model(cell)
    with open(args.output, "w") as handle:
        handle.write("// Generated from Liberty for the scan shift simulation\n\n")
        handle.write("\n\n".join(modules[name] for name in sorted(modules)))
        handle.write("\n")
    print(f"liberty_cells: {len(modules)} cells from {len(args.liberty)} files")


if __name__ == "__main__":
    main()
