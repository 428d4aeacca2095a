#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

from netlist import NetlistError, is_buffer, is_inverter, read_liberty, read_verilog


def main():
    parser = argparse.ArgumentParser(description="Length, inversion and clock of each scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--pclk-chains", type=int, nargs="*", default=[15])
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    netlist = read_verilog(arguments.netlist)
    cells = read_liberty(arguments.lib, {cell for cell, _, _ in netlist.instances})
    connected = {cell for cell, _, pins in netlist.instances if pins}
    missing = sorted(connected - set(cells))
    if missing:
        raise NetlistError(f"no Liberty cell for {', '.join(missing)}")

    # drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    for cell_name, name, pins in netlist.instances:
        cell = cells[cell_name]
        for pin, nets in pins.items():
            for net in nets:
                net = netlist.net(net)
                if cell.pins.get(pin) == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    instances = {name: (cells[cell_name], pins) for cell_name, name, pins in netlist.instances if pins}
    port_of = {netlist.net(bit): bit for bit in netlist.port_bits}

    def single_net(name, pin):
        nets = instances[name][1].get(pin, [])
        if len(nets) != 1:
            raise NetlistError(f"{name} pin {pin} is not connected to one net")
        return netlist.net(nets[0])

    def is_scan_flop(cell):
        return cell.ff is not None and {"SI", "SE", "QN"} <= set(cell.pins)

    # scan flops and scan_out ports reached from a net, through buffers and inverters
    def next_stages(net, inversions=0, depth=0):
        if depth > 64:
            raise NetlistError(f"net {net} leads through over 64 buffers")
        found = []
        port = port_of.get(net, "")
        if netlist.port_bits.get(port) == "output" and port.startswith("scan_out["):
            found.append(("port", port, inversions))
        for name, pin in loads[net]:
            cell = instances[name][0]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif is_buffer(cell) or is_inverter(cell):
                output = single_net(name, cell.outputs()[0])
                found += next_stages(output, inversions + is_inverter(cell), depth + 1)
        return found

    def clock_port(net, depth=0):
        while depth < 64:
            if netlist.port_bits.get(port_of.get(net)) == "input":
                return port_of[net]
            if net not in driver:
                return f"undriven net {net}"
            name, _ = driver[net]
            cell = instances[name][0]
            if is_buffer(cell) or is_inverter(cell):
                net = single_net(name, cell.inputs()[0])
            elif "clock_gate" in cell.groups and len(cell.clock_pins) == 1:
                net = single_net(name, next(iter(cell.clock_pins)))
            else:
                return f"{cell.name} {name}"
            depth += 1
        return f"a path of over 64 cells to {net}"

    failures = []
    rows = []
    in_chains = set()
    for chain in range(arguments.chains):
        port_in = f"scan_in[{chain}]"
        expected = "pclk" if chain in arguments.pclk_chains else "clk"
        if netlist.port_bits.get(port_in) != "input" or netlist.port_bits.get(f"scan_out[{chain}]") != "output":
            failures.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        net = netlist.net(port_in)
        length = 0
        inversions = 0
        clocks = set()
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                failures.append(f"chain {chain} breaks or forks after {length} flops ({len(stages)} next stages)")
                break
            kind, name, stage_inversions = stages[0]
            inversions += stage_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {name}")
                break
            if name in in_chains:
                failures.append(f"chain {chain} reaches {name} a second time")
                break
            in_chains.add(name)
            length += 1
            inversions += 1
            clocks.add(clock_port(single_net(name, "CLK")))
            net = single_net(name, "QN")
        if length == 0:
            failures.append(f"chain {chain} holds no flop")
        if clocks and clocks != {expected}:
            failures.append(f"chain {chain} holds flops clocked from {', '.join(sorted(clocks))}, not {expected} alone")
        rows.append((chain, length, inversions % 2, "+".join(sorted(clocks)) or "none"))

    scan_flops = sum(1 for cell, _ in instances.values() if is_scan_flop(cell))
    print(f"scan chains of {arguments.netlist}: {len(in_chains)} of {scan_flops} scan flops in chains")
    print("chain  length  inverted  clock")
    for chain, length, parity, clock in rows:
        print(f"{chain:5d}  {length:6d}  {parity:8d}  {clock}")

    if len(in_chains) != scan_flops:
        failures.append(f"{scan_flops - len(in_chains)} scan flops are in no chain")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"scan chains: FAIL, problems found: {len(failures)}")
    with open(arguments.output, "w") as output:
        for row in rows:
            output.write("%d %d %d %s\n" % row)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        sys.exit(f"scan chains: FAIL {error}")
