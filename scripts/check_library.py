#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.M)
LABEL = re.compile(r"\bbegin\s*:\s*(\w+)")
PORT = re.compile(r"\b(?:input|output|inout)\b([^;,()]*)")
PERIOD = re.compile(r"-period\s+([0-9.]+)")


def fail(message):
    print(f"FAIL library: {message}")
    sys.exit(2)


def rtl_files(list_file):
    files = []
    for line in Path(list_file).read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line.startswith("-f "):
            files += rtl_files(line[3:].strip())
        elif line and not line.startswith(("+", "-", "$")):
            files.append(line)
    return files


def setup_values(setup):
    script = (f"source {{{setup}}}\n"
              "puts [expr {[info exists design(macros)] ? $design(macros) : {}}]\n"
              "puts [expr {[info exists floorplan(core_size)] ? $floorplan(core_size) : {}}]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {setup}: {result.stderr.strip()}")
    macros, core_size = (result.stdout.splitlines() + ["", ""])[:2]
    return macros.split(), core_size.split()


def figure(value):
    return f"{float(value):g}"


# NAMES
# Modules, instances, generate labels and top ports come from the RTL,
# macros and the outline from the setup, clock periods from the constraints.
def block_names(options):
    names = {}
    design = options.design
    names[design] = "design"
    macros, core_size = setup_values(options.setup)
    texts = {}
    for path in rtl_files(options.rtl_list):
        if not Path(path).is_file():
            fail(f"no RTL file {path} in {options.rtl_list}")
        texts[path] = COMMENT.sub("", Path(path).read_text())
    modules = {name for text in texts.values() for name in re.findall(r"\b(?:module|interface|package)\s+(\w+)", text)}
    if design not in modules:
        fail(f"no module {design} in {options.rtl_list}")
    for name in sorted(modules):
        names.setdefault(name, "module")
    for name in macros:
        names.setdefault(name, "macro")
    for text in texts.values():
        for kind, instance in INSTANCE.findall(text):
            if kind in modules or kind in macros or KIT_CELL.match(kind):
                names.setdefault(instance, "instance")
        for label in LABEL.findall(text):
            names.setdefault(label, "instance")
    for text in texts.values():
        top = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
        if top:
            body = re.sub(r"\b(function|task)\b.*?\bend\1\b", "", top.group(1), flags=re.S)
            for declaration in PORT.findall(body):
                identifiers = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", declaration))
                if identifiers:
                    names.setdefault(identifiers[-1], "port")
    prefixes = [name.split("_")[0] + "_*" for name, kind in names.items() if kind == "port" and "_" in name]
    for prefix in prefixes:
        if prefixes.count(prefix) > 1:
            names.setdefault(prefix, "port")
    for sdc in options.sdc:
        for period in PERIOD.findall(Path(sdc).read_text()):
            names.setdefault(figure(period), "figure")
            if float(period) >= 100:
                names.setdefault(figure(float(period) / 1000), "figure")
    for size in core_size:
        names.setdefault(figure(size), "figure")
    for path in options.block_files:
        names.setdefault(path, "file")
    return names


def pattern_of(name, kind):
    if kind == "file":
        return re.compile(re.escape(name))
    if kind == "figure":
        return re.compile(r"(?<![\w.])" + re.escape(name) + r"(?!\w|\.\d)")
    if kind == "design":
        variants = {re.escape(name), re.escape(name).replace("_", "[-_ ]")}
        return re.compile(r"(?<!\w)(?:" + "|".join(sorted(variants)) + r")(?!\w)", re.I)
    return re.compile(r"(?<![\w$])" + re.escape(name) + r"(?![\w$])")


# FILES
# Every file of the tree but the build folder, links and the folders that
# belong to the blocks.
def library_files(root, owned):
    owned = {Path(path) for path in owned}
    found = []
    for folder, subfolders, names in os.walk(root):
        here = Path(folder).relative_to(root)
        subfolders[:] = sorted(name for name in subfolders
                               if name not in (".git", "build") and not (Path(folder) / name).is_symlink()
                               and here / name not in owned)
        for name in sorted(names):
            if name != ".git" and here / name not in owned and not (Path(folder) / name).is_symlink():
                found.append(here / name)
    return found


def scan(root, files, patterns):
    hits = []
    for relative in files:
        try:
            text = (root / relative).read_text()
        except UnicodeDecodeError:
            continue
        for number, line in enumerate(text.splitlines(), 1):
            for name, (kind, pattern) in patterns.items():
                if pattern.search(line):
                    hits.append((relative, number, name, kind))
    return hits


# PLANTED NAMES
# One name of each kind is written into a copy of the first library file,
# and the copy is scanned in place of the file.
def plant(root, files, patterns, folder):
    shutil.rmtree(folder, ignore_errors=True)
    target = next((path for path in files if path.suffix == ".tcl"), files[0])
    copy = folder / target
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(root / target, copy)
    planted = {}
    for name, (kind, _) in patterns.items():
        planted.setdefault(kind, name)
    with copy.open("a") as handle:
        for kind, name in planted.items():
            handle.write(f"# {name}\n")
            print(f"planted: {name} ({kind}) in {target}")
    return target, copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--block-files", nargs="*", default=[])
    parser.add_argument("--owned", nargs="+", required=True)
    parser.add_argument("--plant", help="folder for a copy with planted names")
    options = parser.parse_args()

    root = Path.cwd()
    names = block_names(options)
    # Short names and whole numbers of under four digits would match common
    # words and settings (a 600 ps period and a 600 s time limit), so they
    # are left out.
    # Figures of up to three digits, and powers of ten (the factors between
    # units, such as 1000 ps in a nanosecond), name nothing of a block.
    short = [name for name, kind in names.items()
             if len(name) < 3 or (kind == "figure" and re.fullmatch(r"\d{1,3}|10+", name))]
    patterns = {name: (kind, pattern_of(name, kind)) for name, kind in names.items() if name not in short}
    kinds = {}
    for kind, _ in patterns.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print("names: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + (f"; {len(short)} short names left out" if short else ""))

    files = library_files(root, options.owned)
    if not files:
        fail("no file outside the block's folders")
    hits = []
    if options.plant:
        target, copy = plant(root, files, patterns, Path(options.plant))
        hits += [(target, number, name, kind) for _, number, name, kind in scan(copy.parent, [Path(copy.name)], patterns)]
        files = [path for path in files if path != target]
    hits += scan(root, files, patterns)

    for relative, number, name, kind in hits[:40]:
        print(f"FAIL library: {relative}:{number} names {name} ({kind})")
    if len(hits) > 40:
        print(f"FAIL library: {len(hits) - 40} more")
    if hits:
        sys.exit(1)
    print(f"PASS library: {len(files)} files outside the block's folders name none of the "
          f"{len(patterns)} names of {options.design}")


if __name__ == "__main__":
    main()
