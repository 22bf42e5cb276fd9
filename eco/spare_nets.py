#!/usr/bin/env python3
"""Compares the nets of two DEFs of one design: which nets are new, gone, or routed differently.

Tie nets of the spare clusters (spare_<cluster>_high and _low) are expected to be new. Any other net whose
connections or wiring changed fails the check, a clock net (USE CLOCK) included.
"""

import argparse
import hashlib
import re
import sys

TIE_NET = re.compile(r"^spare_\d+_(high|low)$")


def read_nets(path):
    nets = {}
    clocks = set()
    section = False
    name = None
    text = []
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        stripped = line.strip()
        if stripped.startswith("- ") and name is None:
            name = stripped.split()[1].replace("\\", "")
            text = [stripped]
        elif name is not None:
            text.append(stripped)
        else:
            sys.exit(f"spare nets: line outside a net in {path}: {stripped}")
        if name is not None and stripped.endswith(";"):
            joined = " ".join(text)
            nets[name] = hashlib.sha1(joined.encode()).hexdigest()
            if "+ USE CLOCK" in joined:
                clocks.add(name)
            name = None
    if not section or name is not None:
        sys.exit(f"spare nets: no complete NETS section in {path}")
    return nets, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before, clocks = read_nets(args.before)
    after, _ = read_nets(args.after)
    added = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    changed = sorted(n for n in set(before) & set(after) if before[n] != after[n])
    ties = [n for n in added if TIE_NET.match(n)]
    other_added = [n for n in added if not TIE_NET.match(n)]
    clock_changed = [n for n in changed if n in clocks]

    lines = [f"nets before {len(before)}, after {len(after)}",
             f"tie nets added {len(ties)}",
             f"other nets added {len(other_added)}",
             f"nets removed {len(gone)}",
             f"nets rerouted or reconnected {len(changed)}, clock nets among them {len(clock_changed)}"]
    lines += [f"added {n}" for n in other_added]
    lines += [f"removed {n}" for n in gone]
    lines += [f"changed {n}{' (clock)' if n in clocks else ''}" for n in changed]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("spare nets: " + "; ".join(lines[:5]))
    if other_added or gone or changed:
        print(f"spare nets: FAIL, nets other than tie nets changed (see {args.report})")
        sys.exit(1)
    print("spare nets: PASS, only tie nets added")


if __name__ == "__main__":
    main()
