#!/usr/bin/env python3
"""Compare the keep-out's endpoint slack before and after an ECO stage.

Each input file holds lines of mode, corner, max or min, endpoint and slack in ps (or
"none" where the mode times no path to it). A check that was within the keep-out's margin
before is guarded: the comparison fails if one of them loses more than the allowance, or
if the two sides do not list the same checks. The other checks of those endpoints are
listed with their change.
"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs="+", required=True)
parser.add_argument("--after", nargs="+", required=True)
parser.add_argument("--allowance-ps", type=float, default=1.0)
parser.add_argument("--margin-ps", type=float, default=10.0)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def read(paths):
    table = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                mode, corner, delay, end, slack = fields
                table[(mode, corner, delay, end)] = None if slack == "none" else float(slack)
    if not table:
        sys.exit(f"no slack lines in {paths}")
    return table


before = read(args.before)
after = read(args.after)
if set(before) != set(after):
    sys.exit(f"the checks differ: {sorted(set(before) ^ set(after))[:5]}")

lost = []
timed = 0
guarded = 0
worst = 0.0
worst_other = (0.0, None)
rows = []
for key in sorted(before):
    if before[key] is None or after[key] is None:
        if (before[key] is None) != (after[key] is None):
            sys.exit(f"{' '.join(key)}: timed on one side only")
        continue
    timed += 1
    change = after[key] - before[key]
    near = before[key] < args.margin_ps
    rows.append((change, key, near))
    if near:
        guarded += 1
        worst = min(worst, change)
        if change < -args.allowance_ps:
            lost.append((change, key))
    elif change < worst_other[0]:
        worst_other = (change, key)

rows.sort()
with open(args.output, "w") as out:
    out.write(f"# mode corner check endpoint before_ps after_ps change_ps guarded (within {args.margin_ps:g} ps before), "
              "worst change first\n")
    for change, key, near in rows:
        out.write(f"{' '.join(key)} {before[key]:.2f} {after[key]:.2f} {change:+.2f} {'yes' if near else 'no'}\n")
for change, key in lost:
    print(f"lost {-change:.2f} ps: {' '.join(key)}")
status = "FAIL" if lost else "PASS"
print(f"keep-out slack: {status} {guarded} guarded checks of {timed} timed on {len({key[3] for key in before})} "
      f"endpoints in {len({key[0] for key in before})} modes at SS and FF, worst change {worst:+.2f} ps "
      f"(allowance -{args.allowance_ps:g} ps)")
if worst_other[1]:
    print(f"keep-out slack: largest loss on a check not within {args.margin_ps:g} ps: {-worst_other[0]:.2f} ps, "
          f"{' '.join(worst_other[1])}")
sys.exit(1 if lost else 0)
