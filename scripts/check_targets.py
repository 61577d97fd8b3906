#!/usr/bin/env python3
"""Layout and power targets"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION = {"lane": 54.0, "pool": 47.0}
UTILIZATION_BAND = 4.0
CHANNEL_LIMIT = 12.0
OUTLINE_RATIO = 1.5
RATIO_TOLERANCE = 0.005
SLVT_LIMIT = 35.0
LEVEL_DROP_LIMIT = 1.0
RAIL_DROP_LIMIT = 2.0
EDGE_TOLERANCE = 0.5
# The top's configuration gives each partition's power to one decimal of a milliwatt
POWER_TOLERANCE_MW = 0.05
DESIGNS = {"lane": "asu_lane", "pool": "asu_pool", "top": "asu"}


class Results:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def add(self, target, level, measured, limit, passed, detail=""):
        self.rows.append((target, level, measured, limit, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1
        print(f"{'pass' if passed else 'FAIL'}: {target}, {level}: {measured} (target {limit}){' ' + detail if detail else ''}",
              flush=True)


def read_figures(path):
    figures = {"blocks": {}, "pins": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("die", "core"):
            figures[kind] = [float(value) for value in words[1:5]]
        elif kind == "area":
            figures["area"] = [float(value) for value in words[1:4]]
        elif kind == "flavours":
            figures["flavours"] = [int(value) for value in words[1:5]]
        elif kind == "block":
            figures["blocks"][words[1]] = [float(value) for value in words[4:8]]
        elif kind == "pin":
            figures["pins"][words[1]] = None if words[2] == "none" else (words[2], float(words[3]), float(words[4]))
        else:
            raise ValueError(f"{path}: unknown line '{line}'")
    for key in ("die", "core", "area", "flavours"):
        if key not in figures:
            raise ValueError(f"{path}: no '{key}' line")
    return figures


def side(figures, place):
    x0, y0, x1, y1 = figures["die"]
    _, x, y = place
    if y >= y1 - EDGE_TOLERANCE:
        return "north"
    if y <= y0 + EDGE_TOLERANCE:
        return "south"
    if x >= x1 - EDGE_TOLERANCE:
        return "east"
    if x <= x0 + EDGE_TOLERANCE:
        return "west"
    return "inside"


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(results, level, figures, rules, order_buses):
    """rules: (predicate on a pin name, edge, where); every pin must match one rule"""
    problems = []
    for name, place in sorted(figures["pins"].items()):
        rule = next((rule for rule in rules if rule[0](name)), None)
        if rule is None:
            problems.append(f"{name} has no edge in the plan")
            continue
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        edge = side(figures, place)
        if edge != rule[1]:
            problems.append(f"{name} is on the {edge} edge, not {rule[1]}")
        elif rule[2] and not rule[2](place):
            problems.append(f"{name} lies at x = {place[1]}, outside its column")
    for bus in order_buses:
        places = sorted((bit(name), place[1]) for name, place in figures["pins"].items()
                        if base(name) == bus and place is not None)
        for (low, x_low), (high, x_high) in zip(places, places[1:]):
            if x_high <= x_low:
                problems.append(f"{bus}[{high}] is not east of {bus}[{low}]")
                break
    order = f", {', '.join(order_buses)} in bit order from west" if order_buses else ""
    results.add("pin edges and order", level, f"{len(figures['pins'])} pins, {len(problems)} misplaced",
                f"the plan's edges{order}", not problems, "; ".join(problems[:5]))


def channels(figures):
    """Gap from each side of each block to the next block or the die edge"""
    die = figures["die"]
    blocks = figures["blocks"]
    gaps = {}
    for name, (x0, y0, x1, y1) in blocks.items():
        for direction in ("west", "east", "south", "north"):
            nearest, neighbour = None, "die edge"
            for other, (ox0, oy0, ox1, oy1) in blocks.items():
                if other == name:
                    continue
                if direction in ("west", "east"):
                    if oy1 <= y0 or oy0 >= y1:
                        continue
                    gap = x0 - ox1 if direction == "west" else ox0 - x1
                else:
                    if ox1 <= x0 or ox0 >= x1:
                        continue
                    gap = y0 - oy1 if direction == "south" else oy0 - y1
                if gap >= 0 and (nearest is None or gap < nearest):
                    nearest, neighbour = gap, other
            if nearest is None:
                nearest = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}[direction]
            key = tuple(sorted((name, neighbour))) if neighbour != "die edge" else (name, direction)
            gaps[key] = (round(nearest, 3), f"{name} {direction} to {neighbour}")
    return gaps


def read_drops(path):
    """Worst drop of the level and the drop of each rail, in percent"""
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") in (None, "n/a") or "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the ir check did not run")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    worst = figures.get("ir_drop_pct")
    if isinstance(worst, dict):
        worst = worst.get("value")
    if worst is None:
        raise ValueError(f"{path}: no ir_drop_pct figure")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unread drop of {name}: '{item.get('text', '')}'")
        rails[name.split("/", 1)[1]] = float(match.group(1))
    if not rails:
        raise ValueError(f"{path}: no drop of any rail")
    return float(worst), rails


def read_power(path):
    """Total power of a level's sign-off run, in mW"""
    figures = json.loads(Path(path).read_text()).get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise ValueError(f"{path}: no power_mw figure")
    return float(figures["power_mw"])


def check_partition_power(results, config, reports):
    """The partitions' power in the top's drop analysis against their own sign-off runs"""
    try:
        configured = tomllib.loads(Path(config).read_text()).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        results.add("partition power in the top's drop analysis", "top", "unread", "the partitions' own runs",
                    False, str(error))
        return
    for level in ("lane", "pool"):
        target = f"the {level}'s own run within {POWER_TOLERANCE_MW} mW"
        given = configured.get(DESIGNS[level])
        if not isinstance(given, (int, float)):
            results.add("partition power in the top's drop analysis", level, "not given", target, False,
                        f"{config} has no [power] macro_mw for {DESIGNS[level]}")
            continue
        try:
            measured = read_power(reports[level])
        except (OSError, ValueError, json.JSONDecodeError) as error:
            results.add("partition power in the top's drop analysis", level, f"{given} mW, run unread", target,
                        False, str(error))
            continue
        results.add("partition power in the top's drop analysis", level,
                    f"{given} mW given, {measured:.2f} mW in {reports[level]}", target,
                    abs(given - measured) <= POWER_TOLERANCE_MW + 1e-9)


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--figures", nargs=3, metavar=("LANE", "POOL", "TOP"), required=True)
    arguments.add_argument("--reports", nargs=3, metavar=("LANE", "POOL", "TOP"), required=True)
    arguments.add_argument("--timing", nargs="+", required=True, help="flat timing reports of the functional mode")
    arguments.add_argument("--power-config", required=True, help="the top's sign-off configuration, for its [power] table")
    options = arguments.parse_args()
    results = Results()
    levels = {}
    for level, path in zip(("lane", "pool", "top"), options.figures):
        try:
            levels[level] = read_figures(path)
        except (OSError, ValueError) as error:
            results.add("layout figures", level, "unread", "a routed layout", False, str(error))

    # Utilization of each partition
    for level in ("lane", "pool"):
        if level not in levels:
            continue
        figures = levels[level]
        x0, y0, x1, y1 = figures["core"]
        used = 100.0 * sum(figures["area"]) / ((x1 - x0) * (y1 - y0))
        target = UTILIZATION[level]
        results.add("utilization (cells, taps and macros over the core)", level, f"{used:.1f}%",
                    f"{target - UTILIZATION_BAND:.0f} to {target:.0f}%",
                    target - UTILIZATION_BAND <= used <= target)

    # Shares of SLVT cells
    for level, figures in levels.items():
        regular, low, super_low, other = figures["flavours"]
        total = regular + low + super_low + other
        share = 100.0 * super_low / total if total else 100.0
        results.add("SLVT share of cells", level, f"{share:.1f}% of {total}", f"at most {SLVT_LIMIT:.0f}%",
                    total > 0 and other == 0 and share <= SLVT_LIMIT,
                    f"{other} cells of no known flavour" if other else "")

    # Outline and channels of the top
    if "top" in levels:
        top = levels["top"]
        x0, y0, x1, y1 = top["die"]
        ratio = (x1 - x0) / (y1 - y0)
        results.add("north edge over height", "top", f"{x1 - x0:.3f} / {y1 - y0:.3f} = {ratio:.4f}",
                    f"{OUTLINE_RATIO} within {RATIO_TOLERANCE}", abs(ratio - OUTLINE_RATIO) <= RATIO_TOLERANCE)
        expected_blocks = {"u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_pool"}
        if set(top["blocks"]) != expected_blocks:
            results.add("channels", "top", f"blocks {sorted(top['blocks'])}", "the five partitions", False)
        else:
            gaps = channels(top)
            widest = max(gaps.values())
            over = [label for width, label in gaps.values() if width > CHANNEL_LIMIT + 0.0005]
            results.add("channel width", "top", f"widest {widest[0]:.3f} um ({widest[1]})",
                        f"at most {CHANNEL_LIMIT:.0f} um", not over, "; ".join(over[:5]))

        # Pins of the top: match columns and the action bus over the pool
        pool_x0, _, pool_x1, _ = top["blocks"].get("u_pool", (0, 0, 0, 0))

        def match_lane(name):
            if base(name) == "match_valid":
                return bit(name)
            return bit(name) // 64

        top_rules = [
            (lambda name: base(name) in ("match_valid", "match_data") and match_lane(name) in (0, 1), "north",
             lambda place: place[1] < pool_x0),
            (lambda name: base(name) in ("match_valid", "match_data"), "north", lambda place: place[1] > pool_x1),
            (lambda name: name.startswith("action_"), "north", lambda place: pool_x0 <= place[1] <= pool_x1),
            (lambda name: name.startswith(("ahb_", "scan_")) or name in ("clk", "hclk", "rst_n", "hresetn",
                                                                        "test_mode"), "west", None),
        ]
        check_pins(results, "top", top, top_rules, ["action_data"])

    # Pins of the partitions, with lanes 0 and 1 on the pool's west side
    if "lane" in levels:
        check_pins(results, "lane", levels["lane"], [
            (lambda name: base(name) in ("match_valid", "match_data"), "north", None),
            (lambda name: name.startswith("req_"), "east", None),
            (lambda name: name.startswith(("cfg_", "scan_")) or name in ("clk", "rst_n"), "south", None),
        ], [])
    if "pool" in levels:
        def request_lane(name):
            width = {"req_valid": 1, "req_error": 1, "req_pointer": 13, "req_width": 3, "req_context": 18}
            return bit(name) // width.get(base(name), 1)

        check_pins(results, "pool", levels["pool"], [
            (lambda name: name.startswith("action_"), "north", None),
            (lambda name: name.startswith("req_") and request_lane(name) in (0, 1), "west", None),
            (lambda name: name.startswith("req_"), "east", None),
            (lambda name: name.startswith(("cfg_", "scan_")) or name in ("clk", "rst_n"), "south", None),
        ], ["action_data"])

    # Static drop of each level and of each rail through the top and a partition
    drops = {}
    for level, path in zip(("lane", "pool", "top"), options.reports):
        try:
            drops[level] = read_drops(path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            results.add("static IR drop", level, "unread", f"at most {LEVEL_DROP_LIMIT}%", False, str(error))
            continue
        worst, rails = drops[level]
        detail = ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(rails.items()))
        results.add("static IR drop", level, f"{worst:.2f}%", f"at most {LEVEL_DROP_LIMIT}%",
                    worst <= LEVEL_DROP_LIMIT, detail)
    if "top" in drops:
        top_worst, top_rails = drops["top"]
        for level in ("lane", "pool"):
            if level not in drops:
                continue
            worst, rails = drops[level]
            shared = sorted(set(rails) & set(top_rails))
            if shared:
                sums = {rail: rails[rail] + top_rails[rail] for rail in shared}
                rail, total = max(sums.items(), key=lambda pair: pair[1])
                measured = f"{total:.2f}% on {rail}"
                passed = total <= RAIL_DROP_LIMIT
            else:
                total = worst + top_worst
                measured = f"{total:.2f}% (worst rails, no rail figures)"
                passed = total <= RAIL_DROP_LIMIT
            results.add("static IR drop, top and partition together", f"top + {level}", measured,
                        f"at most {RAIL_DROP_LIMIT}% a rail", passed)

    # The partitions' power that the top's drop analysis takes
    check_partition_power(results, options.power_config, dict(zip(("lane", "pool", "top"), options.reports)))

    # Clock arrival at the port registers, from the flat timing reports
    for path in options.timing:
        line = None
        if Path(path).exists():
            line = next((text for text in Path(path).read_text().splitlines() if text.startswith("all levels: mean")), None)
        match = re.search(r"furthest (\S+) at \S+ ps, ([0-9.]+) ps from the mean \(limit ([0-9.]+)\)", line or "")
        if not match:
            results.add("port register clock arrival", Path(path).stem, "not measured",
                        "within the flat timing limit", False, f"no clock arrival line in {path}")
            continue
        deviation, limit = float(match.group(2)), float(match.group(3))
        results.add("port register clock arrival from the mean of all levels", Path(path).stem,
                    f"{deviation:.1f} ps ({match.group(1)})", f"at most {limit:.0f} ps", deviation <= limit)

    print(f"targets: {'FAIL' if results.failures else 'PASS'}, {len(results.rows)} checked, {results.failures} failed")
    return 1 if results.failures or not results.rows else 0


if __name__ == "__main__":
    sys.exit(main())
