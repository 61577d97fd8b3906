#!/usr/bin/env python3
"""Write the main figures of a make signoff run as CSV.

Usage: signoff_figures.py BUILD OUTPUT

BUILD is the run's build folder. The script reads report.json of every
configuration of the three revisions under BUILD/signoff/ and writes, for each, the
figures named in FIGURES that its report holds, as rows of level, figure
and value. FIGURES are the main figures that the sign-off command prints
at the end of a run and holds the table to in its record check; that check
fails on a recorded figure that is not among them, so no other figure of
the report goes in. The script stops if a report is missing, or if a level
lacks its verdict or its setup or hold slack.
"""

import csv
import json
import sys
from pathlib import Path

LEVELS = ["asu", "asu_lane", "asu_pool", "asu_lane_revb", "asu_pool_revb", "asu_revb",
          "asu_lane_revc", "asu_pool_revc", "asu_revc"]
FIGURES = [
    "bench_cycles", "bench_latency_cycles", "bench_lookups_per_cycle",
    "bench_workload_end_ns", "bench_workload_start_ns", "cell_area_um2",
    "core_area_um2", "die_area_um2", "eco_cells", "excepted_endpoints", "exceptions",
    "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]
REQUIRED = ["setup_slack_ns", "hold_slack_ns"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    build, output = Path(sys.argv[1]), Path(sys.argv[2])
    rows = []
    for level in LEVELS:
        path = build / "signoff" / level / "report.json"
        if not path.exists():
            sys.exit(f"signoff_figures: {path} is missing")
        report = json.loads(path.read_text())
        if not report.get("verdict"):
            sys.exit(f"signoff_figures: {path} has no verdict")
        figures = report.get("figures", {})
        missing = [name for name in REQUIRED if name not in figures]
        if missing:
            sys.exit(f"signoff_figures: {path} lacks {', '.join(missing)}")
        for name in FIGURES:
            if name in figures:
                value = figures[name]
                if isinstance(value, float):
                    value = f"{value:.6g}"
                rows.append([level, name, value])
    rows.sort(key=lambda row: (row[0], row[1]))
    with output.open("w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"signoff_figures: wrote {len(rows)} figures to {output}")


if __name__ == "__main__":
    main()
