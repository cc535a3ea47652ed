#!/usr/bin/env python3
"""Checks that a part's hand-off views name only the part's top and prefixed modules."""
import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--base-top", help="the released top, which no view may name")
    args = parser.parse_args()

    faults = []
    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", read(args.netlist), re.M)
    if not modules:
        faults.append(f"no module in {args.netlist}")
    for name in modules:
        if name != args.top and not name.startswith(args.prefix):
            faults.append(f"netlist module {name}")
    if args.lef:
        macros = re.findall(r"^\s*MACRO\s+(\S+)", read(args.lef), re.M)
        if macros != [args.top]:
            faults.append(f"LEF macros {' '.join(macros) or 'none'}")
    for path in args.liberty:
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\"\)\s]+)", read(path), re.M)
        if cells != [args.top]:
            faults.append(f"Liberty cells of {path}: {' '.join(cells) or 'none'}")
    if args.gds:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            faults.append(f"GDS top cells {' '.join(tops) or 'none'}")

    if args.spef:
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', read(args.spef), re.M)
        if not design or design.group(1) != args.top:
            faults.append(f"SPEF design {design.group(1) if design else 'none'}")
    for path in args.sdc:
        if args.base_top and re.search(rf"(?<![\w$]){re.escape(args.base_top)}(?![\w$])", read(path)):
            faults.append(f"{path} names {args.base_top}")

    if faults:
        for fault in faults:
            print(f"FAIL part names: {fault}")
        sys.exit(1)
    print(f"PASS part names: {len(modules)} netlist module(s), the LEF macro, {len(args.liberty)} Liberty views"
          f"{', the SPEF' if args.spef else ''}{' and the GDS top' if args.gds else ''} are named {args.top}"
          f"{f', and {len(args.sdc)} SDC files name no {args.base_top}' if args.sdc and args.base_top else ''}")


if __name__ == "__main__":
    main()
