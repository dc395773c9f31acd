#!/usr/bin/env python3
"""Hold lost by each endpoint between a repair stage and extraction, by class."""
import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL no endpoints in {path}")
    return {row["endpoint"]: (row["class"], float(row["slack_ps"])) for row in rows}


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


parser = argparse.ArgumentParser()
parser.add_argument("final")
parser.add_argument("stages", nargs="+", help="NAME=PATH of a stage's slack after its repair")
parser.add_argument("--below", type=float, default=40.0,
                    help="count only endpoints under this slack at the stage, in ps")
args = parser.parse_args()

final = read(args.final)
print(f"{'stage':8} {'class':11} {'endpoints':>9} {'mean':>6} {'p90':>6} {'p99':>6} {'p99.9':>6} {'max':>6}  worst endpoint")
for stage in args.stages:
    name, path = stage.split("=", 1)
    before = read(path)
    for cls in ("shift", "functional", "sram"):
        losses = []
        for endpoint, (kind, slack) in before.items():
            if kind != cls or endpoint not in final or slack >= args.below:
                continue
            losses.append((slack - final[endpoint][1], endpoint))
        if not losses:
            print(f"{name:8} {cls:11} {0:9d}")
            continue
        values = [loss for loss, _ in losses]
        worst = max(losses)
        print(f"{name:8} {cls:11} {len(values):9d} {sum(values) / len(values):6.2f} {quantile(values, 0.9):6.2f} "
              f"{quantile(values, 0.99):6.2f} {quantile(values, 0.999):6.2f} {worst[0]:6.2f}  {worst[1]}")
