#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up against the specification's limit."""

import argparse
import json
import sys
from pathlib import Path

# 3% at 1.25 times the workload's power is 2.4% at the workload's power
LIMIT_PCT = 2.4
PEAK_FACTOR = 1.25


class CannotRun(Exception):
    pass


def drop(path):
    """The ir figures of one sign-off report: (percent of supply, millivolts)."""
    path = Path(path)
    if path.is_dir():
        path = path / "report.json"
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise CannotRun(f"{path} has no ir section")
    figures = ir.get("figures", {})
    try:
        share = float(figures["ir_drop_pct"]["value"])
        millivolts = float(figures["ir_drop_mv"]["value"])
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{path}: the ir section has no ir_drop_pct and ir_drop_mv ({ir.get('status')})")
    if share <= 0 or millivolts <= 0:
        raise CannotRun(f"{path}: a drop of {share} % ({millivolts} mV) is no measurement")
    return share, millivolts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", nargs="+", default=["build/signoff/bsi_partition"],
                        help="sign-off folders or report.json files of the partition, one per instance run")
    parser.add_argument("--top", default="build/signoff/bsi_top", help="the top's sign-off folder or report.json")
    parser.add_argument("--out", default="build/checks/ir_sum.txt")
    arguments = parser.parse_args()

    try:
        partitions = {name: drop(name) for name in arguments.partition}
        top = drop(arguments.top)
    except CannotRun as error:
        print(f"FAIL check_ir: {error}")
        return 1

    # Both levels must be solved at the same supply for their shares to add
    supplies = [millivolts / share / 10 for share, millivolts in [top, *partitions.values()]]
    if max(supplies) > 1.01 * min(supplies):
        print(f"FAIL check_ir: the reports were solved at different supplies ({min(supplies):.3f} to {max(supplies):.3f} V)")
        return 1

    worst = max(partitions, key=lambda name: partitions[name][0])
    total = partitions[worst][0] + top[0]
    lines = [
        "Static IR drop at the workload's power, partition and top added (estimate: bank power rests on the macro power figure)",
        f"{'worst partition':<18}{partitions[worst][0]:7.3f} %  {partitions[worst][1]:7.2f} mV  {worst}",
        f"{'top':<18}{top[0]:7.3f} %  {top[1]:7.2f} mV  {arguments.top}",
        f"{'sum':<18}{total:7.3f} %  {partitions[worst][1] + top[1]:7.2f} mV  limit {LIMIT_PCT} %",
        f"{'at 1.25 x peak':<18}{PEAK_FACTOR * total:7.3f} %  limit {PEAK_FACTOR * LIMIT_PCT:.1f} %",
    ]
    print("\n".join(lines))
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    if total > LIMIT_PCT:
        print(f"FAIL check_ir: {total:.3f} % is over {LIMIT_PCT} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
