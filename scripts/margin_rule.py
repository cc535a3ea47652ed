"""Stage margins by the flow's rule, and the check of the margins in use.

Each stage's endpoint slack (as the stage saw it, after its repair) is set
against sign-off's slack of the routed block at the same endpoints:

- setup: over the stage's 500 worst endpoints, the optimism (stage slack
  less sign-off slack) has a mean and a deviation; the rule's margin is the
  mean plus three deviations. With the margin in use taken off, no endpoint
  may read more than the limit (30 ps) more optimistic than sign-off.
- hold: over the stage's 500 worst hold endpoints, the rule's margin is the
  largest optimism; the margin in use must cover it.

    python3 scripts/margin_rule.py --reports DIR --block-setup SETUP.tcl
        --setup-file endpoints_final.txt --hold-file endpoints_hold_final.txt
        --stages place=place cts=cts route_repaired=route eco=eco
        [--count 500] [--limit 30] [--csv OUT]

A stage is FILES=KEY: its files are endpoints_FILES.txt and
endpoints_hold_FILES.txt, and its margins in use are the block setup's
timing(setup_margin,KEY) and timing(hold_margin,KEY); a side without a
margin there is not judged. A missing or empty file, an unparsed line, or
too few shared endpoints fails the check.
"""
import argparse
import math
import os
import re
import sys


def read_slacks(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL margins: cannot read {path}")
    slacks = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"^(\S+) (-?[0-9.]+)$", line.strip())
        if not match:
            raise SystemExit(f"FAIL margins: unparsed line in {path}: {line.strip()}")
        slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        raise SystemExit(f"FAIL margins: {path} holds no endpoint")
    return slacks


def worst_shared(stage, signoff, count, name):
    shared = sorted((slack, pin) for pin, slack in stage.items() if pin in signoff)
    if len(shared) < count:
        raise SystemExit(f"FAIL margins: {name} shares only {len(shared)} endpoints with sign-off")
    return [(pin, slack, slack - signoff[pin]) for slack, pin in shared[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--block-setup", required=True)
    parser.add_argument("--setup-file", required=True)
    parser.add_argument("--hold-file", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--limit", type=float, default=30.0)
    parser.add_argument("--csv")
    args = parser.parse_args()

    margins = {}
    for line in open(args.block_setup):
        match = re.match(r"^\s*set timing\((setup|hold)_margin,(\w+)\)\s+(-?[0-9.]+)", line)
        if match:
            margins[(match.group(1), match.group(2))] = float(match.group(3))
    if not margins:
        raise SystemExit(f"FAIL margins: {args.block_setup} sets no stage margin")
    signoff_setup = read_slacks(os.path.join(args.reports, args.setup_file))
    signoff_hold = read_slacks(os.path.join(args.reports, args.hold_file))
    failures = 0
    rows = ["stage,side,endpoint,stage_slack_ps,signoff_slack_ps,optimism_ps"]
    print(f"{'stage':16s} {'side':5s} {'in use':>7s} {'mean':>7s} {'dev':>6s} {'rule':>7s} {'largest':>8s}  verdict")
    for entry in args.stages:
        try:
            name, key = entry.split("=")
        except ValueError:
            raise SystemExit(f"FAIL margins: stage {entry} is not FILES=KEY")
        setup_margin = margins.get(("setup", key), "-")
        hold_margin = margins.get(("hold", key), "-")
        for side, margin, signoff, prefix in (("setup", setup_margin, signoff_setup, "endpoints_"),
                                              ("hold", hold_margin, signoff_hold, "endpoints_hold_")):
            if margin == "-":
                continue
            margin = float(margin)
            stage = read_slacks(os.path.join(args.reports, f"{prefix}{name}.txt"))
            worst = worst_shared(stage, signoff, args.count, f"{name} ({side})")
            optimisms = [optimism for pin, slack, optimism in worst]
            mean = sum(optimisms) / len(optimisms)
            deviation = math.sqrt(sum((value - mean) ** 2 for value in optimisms) / len(optimisms))
            largest = max(optimisms)
            if side == "setup":
                rule = mean + 3 * deviation
                over = sum(1 for value in optimisms if value - margin > args.limit)
                verdict = "PASS" if over == 0 else "FAIL"
                detail = f"{over} of {len(worst)} over {args.limit:g} ps after the margin"
            else:
                rule = max(0.0, largest)
                verdict = "PASS" if margin >= rule else "FAIL"
                detail = f"margin {'covers' if verdict == 'PASS' else 'misses'} the largest optimism"
            failures += verdict == "FAIL"
            print(f"{name:16s} {side:5s} {margin:7.1f} {mean:7.1f} {deviation:6.1f} {rule:7.1f} {largest:8.1f}  {verdict} {detail}")
            for pin, slack, optimism in worst:
                rows.append(f"{name},{side},{pin},{slack:.1f},{slack - optimism:.1f},{optimism:.1f}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("# Generated by scripts/margin_rule.py.\n" + "\n".join(rows) + "\n")
    print(f"{'FAIL' if failures else 'PASS'} margins: {failures} stage sides fail the rule's check")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
