#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0

# the item text starts with the drop, as in "0.812 % (at most 1.5), 5.1 mV at ..."
DROP = re.compile(r"^\s*([-+0-9.eE]+) %")


def rail_drops(path):
    """{rail: drop in percent} from the ir check of one sign-off report."""
    if not path.exists():
        raise ValueError(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (verdict {report.get('verdict')})")
    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        found = DROP.match(item["text"])
        if item["status"] == "error" or not found:
            raise ValueError(f"{path}: {item['name']} has no figure ({item['text']})")
        drops[rail] = float(found.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=Path, default=ROOT / "build/signoff/gemv_tile/report.json")
    parser.add_argument("--partition", type=Path, action="append",
                        help="report of a partition run (default: gemv_slice and gemv_front)")
    args = parser.parse_args()
    partitions = args.partition or [ROOT / "build/signoff" / name / "report.json"
                                    for name in ("gemv_slice", "gemv_front")]

    reports = {"tile": args.tile} | {path.parent.name: path for path in partitions}
    drops = {}
    failed = 0
    for name, path in reports.items():
        try:
            drops[name] = rail_drops(path)
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL  report {name}: {error}")
            failed += 1
    if failed:
        print(f"0 passed, {failed} failed")
        sys.exit(1)

    passed = 0
    rails = sorted(set().union(*(levels.keys() for levels in drops.values())))
    for rail in rails:
        partition_drops = {name: levels.get(rail) for name, levels in drops.items() if name != "tile"}
        tile = drops["tile"].get(rail)
        if tile is None or None in partition_drops.values():
            print(f"FAIL  {rail}: not every level reports this rail")
            failed += 1
            continue
        worst = max(partition_drops, key=partition_drops.get)
        total = tile + partition_drops[worst]
        ok = total <= LIMIT_PCT
        passed += ok
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {rail}: tile {tile:.3f} + {worst} {partition_drops[worst]:.3f}"
              f" = {total:.3f} % (at most {LIMIT_PCT:g})")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
