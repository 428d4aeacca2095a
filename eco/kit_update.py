#!/usr/bin/env python3
import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

FAMILIES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
            ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")


def read(path):
    return gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()


def write(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=6) as file:
            file.write(text)
    else:
        path.write_text(text)


TOKENS = re.compile(r'"[^"]*"|/\*.*?\*/|[{}]', re.S)


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for token in TOKENS.finditer(text, start):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    raise ValueError("unbalanced braces")


def cells(text, wanted=None):
    """{name: (start, end)} of the cell groups, from the start of their line, of every cell or those wanted."""
    found = {}
    for match in re.finditer(r'^[ \t]*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        if wanted is None or match.group(1) in wanted:
            found[match.group(1)] = (match.start(), group_end(text, match.end() - 1))
    return found


def pins(body):
    """[(name, direction, function)] of the signal pins of a cell."""
    found = []
    for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
        pin = body[match.end():group_end(body, match.end() - 1)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
        found.append((match.group(1), direction.group(1) if direction else "",
                      function.group(1) if function else ""))
    return found


def is_sequential(body):
    return bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M)
                or "clock_gating_integrated_cell" in body)


def single_stage(body):
    """'buffer' or 'inverter' for a cell with one input that drives one output, else None."""
    signals = pins(body)
    inputs = [name for name, direction, _ in signals if direction == "input"]
    outputs = [function for _, direction, function in signals if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", outputs[0])
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


def drive(name):
    """Drive strength from the kit's naming (INVx1 1, INVxp67 0.67, CKINVDCx5p33 5.33), or None."""
    match = re.search(r"x(\d*)(?:p(\d+))?f?$", name.split("_")[0])
    if not match or not (match.group(1) or match.group(2)):
        return None
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


def banned_cells(kit, max_drive):
    found = {}
    for path in sorted((kit / "lib" / "NLDM").glob("asap7sc7p5t_*_SLVT_*.lib*")):
        text = read(path)
        for name, (start, end) in cells(text).items():
            body = text[start:end]
            if is_sequential(body):
                found[name] = "sequential"
            elif (kind := single_stage(body)) and (strength := drive(name)) is not None and strength <= max_drive:
                found[name] = f"{kind} x{strength:g}"
    return found


def update_liberty(kit, out, banned):
    out.mkdir(parents=True, exist_ok=True)
    removed = 0
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for family, tail in FAMILIES:
                name = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{tail}"
                source = kit / "lib" / "NLDM" / name
                text = read(source)
                spans = list(cells(text, banned).values())
                if not spans:
                    shutil.copyfile(source, out / name)
                    continue
                for start, end in sorted(spans, reverse=True):
                    text = text[:start] + text[end:].lstrip("\n")
                removed += len(spans)
                # a library that the ban empties is left out, since timers refuse one with no cell
                if not cells(text):
                    print(f"{name}: all {len(spans)} cells removed, file left out")
                    continue
                write(out / name, text)
                print(f"{name}: {len(spans)} cells removed")
    return removed


def scale_layer_rc(source, target, layers, factor):
    lines = []
    for line in source.read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)", line)
        if (match and match.group(1) in layers) or re.match(r"\s*set_wire_rc\b", line):
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * factor:.6g}", line)
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def scale_rules(source, target, levels, factor):
    lines = []
    scaled = False
    for line in source.read_text().splitlines():
        fields = line.split()
        if line.startswith("Metal "):
            scaled = int(fields[1]) in levels and fields[2] != "RESOVER"
        elif scaled and len(fields) == 4 and re.fullmatch(r"[-+.\deE]+", fields[0]):
            # distance, coupling, fringe, resistance
            fields[1:3] = [f"{float(value) * factor:.6g}" for value in fields[1:3]]
            line = " ".join(fields)
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Updated kit views without the banned cells and with raised wire capacitance")
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cap-scale", type=float, required=True)
    parser.add_argument("--cap-layers", nargs="+", required=True)
    parser.add_argument("--ban-max-drive", type=float, required=True)
    arguments = parser.parse_args()

    # banned cells, found in the SLVT Liberty files
    banned = banned_cells(arguments.kit, arguments.ban_max_drive)
    if not banned:
        sys.exit("kit: no banned cell found, so the SLVT libraries were not read")
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "banned.txt", "w") as listing:
        for name in sorted(banned):
            listing.write(f"{name} {banned[name]}\n")
    print(f"{len(banned)} banned cells: {sum(1 for kind in banned.values() if kind == 'sequential')} sequential, "
          f"{sum(1 for kind in banned.values() if kind != 'sequential')} inverters and buffers")

    removed = update_liberty(arguments.kit, arguments.out / "lib", banned)
    print(f"{removed} cell groups removed from {len(CORNERS) * len(FLAVOURS) * len(FAMILIES)} Liberty files")

    # wire capacitance, for the flow's estimates and for extraction
    levels = {int(layer.lstrip("M")) for layer in arguments.cap_layers}
    scale_layer_rc(arguments.kit / "setRC.tcl", arguments.out / "setRC.tcl", set(arguments.cap_layers), arguments.cap_scale)
    scale_rules(arguments.kit / "rcx_patterns.rules", arguments.out / "rcx_patterns.rules", levels, arguments.cap_scale)
    print(f"capacitance x{arguments.cap_scale:g} on {' '.join(arguments.cap_layers)} in setRC.tcl and rcx_patterns.rules")


if __name__ == "__main__":
    main()
