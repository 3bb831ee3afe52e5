#!/usr/bin/env python3
"""Routed against estimated transitions, by band of the estimate.

    estimate_error.py ESTIMATE.tsv ROUTED.tsv

Both tables come from flow/estimate_error.tcl. Only nets with the same
driver and load count in both are compared. For each 10 ps band of the
estimated transition from 40 ps up, prints the nets and the ratio of routed
to estimated transition at the median, the 90th and 99th percentiles and
the maximum.
"""

import csv
import sys


def read(path):
    with open(path) as table:
        rows = {row["net"]: row for row in csv.DictReader(table, delimiter="\t")}
    if not rows:
        raise SystemExit(f"estimate error: {path} holds no nets")
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    estimate, routed = read(sys.argv[1]), read(sys.argv[2])
    common = [name for name, row in estimate.items()
              if name in routed and routed[name]["driver"] == row["driver"]
              and routed[name]["loads"] == row["loads"]]
    print(f"nets: {len(estimate)} estimated, {len(routed)} routed, {len(common)} alike")
    print(f"{'band (ps)':>10s} {'nets':>6s} {'median':>7s} {'p90':>7s} {'p99':>7s} {'max':>7s}")
    for low in range(40, 110, 10):
        ratios = sorted(float(routed[name]["slew_ps"]) / float(estimate[name]["slew_ps"])
                        for name in common
                        if low <= float(estimate[name]["slew_ps"]) < low + 10)
        if not ratios:
            continue
        pick = lambda share: ratios[min(len(ratios) - 1, int(share * len(ratios)))]
        print(f"{low:4d}-{low + 10:<5d} {len(ratios):6d} {pick(0.5):7.3f} {pick(0.9):7.3f} "
              f"{pick(0.99):7.3f} {ratios[-1]:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
