#!/usr/bin/env python3
import collections
import re
import sys

STEP = re.compile(r"(HEAD|POP|FILE|DEBUG)\s+(?:bucket\s+(\d+)|conn\s+(\d+)\s+bank\s+(\d+)\s+pos\s+(-?\d+))")


def step(text):
    match = STEP.search(text)
    if not match:
        return None
    kind, _, conn, bank, position = match.groups()
    if kind == "HEAD":
        return (kind, None, None, None)
    return (kind, int(conn), int(bank), int(position))


def report(name, lines):
    slots = collections.Counter()
    bubbles = collections.Counter()
    distances = collections.Counter()
    last_pop = None
    first_pop_cycle = None
    last_step_cycle = None
    for line in lines:
        cycle, _, rest = line.strip().partition(" ")
        cycle = int(cycle)
        rest = rest.strip()
        if rest.startswith("idle"):
            slots["idle"] += 1
            continue
        if rest.startswith("bubble"):
            waiting, _, met = rest.partition(" met ")
            waiting = step(waiting)
            met = step(met)
            slots["bubble"] += 1
            bubbles[(waiting[0], met[0])] += 1
            continue
        taken = step(rest)
        slots[taken[0]] += 1
        if taken[0] == "POP":
            last_pop = taken
            if first_pop_cycle is None:
                first_pop_cycle = cycle
        if taken[0] in ("POP", "FILE"):
            last_step_cycle = cycle
        if taken[0] == "FILE" and last_pop is not None:
            distances[last_pop[3] - taken[3]] += 1
    print(name)
    print("  slots: " + ", ".join(f"{kind} {count}" for kind, count in sorted(slots.items())))
    print("  bubbles: " + (", ".join(f"{waiting} after {met} {count}" for (waiting, met), count in
                                     sorted(bubbles.items())) or "none"))
    if first_pop_cycle is not None:
        print(f"  first pop to last pop or filing: {(last_step_cycle - first_pop_cycle) // 3} frames")
    common = distances.most_common(6)
    print("  distance from the last pop to the filed connection, in list positions: "
          + ", ".join(f"{distance} x{count}" for distance, count in common))


def main():
    name = None
    lines = []
    for line in open(sys.argv[1]):
        if line.startswith("# "):
            text = line.split(" ", 2)[2].strip()
            if text.startswith("start of the "):
                name = text
                lines = []
            elif name:
                report(f"{name}; {text}", lines)
                name = None
        elif name:
            lines.append(line)


if __name__ == "__main__":
    main()
