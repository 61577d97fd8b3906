#!/usr/bin/env python3
"""Layout against sign-off: slack at the worst ends and clock net parasitics"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ENDS = 100
SLACK_LIMIT_PS = 2.0
CAPACITANCE_LIMIT = 0.02
SMALLEST_NET_FF = 1.0
OPEN = []


def fail(text):
    print(f"correlation: FAIL: {text}")
    return 1


def signoff_ends(report, side):
    """Worst slack in ps of each end that sign-off's timing facts list"""
    if not report.exists():
        raise SystemExit(f"correlation: FAIL: {report} is missing")
    checks = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[side]
    worst = {}
    for line in report.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack" or words[1] != side or words[2] not in checks:
            continue
        slack = float(words[4]) * 1000.0
        end = words[5]
        worst[end] = min(slack, worst.get(end, slack))
    if not worst:
        raise SystemExit(f"correlation: FAIL: {report} lists no {side} slack")
    return sorted(worst.items(), key=lambda item: (item[1], item[0]))[:ENDS]


def layout_slacks(args, corner, ends, folder):
    """Slack in ps at each end, as the layout tool reads its own database and wires"""
    ends_file = folder / f"ends_{corner}.txt"
    result = folder / f"layout_{corner}.tsv"
    log = folder / f"layout_{corner}.log"
    ends_file.write_text("".join(f"{name}\n" for name, _ in ends))
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CORNER=corner, DESIGN=args.design, LEVEL=args.level, OUT=str(folder),
                       THREADS=args.threads, LAYOUT_DB=args.layout_db, LAYOUT_SPEF=args.layout_spef,
                       CONSTRAINTS=args.constraints, ENDS=str(ends_file), RESULT=str(result),
                       BLOCK_LEFS=args.block_lefs, BLOCK_LIBS=args.block_libs)
    print(f"correlation: timing {args.design} at {corner} in the layout tool, log in {log}")
    with open(log, "w") as output:
        status = subprocess.call(args.timer.split() + ["-exit", "scripts/correlation.tcl"], env=environment,
                                 stdout=output, stderr=subprocess.STDOUT)
    if status != 0 or not result.exists():
        raise SystemExit(f"correlation: FAIL: the layout tool stopped at {corner} (exit {status}), log in {log}")
    slacks = {}
    for line in result.read_text().splitlines():
        name, slack = line.split("\t")
        slacks[name] = float(slack)
    return slacks


def read_pending(path, name):
    """{item: reason} of the rows correlation/NAME/ITEM in the pending list"""
    rows = {}
    prefix = f"correlation/{name}/"
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith(prefix):
                rows[words[0][len(prefix):]] = words[1] if len(words) > 1 else ""
    return rows


def judge(item, missed, pending, text):
    """0 for a pass or a listed miss, 1 for an unlisted miss or a row that lists nothing"""
    if missed and item in pending:
        print(f"correlation: OPEN: {text} (listed in the pending list: {pending[item]})")
        OPEN.append(item)
        return 0
    if missed:
        return fail(text)
    if item in pending:
        return fail(f"the pending row for {item} lists nothing that fails: remove it")
    return 0


def compare_slack(label, check, ends, slacks, pending):
    rows = [(name, signoff, slacks[name], slacks[name] - signoff) for name, signoff in ends]
    worst = max(rows, key=lambda row: abs(row[3]))
    within = sum(abs(row[3]) <= SLACK_LIMIT_PS for row in rows)
    print(f"correlation: {label}: {within} of {len(rows)} ends within {SLACK_LIMIT_PS:g} ps, "
          f"largest difference {worst[3]:+.2f} ps at {worst[0]}")
    print(f"  {'end':60s} {'sign-off':>9s} {'layout':>9s} {'diff':>7s}")
    for name, signoff, layout, difference in rows[:5] + sorted(rows, key=lambda row: -abs(row[3]))[:5]:
        print(f"  {name:60s} {signoff:9.2f} {layout:9.2f} {difference:+7.2f}")

    # Judge the ends at registers and macros apart from those at ports
    failures = 0
    for kind, chosen in (("registers", [row for row in rows if "/" in row[0]]),
                         ("ports", [row for row in rows if "/" not in row[0]])):
        missed = [row for row in chosen if abs(row[3]) > SLACK_LIMIT_PS]
        text = f"{label}: {len(missed)} of {len(chosen)} ends at {kind} differ by over {SLACK_LIMIT_PS:g} ps"
        if missed:
            text += f", up to {max(missed, key=lambda row: abs(row[3]))[3]:+.2f} ps"
        failures += judge(f"{check}_{kind}", bool(missed), pending, text)
    return failures


def net_capacitance(path):
    """Total capacitance in fF of each net of a SPEF file"""
    if not Path(path).exists():
        raise SystemExit(f"correlation: FAIL: {path} is missing")
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                in_map = False
                totals[names.get(words[1], words[1].replace("\\", ""))] = float(words[2])
    if unit is None or not totals:
        raise SystemExit(f"correlation: FAIL: {path} has no capacitance unit or no nets")
    return {name: total * unit for name, total in totals.items()}


def compare_clock_nets(layout_spef, signoff_spef, pending):
    layout = net_capacitance(layout_spef)
    signoff = net_capacitance(signoff_spef)
    nets = sorted(name for name in signoff if name.startswith("clknet_") and signoff[name] >= SMALLEST_NET_FF)
    if not nets:
        return fail(f"{signoff_spef} has no clock tree net of {SMALLEST_NET_FF:g} fF or more")
    missing = [name for name in nets if name not in layout]
    if missing:
        return fail(f"{len(missing)} clock nets missing from {layout_spef}, first {missing[0]}")
    rows = sorted(((layout[name] / signoff[name] - 1.0, name) for name in nets), key=lambda row: -abs(row[0]))
    within = sum(abs(share) <= CAPACITANCE_LIMIT for share, _ in rows)
    print(f"correlation: clock nets: {within} of {len(rows)} within {100 * CAPACITANCE_LIMIT:g}% of sign-off's "
          f"capacitance, largest difference {100 * rows[0][0]:+.1f}% on {rows[0][1]}")
    for share, name in rows[:5]:
        print(f"  {name:40s} sign-off {signoff[name]:7.3f} fF, layout {layout[name]:7.3f} fF, {100 * share:+.1f}%")
    return judge("clock_nets", within < len(rows), pending,
                 f"{len(rows) - within} clock nets differ by over {100 * CAPACITANCE_LIMIT:g}% in capacitance")


def main():
    parser = argparse.ArgumentParser()
    for name in ("design", "level", "signoff", "layout-db", "layout-spef", "constraints", "timer", "out"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--block-lefs", default="")
    parser.add_argument("--block-libs", default="")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--name", help="configuration name of the pending rows, default the design")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    signoff = Path(args.signoff)
    print(f"correlation: {args.design}, layout {args.layout_db} against sign-off {signoff}")

    pending = read_pending(args.pending, args.name or args.design)
    failures = compare_clock_nets(args.layout_spef, signoff / "parasitics" / "SS.spef", pending)
    for corner, report, side, check, label in (("slow", "SS", "max", "setup", "setup at the slow corner"),
                                               ("fast", "FF", "min", "hold", "hold at the fast corner")):
        ends = signoff_ends(signoff / "timing" / "func" / report / "sta.tsv", side)
        failures += compare_slack(label, check, ends, layout_slacks(args, corner, ends, folder), pending)

    opened = f", {len(OPEN)} listed as open ({', '.join(OPEN)})" if OPEN else ""
    print(f"correlation: {args.design}: {'pass' if failures == 0 else 'FAIL'}{opened}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
