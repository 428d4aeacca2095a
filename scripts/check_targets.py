#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def sections(text, name):
    return re.findall(r"^" + name + r"\b[^\n]*\n(.*?)^END " + name + r"\b", text, re.M | re.S)


def statements(body):
    return [statement.split() for statement in body.split(";") if statement.strip().startswith("-")]


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description="Layout and bench targets that sign-off does not measure")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sequential-lib", nargs="+", required=True)
    parser.add_argument("--bench-log", nargs="*", default=[])
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--top-signal-layer", required=True)
    parser.add_argument("--activation-latency", type=int, required=True)
    parser.add_argument("--read-latency-max", type=int, required=True)
    parser.add_argument("--hold-cells-max", type=int, required=True)
    parser.add_argument("--global-route-log", required=True)
    parser.add_argument("--overflow-max", type=int, required=True)
    arguments = parser.parse_args()

    # layers in order, and the layers of every via of the kit
    tech = open(arguments.tech_lef).read()
    layers = re.findall(r"^LAYER\s+(\S+)\s*$", tech, re.M)
    if arguments.top_signal_layer not in layers:
        sys.exit(f"targets: FAIL layer {arguments.top_signal_layer} is not in {arguments.tech_lef}")
    allowed_layers = set(layers[:layers.index(arguments.top_signal_layer) + 1])
    via_layers = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", tech, re.M | re.S):
        via_layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))

    # cell classes and threshold flavours
    classes = {}
    for path in arguments.lef:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", open(path).read(), re.M | re.S):
            match = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            classes[name] = match.group(1).split() if match else []
    sequential = set()
    for path in arguments.sequential_lib:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        sequential |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    if not sequential:
        sys.exit("targets: FAIL no sequential cells read from Liberty")

    layout = open(arguments.def_file).read()
    print(f"layout {arguments.def_file}")

    # threshold voltages of the logic cells, taps, fillers and macros left out
    components = [fields[1:3] for body in sections(layout, "COMPONENTS") for fields in statements(body)]
    if not components:
        sys.exit(f"targets: FAIL no COMPONENTS in {arguments.def_file}")
    unknown = sorted({master for _, master in components if master not in classes})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")
    logic = [(name, master) for name, master in components
             if classes.get(master, ["?"])[0] == "CORE" and not {"SPACER", "WELLTAP"} & set(classes[master])]


    flavours = Counter(flavour(master) for _, master in logic)
    share = 100.0 * flavours["SL"] / len(logic)
    print(f"logic cells {len(logic)}: " + ", ".join(f"{key} {value}" for key, value in sorted(flavours.items())))
    print(f"slvt share {share:.2f} % of logic cells, limit {arguments.slvt_max_pct:g} %")
    if share > arguments.slvt_max_pct:
        fail(f"SLVT share {share:.2f} % is over {arguments.slvt_max_pct:g} %")
    if flavours["other"]:
        fail(f"{flavours['other']} logic cells have no ASAP7 threshold suffix")

    flop_flavours = Counter(flavour(master) for _, master in logic if master in sequential)
    print("sequential cells: " + ", ".join(f"{key} {value}" for key, value in sorted(flop_flavours.items())))
    if flop_flavours["SL"]:
        fail(f"{flop_flavours['SL']} sequential cells are SLVT, which is kept to combinational cells")
    off_lvt = sum(count for key, count in flop_flavours.items() if key != "L")
    if off_lvt:
        examples = sorted({master for _, master in logic if master in sequential and flavour(master) != "L"})
        fail(f"{off_lvt} sequential cells are not LVT ({', '.join(examples[:4])})")

    # cells that hold repair added, which it names hold followed by a number
    hold_cells = sum(1 for name, _ in logic if re.fullmatch(r"hold\d+", name))
    print(f"hold cells {hold_cells}, limit {arguments.hold_cells_max}")
    if hold_cells > arguments.hold_cells_max:
        fail(f"{hold_cells} hold cells, over {arguments.hold_cells_max}")

    # global-route overflow, from the router's congestion table
    tables = re.findall(r"Final congestion report:.*?^Total\s+(.*?)$", open(arguments.global_route_log).read(),
                        re.M | re.S)
    if not tables:
        fail(f"no congestion table in {arguments.global_route_log}")
    else:
        overflow = int(tables[-1].split("/")[-1])
        print(f"global-route overflow {overflow} tracks, limit {arguments.overflow_max}")
        if overflow > arguments.overflow_max:
            fail(f"global-route overflow {overflow} tracks, over {arguments.overflow_max}")

    # signal wires, from the routing of the regular nets
    for body in sections(layout, "VIAS"):
        for fields in statements(body):
            text = " ".join(fields)
            found = set(re.findall(r"\+ RECT (\S+)", text)) | set(re.findall(r"\+ POLYGON (\S+)", text))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if match:
                found |= set(match.groups())
            via_layers[fields[1]] = found

    routed_nets = 0
    layer_use = Counter()
    above = Counter()
    unread = Counter()
    orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
    for body in sections(layout, "NETS"):
        for fields in statements(body):
            used = set()
            position = 0
            while position < len(fields):
                if fields[position] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    position += 1
                    continue
                used.add(fields[position + 1])
                position += 2
                while position < len(fields) and fields[position] not in ("NEW", "+"):
                    token = fields[position]
                    if token == "(":
                        position = fields.index(")", position) + 1
                    elif token in ("MASK", "STYLE", "TAPERRULE"):
                        position += 2
                    elif token in ("RECT", "VIRTUAL", "TAPER") or token in orientations:
                        position += 1
                    elif token == "DO":
                        position += 6
                    elif token in via_layers:
                        used |= via_layers[token]
                        position += 1
                    else:
                        unread[token] += 1
                        position += 1
            if used:
                routed_nets += 1
                layer_use.update(used)
                above.update(used - allowed_layers)
    if unread:
        fail(f"route tokens not read: {', '.join(sorted(unread)[:5])}")
    if routed_nets == 0:
        print("signal layers: no routed signal net in this layout, so there is no wire to judge")
    else:
        print(f"signal layers: {routed_nets} routed nets use " + ", ".join(f"{key} {value}" for key, value in
                                                                         sorted(layer_use.items())))
        if above:
            fail(f"signal nets use {', '.join(f'{key} ({value} nets)' for key, value in sorted(above.items()))}, "
                 f"above {arguments.top_signal_layer}")

    # latencies that the bench prints as figures
    figures = {"activation_latency_cycles": [], "tile_read_latency_cycles": []}
    if not arguments.bench_log:
        fail("no bench log to read the latencies from")
    for path in arguments.bench_log:
        for name, value in re.findall(r"^FIGURE (\w+) (\S+)", open(path).read(), re.M):
            if name in figures:
                figures[name].append(float(value))
    activation = figures["activation_latency_cycles"]
    tile_read = figures["tile_read_latency_cycles"]
    print(f"bench logs read: {len(arguments.bench_log)}")
    if not activation:
        fail("the bench prints no FIGURE activation_latency_cycles, so the activation latency is unmeasured")
    elif set(activation) != {arguments.activation_latency}:
        fail(f"activation latency {', '.join(f'{value:g}' for value in sorted(set(activation)))} cycles, "
             f"not {arguments.activation_latency}")
    else:
        print(f"activation latency {arguments.activation_latency} cycles in {len(activation)} runs")
    if not tile_read:
        fail("the bench prints no FIGURE tile_read_latency_cycles, so the tile-read latency is unmeasured")
    elif max(tile_read) > arguments.read_latency_max:
        fail(f"tile-read latency up to {max(tile_read):g} cycles, over {arguments.read_latency_max}")
    else:
        print(f"tile-read latency {max(tile_read):g} cycles at most in {len(tile_read)} runs, "
              f"limit {arguments.read_latency_max}")

    if failures:
        sys.exit(f"targets: FAIL, problems found: {len(failures)}")
    print("targets: passed")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"targets: FAIL {error}")
