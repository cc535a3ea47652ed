"""Compares the outline and the signal pins of a layout with those of the
layout that it replaces: the die and core boxes, every pin's layer, shape
and place, and the order of the pins along each edge. Prints one FAIL line
for each difference and exits 1 on any; a DEF that cannot be read fails.

    python3 scripts/compare_pins.py START.def NEW.def
"""
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pins_from_def import read_pins  # noqa: E402


def read_outline(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    if not die or not rows:
        raise SystemExit(f"FAIL pins: {path} has no DIEAREA or no ROW")
    ys = sorted({int(y) for x, y in rows})
    xs = sorted({int(x) for x, y in rows})
    return tuple(int(v) for v in die.groups()), (xs[0], ys[0], ys[-1])


def edge_order(pins, die):
    x1, y1, x2, y2 = (v / 1000.0 for v in die)
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, layer, x, y, w, h in pins:
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for position, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    start, new = sys.argv[1:]
    faults = []
    start_die, start_core = read_outline(start)
    new_die, new_core = read_outline(new)
    if start_die != new_die:
        faults.append(f"die {new_die} differs from {start_die}")
    if start_core != new_core:
        faults.append(f"first row and row span {new_core} differ from {start_core}")
    start_pins = {p[0]: p for p in read_pins(start)}
    new_pins = {p[0]: p for p in read_pins(new)}
    for name in sorted(set(start_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} is missing")
        elif name not in start_pins:
            faults.append(f"pin {name} is new")
        elif start_pins[name] != new_pins[name]:
            faults.append(f"pin {name} is {new_pins[name][1:]}, was {start_pins[name][1:]}")
    start_order = edge_order(start_pins.values(), start_die)
    new_order = edge_order(new_pins.values(), new_die)
    for edge in start_order:
        if start_order[edge] != new_order[edge]:
            faults.append(f"the pin order on the {edge} edge differs")
    for fault in faults[:20]:
        print(f"FAIL pins: {fault}")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in start_order.items() if names)
    if faults:
        print(f"FAIL pins: {len(faults)} differences from {start}")
        sys.exit(1)
    print(f"PASS pins: die, rows and {len(new_pins)} signal pins ({counts}) as in {start}, in the same order")


if __name__ == "__main__":
    main()
