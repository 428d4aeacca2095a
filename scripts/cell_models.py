#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, read_liberty, read_verilog

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()])")


def verilog_expression(function, names, cell):
    text = function.strip()
    result = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{cell}: function '{function}' is not read at '{text[position:]}'")
        token = match.group(1)
        position = match.end()
        if token[0].isalpha() or token[0] == "_":
            if token not in names:
                raise NetlistError(f"{cell}: function '{function}' names {token}, which is no pin or state")
            if result and (result[-1][-1].isalnum() or result[-1] == ")"):
                raise NetlistError(f"{cell}: function '{function}' has an implicit and, which is not read")
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return re.sub(r"(?<=[~(]) | (?=\))", "", " ".join(result))


def cell_model(cell):
    unsupported = cell.groups - {"ff"}
    if unsupported:
        raise NetlistError(f"{cell.name}: {', '.join(sorted(unsupported))} groups have no generated model")
    inputs = cell.inputs()
    outputs = cell.outputs()
    names = set(inputs)
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.ff:
        if "clear" in cell.ff or "preset" in cell.ff:
            raise NetlistError(f"{cell.name}: a flop with clear or preset has no generated model")
        state, inverse = cell.ff["states"]
        names |= {state, inverse}
        clock = cell.ff["clocked_on"].strip("() ")
        edge = "posedge"
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:].strip()
        if clock not in inputs:
            raise NetlistError(f"{cell.name}: clocked_on '{cell.ff['clocked_on']}' is not read")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock}) {state} <= {verilog_expression(cell.ff['next_state'], names, cell.name)};")

    for pin in outputs:
        if pin not in cell.functions:
            raise NetlistError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin], names, cell.name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the cells that a netlist uses, from Liberty")
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of the project, whose cells are left out")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    modelled = set()
    for path in arguments.models:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    netlist = read_verilog(arguments.netlist)
    used = {cell for cell, _, _ in netlist.instances} - modelled
    connected = {cell for cell, _, pins in netlist.instances if pins}
    cells = read_liberty(arguments.lib, used)
    missing = sorted((used & connected) - set(cells))
    if missing:
        raise NetlistError(f"no Liberty cell and no model for {', '.join(missing)}")

    # fill and tap cells have no connections in the netlist
    with open(arguments.output, "w") as output:
        for name in sorted(used):
            output.write(cell_model(cells[name]) if name in cells else f"module {name};\nendmodule\n")
    print(f"cell models: {len(used)} cells written to {arguments.output}, "
          f"{len(modelled & {cell for cell, _, _ in netlist.instances})} taken from the project")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        sys.exit(f"cell models: FAIL {error}")
