"""Compare a changed layout's DEF with its start: cells, pins and special nets must be the same, and the
signal wiring that differs is listed by net and by mask layer. Fails if a layer above the allowed top
changed."""
import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW)\s+")


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def via_layers(def_vias, lef_paths):
    layers = {}
    for block in re.findall(r"^\s*- (\S+)(.*?);\s*$", def_vias, re.S | re.M):
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block[1])
        if match:
            layers[block[0]] = list(match.groups())
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            layers.setdefault(name, re.findall(r"^\s*LAYER (\S+)", body, re.M))
    return layers


def net_wiring(nets_text):
    wiring = {}
    for entry in re.split(r"^\s+- ", nets_text, flags=re.M)[1:]:
        name = entry.split()[0]
        flat = " ".join(entry.split())
        parts = STATEMENT.split(flat)[1:]
        wiring[name] = sorted(" ".join(part.split(" + ")[0].split()).rstrip(" ;") for part in parts)
    return wiring


def statement_layers(statement, vias):
    tokens = statement.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in vias:
            layers.update(vias[token])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the via definitions")
    parser.add_argument("--stack", nargs="+", required=True, help="mask layers from the bottom up")
    parser.add_argument("--top", required=True, help="highest layer that the change may alter")
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    faults = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if not start[name]:
            faults.append(f"{args.start} has no {name} section")
        elif start[name] != final[name]:
            faults.append(f"{name} differ")
    vias = via_layers(start["VIAS"] + final["VIAS"], args.lef)
    before = net_wiring(start["NETS"])
    after = net_wiring(final["NETS"])
    if not before or not after:
        faults.append("a DEF has no routed nets")

    changed = defaultdict(int)
    rerouted = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, [])
        new = after.get(name, [])
        if old == new:
            continue
        rerouted.append(name)
        for statement in set(old) ^ set(new):
            for layer in statement_layers(statement, vias):
                changed[layer] += 1

    allowed = args.stack[:args.stack.index(args.top) + 1]
    for layer in changed:
        if layer not in args.stack:
            faults.append(f"unknown layer {layer}")
        elif layer not in allowed:
            faults.append(f"layer {layer} changed, above {args.top}")

    print(f"nets_rerouted {len(rerouted)}")
    for name in rerouted:
        print(f"net {name}")
    for layer in args.stack:
        state = f"changed {changed[layer]} shapes" if layer in changed else "held"
        print(f"layer {layer} {state}")
    print("masks " + " ".join(layer for layer in args.stack if layer in changed))
    for fault in faults:
        print(f"FAIL layers: {fault}")
    print("FAIL layers" if faults else "PASS layers")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
