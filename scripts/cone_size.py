"""Counts the cells in the fan-in cone of registers' data pins in a netlist."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if not pins:
            continue
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name.lstrip("\\")
    return cells, drivers


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def cone(cells, drivers, pattern):
    starts = [pins["D"] for name, (master, pins) in cells.items()
              if pattern.search(name) and is_sequential(master) and "D" in pins]
    if not starts:
        sys.exit(f"FAIL cone: no register matches {pattern.pattern}")
    seen = set()
    stack = list(starts)
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        master, pins = cells[name]
        if is_sequential(master):
            continue
        seen.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return len(starts), seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="regular expression on register instance names")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    pattern = re.compile(args.registers)
    for path in args.netlists:
        cells, drivers = read_netlist(path)
        registers, members = cone(cells, drivers, pattern)
        print(f"{path}: cells {len(cells)} registers {registers} cone {len(members)}")


main()
