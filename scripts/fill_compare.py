"""Slack and net capacitance without and with the metal fill, from the runs of fill_timing.tcl.

Run as: python3 scripts/fill_compare.py FOLDER REPORT [--run RUN --commit COMMIT --inputs INPUTS]
"""

import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
STATES = ["unfilled", "filled"]

# Limit: every slack with fill at or above zero; MEASURE_FILL_SLACK_LIMIT forces another
# limit for the self-test
SLACK_LIMIT = float(os.environ.get("MEASURE_FILL_SLACK_LIMIT", "0"))

# Rows of the endpoint and net tables
ENDPOINT_ROWS = 20
NET_ROWS = 20


class MissingFigure(Exception):
    pass


def measure_line(*words):
    print("MEASURE " + " ".join(str(word) for word in words))


def read_slacks(path):
    """Worst slack by endpoint for each side, and each endpoint's startpoint."""
    if not os.path.exists(path):
        raise MissingFigure(f"no slack file {path}")
    slacks = {"setup": {}, "hold": {}}
    starts = {}
    over = {"max_slew": [], "max_capacitance": []}
    with open(path) as text:
        for line in text:
            side, slack, end, start = line.rstrip("\n").split("\t")
            if side in over:
                over[side].append(end)
                continue
            slack = float(slack)
            if end not in slacks[side] or slack < slacks[side][end]:
                slacks[side][end] = slack
                starts[(side, end)] = start
    for side, ends in slacks.items():
        if not ends:
            raise MissingFigure(f"{path} has no {side} section")
    return slacks, starts, over


def read_net_capacitance(path):
    """Total capacitance of every net in a parasitics file, in fF."""
    if not os.path.exists(path):
        raise MissingFigure(f"no parasitics file {path}")
    names = {}
    totals = {}
    unit = None
    with open(path) as text:
        for line in text:
            if line.startswith("*D_NET"):
                words = line.split()
                totals[names.get(words[1], words[1])] = float(words[2]) * unit * 1e3
            elif line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    raise MissingFigure(f"{path}: capacitance unit {words[2]}")
                unit = float(words[1])
            elif line.startswith("*") and unit is not None and not totals:
                words = line.split()
                if len(words) == 2 and re.match(r"^\*\d+$", words[0]):
                    names[words[0]] = words[1].replace("\\", "")
    if not totals:
        raise MissingFigure(f"{path} has no net")
    return totals


def endpoint_table(report, title, unfilled, filled, starts, rows):
    """The worst endpoints without or with fill, each with both slacks."""
    ranked = sorted(unfilled, key=unfilled.get)[:rows]
    for end in sorted(filled, key=filled.get)[:rows]:
        if end not in ranked:
            ranked.append(end)
    ranked.sort(key=lambda end: filled[end])
    report.append(title)
    report.append("")
    report.append(f"{'slack without (ns)':>18} {'slack with (ns)':>15} {'change (ns)':>11}  endpoint (startpoint with fill)")
    for end in ranked:
        report.append(f"{unfilled[end]:18.3f} {filled[end]:15.3f} {filled[end] - unfilled[end]:11.3f}  {end} ({starts[end]})")
    report.append("")


def main(folder, report_path, head):
    report = head + ["Metal fill: slack and net capacitance without and with fill", ""]
    failed = False
    worst_filled = None
    largest_loss = None

    for mode in MODES:
        for corner in CORNERS:
            runs = {}
            for state in STATES:
                runs[state] = read_slacks(os.path.join(folder, f"slacks_{state}_{mode}_{corner}.tsv"))
            measure_line("fill_pins_over_limit", mode, corner,
                         *[f"{state} slew {len(runs[state][2]['max_slew'])} capacitance "
                           f"{len(runs[state][2]['max_capacitance'])}" for state in STATES])
            for side in ["setup", "hold"]:
                unfilled = runs["unfilled"][0][side]
                filled = runs["filled"][0][side]
                before = min(unfilled.values())
                after = min(filled.values())
                verdict = "PASS" if after >= SLACK_LIMIT else "FAIL"
                failed |= verdict == "FAIL"
                measure_line(f"fill_worst_{side}_ns", mode, corner, f"unfilled {before:.3f}", f"filled {after:.3f}",
                             f"change {after - before:+.3f}", f"limit {SLACK_LIMIT:g}", verdict)
                if worst_filled is None or after < worst_filled[0]:
                    worst_filled = (after, side, mode, corner)
                # Largest loss of any endpoint
                if unfilled.keys() != filled.keys():
                    raise MissingFigure(f"{mode} {corner}: the two runs time different {side} endpoints")
                for end in unfilled:
                    loss = filled[end] - unfilled[end]
                    if largest_loss is None or loss < largest_loss[0]:
                        largest_loss = (loss, side, mode, corner, end)
                if (side, corner) in [("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")]:
                    starts = {end: start for (where, end), start in runs["filled"][1].items() if where == side}
                    endpoint_table(report, f"{side.capitalize()} endpoints, {mode} mode, {corner}",
                                   unfilled, filled, starts, ENDPOINT_ROWS)

    loss, side, mode, corner, end = largest_loss
    measure_line("fill_largest_slack_change_ns", f"{loss:+.3f}", side, mode, corner, end)

    # Net capacitance at the nominal (typical) scale
    before = read_net_capacitance(os.path.join(folder, "unfilled.spef"))
    after = read_net_capacitance(os.path.join(folder, "filled.spef"))
    if before.keys() != after.keys():
        raise MissingFigure("the two parasitics files hold different nets")
    total_before = sum(before.values())
    total_after = sum(after.values())
    changed = sum(1 for net in before if after[net] != before[net])
    measure_line("fill_capacitance_total_pF", f"unfilled {total_before / 1e3:.1f}", f"filled {total_after / 1e3:.1f}",
                 f"change {100 * (total_after / total_before - 1):+.1f}%", f"nets changed {changed} of {len(before)}")
    # A method that leaves every net as it was has not put the fill into the extraction
    if total_after <= total_before:
        raise MissingFigure("the fill added no capacitance to any net")
    increases = sorted(before, key=lambda net: after[net] - before[net], reverse=True)
    net = increases[0]
    measure_line("fill_largest_net_increase_fF", f"{after[net] - before[net]:.1f}", net,
                 f"{before[net]:.1f} to {after[net]:.1f}")
    report.append("Largest net capacitance increases (typical corner, total capacitance)")
    report.append("")
    report.append(f"{'without (fF)':>12} {'with (fF)':>10} {'change (fF)':>11} {'change':>7}  net")
    for net in increases[:NET_ROWS]:
        report.append(f"{before[net]:12.1f} {after[net]:10.1f} {after[net] - before[net]:11.1f} "
                      f"{100 * (after[net] / before[net] - 1):6.1f}%  {net}")
    report.append("")
    relative = sorted((net for net in before if before[net] >= 10.0),
                      key=lambda net: after[net] / before[net], reverse=True)
    report.append("Largest relative increases (nets of 10 fF or more without fill)")
    report.append("")
    for net in relative[:NET_ROWS]:
        report.append(f"{before[net]:12.1f} {after[net]:10.1f} {after[net] - before[net]:11.1f} "
                      f"{100 * (after[net] / before[net] - 1):6.1f}%  {net}")
    report.append("")

    with open(report_path, "w") as text:
        text.write("\n".join(report))
    after_slack, side, mode, corner = worst_filled
    verdict = "PASS" if not failed else "FAIL"
    measure_line("fill_worst_slack_ns", f"{after_slack:.3f}", side, mode, corner, f"limit {SLACK_LIMIT:g}", verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("report")
    parser.add_argument("--run", default="not named")
    parser.add_argument("--commit", default="not named")
    parser.add_argument("--inputs", default="not named")
    args = parser.parse_args()
    head = ["Generated file, written by scripts/fill_compare.py (make -f scripts/measure.mk measure-fill); do not edit.",
            f"Run: {args.run}",
            f"Generated at commit: {args.commit}",
            f"Inputs: {args.inputs}", ""]
    try:
        sys.exit(main(args.folder, args.report, head))
    except (MissingFigure, OSError, ValueError, KeyError) as error:
        measure_line("fill_effect", "ERROR", str(error).splitlines()[0])
        sys.exit(2)
