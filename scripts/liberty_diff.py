"""Reports the largest change of each timing type between two Liberty views of one block."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = open(args.before).read().splitlines()
    after = open(args.after).read().splitlines()
    if len(before) != len(after):
        sys.exit(f"FAIL views: {len(before)} and {len(after)} lines, so they cannot be compared line by line")

    largest = {}
    pin = None
    timing_type = None
    for old, new in zip(before, after):
        match = re.match(r'\s*pin\s*\("?([^")]+)', old)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", old)
        if match:
            timing_type = match.group(1)
        if old == new:
            continue
        old_numbers = NUMBER.findall(old)
        new_numbers = NUMBER.findall(new)
        if len(old_numbers) != len(new_numbers):
            sys.exit(f"FAIL views: lines differ in form: {old.strip()[:60]} / {new.strip()[:60]}")
        kind = "area" if "area" in old else timing_type or "other"
        for x, y in zip(old_numbers, new_numbers):
            change = abs(float(y) - float(x))
            if change > largest.get(kind, (0, None))[0]:
                largest[kind] = (change, pin)
    for kind, (change, where) in sorted(largest.items()):
        print(f"{kind}: largest change {change:.2f} at {where}")
    if not largest:
        print("no figure changed")


main()
