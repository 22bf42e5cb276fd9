#!/usr/bin/env python3
"""Hold slack of the router's own timing against sign-off's, endpoint by endpoint, and the hold margin it calls for."""

import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["mode", "corner", "endpoint", "slack_ps", "check", "startpoint"]
QUANTILES = [("p1", 0.01), ("p50", 0.50), ("p99", 0.99), ("p99.9", 0.999)]
REPORT_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class Failure(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        raise Failure(f"{name} is not set")
    return default


def existing(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"no file {path}")
    return path


def read_slacks(path):
    """{(mode, corner): {endpoint: (slack_ps, check, startpoint)}} from one of the timing scripts' tables."""
    found = defaultdict(dict)
    with open(existing(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not all(fields[:3]):
                raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            mode, corner, endpoint, slack, check, start = fields
            try:
                value = float(slack)
            except ValueError:
                raise Failure(f"{path}:{number}: slack {slack!r} is no number") from None
            if not math.isfinite(value):
                raise Failure(f"{path}:{number}: slack {slack!r} is not finite")
            key = (mode, corner.lower())
            if endpoint in found[key]:
                raise Failure(f"{path}:{number}: {endpoint} twice in {mode} at {corner}")
            found[key][endpoint] = (value, check, start)
    if not found:
        raise Failure(f"{path}: no endpoint")
    return found


def signoff_report(run):
    """Worst hold slack in ps from sign-off's table and from its path report, and its slack per endpoint."""
    worst = None
    endpoints = {}
    with open(existing(run / "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["worst", "min"]:
                worst = float(fields[2]) * 1000.0
            elif fields[:2] == ["slack", "min"]:
                slack = float(fields[4]) * 1000.0
                endpoints[fields[5]] = min(slack, endpoints.get(fields[5], slack))
    if worst is None or not endpoints:
        raise Failure(f"{run / 'sta.tsv'}: no worst hold slack or no endpoint")
    reported = [float(match.group(1)) * 1000.0 for line in open(existing(run / "hold.rpt"))
                if (match := REPORT_SLACK.match(line))]
    if not reported:
        raise Failure(f"{run / 'hold.rpt'}: no slack")
    return worst, min(reported), endpoints


def quantile(ordered, share):
    at = share * (len(ordered) - 1)
    low = math.floor(at)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (at - low)


def spread(values):
    if not values:
        return {"n": 0}
    ordered = sorted(values)
    result = {"n": len(ordered), "min": ordered[0]}
    result.update({name: quantile(ordered, share) for name, share in QUANTILES})
    result["max"] = ordered[-1]
    return result


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def spread_row(label, stats):
    if not stats["n"]:
        return [*label, 0] + ["-"] * 6
    return [*label, stats["n"]] + [f"{stats[name]:.1f}" for name in ("min", "p1", "p50", "p99", "p99.9", "max")]


def main():
    level = setting("HOLD_LEVEL")
    near = float(setting("HOLD_NEAR_PS", "25"))
    keep = float(setting("HOLD_KEEP_PS", "3"))
    matched_share = float(setting("HOLD_MIN_MATCHED", "0.99"))
    signoff_dir = Path(setting("HOLD_SIGNOFF_DIR"))
    flow = read_slacks(setting("HOLD_FLOW"))
    signoff = {}
    for path in setting("HOLD_SIGNOFF_TSVS").split():
        for key, endpoints in read_slacks(path).items():
            if key in signoff:
                raise Failure(f"{path}: {key[0]} at {key[1]} given twice")
            signoff[key] = endpoints

    # the reproduction against sign-off's own reports
    checks = []
    for (mode, corner), endpoints in sorted(signoff.items()):
        worst_table, worst_report, reported = signoff_report(signoff_dir / "timing" / mode / corner.upper())
        worst = min(slack for slack, _, _ in endpoints.values())
        if set(reported) != set(endpoints):
            raise Failure(f"{mode} {corner}: {len(set(reported) ^ set(endpoints))} endpoints differ from sign-off's table")
        apart = max(abs(reported[pin] - endpoints[pin][0]) for pin in reported)
        checks.append([mode, corner.upper(), f"{worst:.3f}", f"{worst_table:.3f}", f"{worst_report:.1f}", f"{apart:.3f}"])
        if abs(worst - worst_table) > 0.1 or abs(worst - worst_report) > 0.1 or apart > 0.1:
            raise Failure(f"{mode} {corner}: reproduced worst {worst:.3f} ps against sign-off's {worst_table:.3f} ps "
                          f"(report {worst_report:.1f} ps), endpoints up to {apart:.3f} ps apart")

    # join by endpoint pin
    rows = []
    summary_all = []
    summary_near = []
    worst_lists = []
    one_side = []
    margin_at = None
    for key in sorted(signoff):
        mode, corner = key
        if key not in flow:
            raise Failure(f"the flow's table has no {mode} at {corner}")
        signoff_ends = signoff[key]
        flow_ends = flow[key]
        common = [pin for pin in signoff_ends if pin in flow_ends]
        share = len(common) / len(signoff_ends)
        if share < matched_share:
            raise Failure(f"{mode} {corner}: {len(common)} of {len(signoff_ends)} sign-off endpoints ({100 * share:.2f}%) "
                          f"have a flow endpoint, below {100 * matched_share:.0f}%")
        only_signoff = sorted(set(signoff_ends) - set(flow_ends))
        only_flow = sorted(set(flow_ends) - set(signoff_ends))
        one_side.append((mode, corner, only_signoff, only_flow))

        joined = []
        for pin in common:
            flow_slack = flow_ends[pin][0]
            signoff_slack = signoff_ends[pin][0]
            joined.append((flow_slack - signoff_slack, pin, flow_slack, signoff_slack))
            rows.append([mode, corner, pin, f"{flow_slack:.3f}", f"{signoff_slack:.3f}",
                         f"{flow_slack - signoff_slack:.3f}", signoff_ends[pin][1], flow_ends[pin][2], signoff_ends[pin][2]])
        for pin in only_signoff:
            rows.append([mode, corner, pin, "", f"{signoff_ends[pin][0]:.3f}", "", signoff_ends[pin][1], "", signoff_ends[pin][2]])
        for pin in only_flow:
            rows.append([mode, corner, pin, f"{flow_ends[pin][0]:.3f}", "", "", flow_ends[pin][1], flow_ends[pin][2], ""])

        label = (mode, corner.upper())
        summary_all.append(spread_row(label, spread([entry[0] for entry in joined])))
        critical = [entry for entry in joined if entry[3] < near]
        summary_near.append(spread_row(label, spread([entry[0] for entry in critical])))
        if critical:
            largest = max(critical)
            if margin_at is None or largest[0] > margin_at[2]:
                margin_at = (mode, corner.upper(), *largest)
        joined.sort(key=lambda entry: (-entry[0], entry[1]))
        worst_lists.append((label, [[pin, f"{flow_slack:.1f}", f"{signoff_slack:.1f}", f"{d:.1f}",
                                     "yes" if signoff_slack < near else ""]
                                    for d, pin, flow_slack, signoff_slack in joined[:10]]))

    if margin_at is None:
        raise Failure(f"no endpoint with sign-off hold slack under {near:g} ps")
    margin = math.ceil(margin_at[2]) + keep

    table_path = Path(setting("HOLD_TABLE"))
    table_path.parent.mkdir(parents=True, exist_ok=True)
    with open(table_path, "w") as handle:
        handle.write("\t".join(["mode", "corner", "endpoint", "flow_ps", "signoff_ps", "d_ps", "check",
                                "flow_startpoint", "signoff_startpoint"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    spread_header = ["mode", "corner", "endpoints", "min", "p1", "p50", "p99", "p99.9", "max"]
    text = [f"{level} hold slack, flow against sign-off\n",
            "d is the flow's hold slack less sign-off's at the same endpoint pin, in ps, positive where the flow is "
            "optimistic.\n",
            "\nReproduced sign-off timing against sign-off's own reports (ps):\n\n",
            table(["mode", "corner", "worst", "sign-off table", "sign-off report", "largest endpoint difference"],
                  checks),
            "\nd over all endpoints:\n\n", table(spread_header, summary_all),
            f"\nd over endpoints with sign-off hold slack under {near:g} ps:\n\n", table(spread_header, summary_near)]
    for (mode, corner), entries in worst_lists:
        text += [f"\nLargest d in {mode} at {corner}:\n\n",
                 table(["endpoint", "flow", "sign-off", "d", f"under {near:g}"], entries)]
    text.append("\nEndpoints that one side times alone:\n\n")
    text.append(table(["mode", "corner", "sign-off only", "flow only", "first of them"],
                      [[mode, corner.upper(), len(only_signoff), len(only_flow),
                        (only_signoff + only_flow + ["-"])[0]] for mode, corner, only_signoff, only_flow in one_side]))
    mode, corner, d, pin, flow_slack, signoff_slack = margin_at
    text.append(f"\nLargest d under {near:g} ps: {d:.1f} ps at {pin} in {mode} at {corner} "
                f"(flow {flow_slack:.1f} ps, sign-off {signoff_slack:.1f} ps).\n")
    text.append(f"hold margin: {level} needs {margin:g} ps ({math.ceil(d):g} ps of d and {keep:g} ps kept "
                f"at sign-off)\n")

    summary_path = Path(setting("HOLD_SUMMARY"))
    summary_path.write_text("".join(text))
    print(text[-1], end="")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as error:
        sys.exit(f"hold margin: {error}")
