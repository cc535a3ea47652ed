"""Put the routed wiring of the nets that a metal-only change touched into the changed layout's DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def net_entries(lines):
    """The NETS section's entries by net name, each as its list of lines, and the section's bounds."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            entries[name] = []
            order.append(name)
        elif name is None:
            raise ValueError(f"unparsed line in NETS: {line.rstrip()}")
        entries[name].append(line)
    return start, end, order, entries


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    return text.split(" + ")[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changed", help="DEF of the changed layout, touched nets without wires")
    parser.add_argument("routed", help="DEF of the session that routed the touched nets")
    parser.add_argument("nets", help="file with the touched nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    changed = open(args.changed).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    touched = [name for name in open(args.nets).read().split() if name]
    start, end, order, entries = net_entries(changed)
    _, _, _, routed_entries = net_entries(routed)

    faults = []
    for name in touched:
        if name not in entries or name not in routed_entries:
            faults.append(f"net {name} is missing from a DEF")
            continue
        if any("ROUTED" in line for line in entries[name]):
            faults.append(f"net {name} still has wires in {args.changed}")
        if not any("ROUTED" in line for line in routed_entries[name]):
            faults.append(f"net {name} was not routed")
        if connections(entries[name]) != connections(routed_entries[name]):
            faults.append(f"net {name} connects other pins in {args.routed}")
        entries[name] = routed_entries[name]
    if faults:
        for fault in faults:
            print(f"FAIL splice: {fault}")
        sys.exit(1)

    with open(args.output, "w") as out:
        out.writelines(changed[:start + 1])
        for name in order:
            out.writelines(entries[name])
        out.writelines(changed[end:])
    print(f"splice: {len(touched)} nets routed into {args.output}")


if __name__ == "__main__":
    main()
