#!/usr/bin/env python3
# Worst paths by group, from the endpoint slacks of a sign-off run

import argparse
import sys
from pathlib import Path

GROUPS = [
    "register to register",
    "input to register",
    "register to output",
    "into the macros",
    "out of the macros",
    "clock-gate enables",
    "reset synchronizer bypass",
]


def is_port(pin):
    return "/" not in pin


def group_of(end, start):
    if end.endswith("/ENA"):
        return "clock-gate enables"
    if ".u_bypass/" in end:
        return "reset synchronizer bypass"
    if ".u_macro/" in end:
        return "into the macros"
    if ".u_macro/" in start:
        return "out of the macros"
    if is_port(end):
        return "register to output"
    if is_port(start):
        return "input to register"
    return "register to register"


def read_slacks(path):
    # Rows: slack, max|min, check, output flag, slack in ns, endpoint, startpoint
    worst = {}
    rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: unreadable slack row")
            side, check, _, value, end, start = fields[1:]
            try:
                slack = float(value)
            except ValueError:
                sys.exit(f"{path}:{number}: slack {value!r} is no number")
            if check.endswith("recovery") or check.endswith("removal"):
                continue
            key = (side, group_of(end, start))
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
            rows += 1
    if rows == 0:
        sys.exit(f"{path}: no slack rows")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the timing folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    setup = read_slacks(args.timing / args.mode / "SS" / "sta.tsv")
    hold = read_slacks(args.timing / args.mode / "FF" / "sta.tsv")

    print(f"| group | setup at SS (ps) | worst setup path | hold at FF (ps) | worst hold path |")
    print("|---|---|---|---|---|")
    for group in GROUPS:
        cells = [group]
        for table, side in ((setup, "max"), (hold, "min")):
            if (side, group) in table:
                slack, start, end = table[(side, group)]
                cells += [f"{slack * 1000:+.1f}", f"{start} to {end}"]
            else:
                cells += ["none", ""]
        print("| " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
