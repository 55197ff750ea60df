#!/usr/bin/env python3
# ============================================================================
# liberty_cells.py : simulation models of kit cells from Liberty
# ============================================================================
"""Write zero-delay SystemVerilog models of the cells in Liberty files.

Flip-flops update with non-blocking assignments, so that a zero-delay
netlist has no race between a clock tree and the data paths beside it.
Cells that a function cannot describe stop the run with an error.
"""

import argparse
import fnmatch
import re
import sys


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        name = stream[index]
        if name == "}":
            stack.pop()
            index += 1
            continue
        if name == ";":
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ""
        if following == ":":
            end = index + 2
            while stream[end] not in (";", "}"):
                end += 1
            value = " ".join(stream[index + 2:end]).strip('"')
            stack[-1].attributes[name] = value
            index = end
            continue
        if following == "(":
            close = stream.index(")", index)
            args = [item.strip('"') for item in stream[index + 2:close] if item != ","]
            if close + 1 < len(stream) and stream[close + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
            continue
        raise SyntaxError(f"unexpected token {name!r} near token {index}")
    if len(stack) != 1:
        raise SyntaxError("unbalanced braces")
    return root


# ----------------------------------------------------------------------------
# Boolean functions to Verilog
# ----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def expression(text, names):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1

    # Liberty writes AND as a space too: insert it between two operands
    joined = []
    for item in items:
        if joined:
            before = joined[-1]
            operand_end = before == ")" or before == "'" or re.match(r"[A-Za-z_01]", before)
            operand_start = item in ("(", "!") or re.match(r"[A-Za-z_01]", item)
            if operand_end and operand_start:
                joined.append("*")
        joined.append(item)

    output = []
    for item in joined:
        if item == "'":
            # Postfix complement applies to the operand just written
            depth = 0
            start = len(output) - 1
            while start >= 0:
                if output[start] == ")":
                    depth += 1
                elif output[start] == "(":
                    depth -= 1
                if depth == 0:
                    break
                start -= 1
            output.insert(start, "~(")
            output.append(")")
        elif item == "!":
            output.append("~")
        elif item in ("*", "&"):
            output.append(" & ")
        elif item in ("+", "|"):
            output.append(" | ")
        elif item == "^":
            output.append(" ^ ")
        elif item in ("0", "1"):
            output.append("1'b" + item)
        elif item in ("(", ")"):
            output.append(item)
        else:
            if item not in names:
                raise ValueError(f"function {text!r} names {item}, which is no pin or state")
            output.append(item)
    return "".join(output)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") != "internal"]
    supplies = [pin.args[0] for pin in cell.children("pg_pin")]
    states = {}
    for kind in ("ff", "latch"):
        for group in cell.children(kind):
            states[kind] = group
    state_names = []
    if states:
        group = list(states.values())[0]
        state_names = group.args
    names = set(pin.args[0] for pin in pins) | set(state_names)

    ports = []
    body = []
    for pin in pins:
        direction = pin.attributes.get("direction", "input")
        ports.append(f"{direction} {pin.args[0]}")
    for supply in supplies:
        ports.append(f"inout {supply}")

    if "ff" in states:
        group = states["ff"]
        state, inverse = group.args
        clock = expression(group.attributes["clocked_on"], names)
        next_state = expression(group.attributes["next_state"], names)
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  wire clock_edge = {clock};")
        sensitivity = ["posedge clock_edge"]
        if clear:
            body.append(f"  wire clear_level = {expression(clear, names)};")
            sensitivity.append("posedge clear_level")
        if preset:
            body.append(f"  wire preset_level = {expression(preset, names)};")
            sensitivity.append("posedge preset_level")
        body.append(f"  always @({' or '.join(sensitivity)})")
        if clear and preset:
            body.append("    if (clear_level) " + f"{state} <= 1'b0;")
            body.append("    else if (preset_level) " + f"{state} <= 1'b1;")
            body.append(f"    else {state} <= {next_state};")
        elif clear:
            body.append("    if (clear_level) " + f"{state} <= 1'b0;")
            body.append(f"    else {state} <= {next_state};")
        elif preset:
            body.append("    if (preset_level) " + f"{state} <= 1'b1;")
            body.append(f"    else {state} <= {next_state};")
        else:
            body.append(f"    {state} <= {next_state};")
    elif "latch" in states:
        group = states["latch"]
        state, inverse = group.args
        enable = expression(group.attributes["enable"], names)
        data = expression(group.attributes["data_in"], names)
        clear = group.attributes.get("clear")
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append("  always_latch")
        if clear:
            body.append(f"    if ({expression(clear, names)}) {state} = 1'b0;")
            body.append(f"    else if ({enable}) {state} = {data};")
        else:
            body.append(f"    if ({enable}) {state} = {data};")

    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {gating} has no model")
        inputs = {pin.args[0]: pin for pin in pins if pin.attributes.get("direction") == "input"}
        clock = [pin for pin, group in inputs.items() if group.attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, group in inputs.items()
                   if group.attributes.get("clock_gate_enable_pin") == "true"
                   or group.attributes.get("clock_gate_test_pin") == "true"]
        outputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "output"]
        if len(clock) != 1 or len(outputs) != 1 or not enables:
            raise ValueError(f"{name}: clock gate pins not recognized")
        body.append("  reg enable_latch;")
        body.append(f"  always_latch if (!{clock[0]}) enable_latch = {' | '.join(enables)};")
        body.append(f"  assign {outputs[0]} = {clock[0]} & enable_latch;")
        return module_text(name, ports, body)

    for pin in pins:
        function = pin.attributes.get("function")
        if pin.attributes.get("direction") not in ("output", "inout") or function is None:
            continue
        value = expression(function, names)
        three_state = pin.attributes.get("three_state")
        if three_state:
            value = f"({expression(three_state, names)}) ? 1'bz : ({value})"
        body.append(f"  assign {pin.args[0]} = {value};")

    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    if any("function" not in pin.attributes for pin in outputs):
        raise ValueError(f"{name}: an output without a function")
    return module_text(name, ports, body)


def module_text(name, ports, body):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    lines.extend(body)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def used_cells(netlist):
    found = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--netlist", help="model only the cells that this netlist instantiates")
    parser.add_argument("--empty", action="append", default=[],
                        help="pattern of cells without function, written as empty modules")
    parser.add_argument("--external", action="append", default=[], help="cell modelled in another file")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    wanted = used_cells(options.netlist) if options.netlist else None
    models = []
    written = set()
    for path in options.liberty:
        with open(path) as handle:
            root = parse(handle.read())
        for library in root.children("library"):
            for cell in library.children("cell"):
                name = cell.args[0]
                if name in written or (wanted is not None and name not in wanted):
                    continue
                models.append(cell_model(cell))
                written.add(name)
    for name in sorted(wanted or []):
        if name not in written and any(fnmatch.fnmatchcase(name, pattern) for pattern in options.empty):
            models.append(f"module {name} (input pad);\nendmodule\n")
            written.add(name)

    if wanted is not None:
        missing = sorted(wanted - written - set(options.external) - {"module"})
        if missing:
            sys.exit(f"liberty_cells: no model for {', '.join(missing)}")

    with open(options.output, "w") as handle:
        handle.write("// Written by scripts/liberty_cells.py from " + " ".join(options.liberty) + "\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(models))
    print(f"liberty_cells: {len(written)} models in {options.output}")


if __name__ == "__main__":
    main()
