"""Copy a SPEF file without the nets named in a list, so that the timer keeps its own estimate for them."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with net names, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    lines = open(args.spef).read().splitlines(keepends=True)
    mapped = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if not fields:
                continue
            if not fields[0].startswith("*") or fields[0][1:2].isalpha():
                break
            mapped[fields[1]] = fields[0]
    keys = {mapped.get(name, name) for name in names}

    kept = []
    skipping = False
    left_out = set()
    for line in lines:
        if line.startswith("*D_NET "):
            key = line.split()[1]
            skipping = key in keys
            if skipping:
                left_out.add(key)
        if not skipping:
            kept.append(line)
        elif line.startswith("*END"):
            skipping = False
    with open(args.output, "w") as out:
        out.writelines(kept)

    present = {mapped[name] for name in names if name in mapped}
    if present - left_out:
        print(f"FAIL spef: {len(present - left_out)} named nets have no parasitics to leave out")
        sys.exit(1)
    print(f"spef: {len(left_out)} of {len(names)} nets left out, {len(names) - len(present)} are new")


if __name__ == "__main__":
    main()
