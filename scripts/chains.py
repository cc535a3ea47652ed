#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
FLOW_CHAIN = re.compile(r"chain (\d+): (\w+), (\d+) flops")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7")
INVERTER = re.compile(r"^INVx\w*_ASAP7")
AND_GATE = re.compile(r"^AND2x\w*_ASAP7")


def net_name(text):
    return text.replace(" ", "")


def read_netlist(path):
    text = Path(path).read_text()
    drivers = {}
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "assign", "wire", "input", "output"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return instances, drivers, aliases


# Walks from a scan output back to its scan input. Only scan flops (entered
# at QN, left at SI), buffers, inverters and the output gate that the scan mode
# opens may stand on the way.
def trace(index, ports, instances, drivers, aliases):
    in_port, out_port = ports
    net = f"{out_port}[{index}]"
    target = f"{in_port}[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net == target:
            return flops, inversions, ""
        if net in seen:
            return flops, inversions, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            input_pin = "SI"
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            input_pin = "A"
        elif AND_GATE.match(cell) and pin == "Y" and name.lstrip("\\").startswith("scan_out_gate_"):
            input_pin = "A"
        else:
            return flops, inversions, f"net {net} is driven by {cell} {name}.{pin}"
        net = pins.get(input_pin, "")
        if not net:
            return flops, inversions, f"{name}.{input_pin} is open"


def flow_chains(log):
    lengths = {}
    for line in Path(log).read_text().splitlines():
        if line.startswith("scan:"):
            for index, clock, count in FLOW_CHAIN.findall(line):
                lengths[int(index)] = (clock, int(count))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flow-log", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", dest="in_port", required=True)
    parser.add_argument("--scan-out", dest="out_port", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    for path in (options.netlist, options.flow_log):
        if not Path(path).is_file():
            sys.exit(f"FAIL scan chains: no file {path}")
    instances, drivers, aliases = read_netlist(options.netlist)
    expected = flow_chains(options.flow_log)
    if sorted(expected) != list(range(options.chains)):
        sys.exit(f"FAIL scan chains: the flow's log {options.flow_log} lists chains {sorted(expected)}")

    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    on_chains = 0
    problems = 0
    plusargs = []
    print(f"{'chain':>5} {'clock':<8} {'flow':>6} {'netlist':>8} {'inverts':>8}  trace")
    for index in range(options.chains):
        clock, length = expected[index]
        flops, inversions, fault = trace(index, (options.in_port, options.out_port), instances, drivers, aliases)
        if not fault:
            on_chains += len(flops)
        # A broken chain keeps the flops' own parity, so that the simulation
        # still runs and shows the break.
        if fault:
            inversions = length
        invert = inversions % 2
        traced = "" if fault else len(flops)
        print(f"{index:>5} {clock:<8} {length:>6} {traced!s:>8} {invert:>8}  {fault or 'complete'}")
        if fault or len(flops) != length:
            problems += 1
        plusargs += [f"+length_{index}={length}", f"+invert_{index}={invert}", f"+clock_{index}={clock}"]
    print(f"scan flops: {scan_flops} in the netlist, {on_chains} on complete traces")
    if on_chains != scan_flops:
        problems += 1

    Path(options.plusargs).parent.mkdir(parents=True, exist_ok=True)
    header = f"# Generated by {Path(__file__).name} from {options.netlist} and {options.flow_log}."
    Path(options.plusargs).write_text("\n".join([header] + plusargs) + "\n")
    if problems:
        print("FAIL scan chains: the netlist's chains differ from the flow's")
        sys.exit(1)
    print("PASS scan chains: every chain traced to its input")


if __name__ == "__main__":
    main()
