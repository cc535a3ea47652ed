"""Reports the largest change of each timing type between two Liberty views of one block."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_view(path):
    """Every table of the view by pin, related pin, timing type and sense, and table kind, with its
    indices resolved through the templates, since a writer may number the templates differently."""
    text = open(path).read()
    # Tables and indices span lines; join each statement that a backslash continues.
    text = re.sub(r"\\\s*\n\s*", "", text)
    templates = {}
    tables = {}
    stack = []
    timing = {}
    current = None
    pending = []
    for line in text.splitlines():
        match = GROUP.match(line)
        if match:
            kind, name = match.groups()
            stack.append((kind, name))
            if kind == "timing":
                timing = {}
            elif kind == "lu_table_template":
                templates[name] = {}
            elif stack[-2:-1] and stack[-2][0] == "timing":
                current = {"template": name, "index_1": None, "index_2": None, "values": []}
            continue
        if line.strip() == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            if current is not None and stack and stack[-1][0] == "timing":
                pin = next((group[1] for group in reversed(stack) if group[0] == "pin"), None)
                key = (pin, timing.get("related_pin"), timing.get("timing_type"), timing.get("timing_sense"), kind)
                tables.setdefault(key, []).append(current)
                current = None
            continue
        match = ATTRIBUTE.match(line)
        if match and stack and stack[-1][0] == "timing":
            timing[match.group(1)] = match.group(2)
            continue
        for field in ("index_1", "index_2", "values"):
            found = re.match(rf"\s*{field}\s*\((.*)\)\s*;", line)
            if not found:
                continue
            numbers = [float(x) for x in NUMBER.findall(found.group(1))]
            if current is not None:
                current[field] = numbers
            elif stack and stack[-1][0] == "lu_table_template":
                templates[stack[-1][1]][field] = numbers
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    for entries in tables.values():
        for table in entries:
            template = templates.get(table["template"], {})
            for field in ("index_1", "index_2"):
                if table[field] is None:
                    table[field] = template.get(field)
    return tables


def interpolate(points, values, x):
    """Linear interpolation on a sorted axis, extended past its ends by the edge segments."""
    if len(points) == 1:
        return values[0]
    i = 1
    while i < len(points) - 1 and x > points[i]:
        i += 1
    x0, x1 = points[i - 1], points[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def on_grid(table, index_1, index_2):
    """The table's values at another grid, for tables that the writer gave other indices."""
    rows = table["index_1"] or [0.0]
    columns = table["index_2"] or [0.0]
    grid = [table["values"][r * len(columns):(r + 1) * len(columns)] for r in range(len(rows))]
    result = []
    for x in index_1 or [0.0]:
        along = [interpolate(rows, [grid[r][c] for r in range(len(rows))], x) for c in range(len(columns))]
        for y in index_2 or [0.0]:
            result.append(interpolate(columns, along, y))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_view(args.before)
    after = read_view(args.after)
    if not before or not after:
        sys.exit("FAIL views: a view has no timing table")

    faults = []
    for key in sorted(set(before) ^ set(after), key=str):
        faults.append(f"table {key} is in only one view")
    largest = {}
    regridded = 0
    for key in sorted(set(before) & set(after), key=str):
        pin, _, timing_type, _, _ = key
        if len(before[key]) != len(after[key]):
            faults.append(f"table {key} appears {len(before[key])} and {len(after[key])} times")
            continue
        for old, new in zip(before[key], after[key]):
            values = new["values"]
            if old["index_1"] != new["index_1"] or old["index_2"] != new["index_2"]:
                values = on_grid(new, old["index_1"], old["index_2"])
                regridded += 1
            if len(old["values"]) != len(values):
                faults.append(f"table {key} has {len(old['values'])} and {len(values)} values")
                continue
            for x, y in zip(old["values"], values):
                change = abs(y - x)
                if change > largest.get(timing_type, (0, None))[0]:
                    largest[timing_type] = (change, pin)
    for kind, (change, where) in sorted(largest.items()):
        print(f"{kind}: largest change {change:.2f} at {where}")
    if regridded:
        print(f"note: {regridded} tables have other indices in the second view and were compared at the first view's")
    if not largest and not faults:
        print("no figure changed")
    for fault in faults[:20]:
        print(f"FAIL views: {fault}")
    sys.exit(1 if faults else 0)


main()
