#!/usr/bin/env -S openroad -no_splash -exit -python
import argparse
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("gemv_slice", "gemv_front", "gemv_tile")
SLVT_MAX_PCT = 35.0


def latest_database(level):
    # the last stage written, placement or later
    candidates = [path for path in sorted((ROOT / "build" / level).glob("[4-9]_*.odb"))]
    return candidates[-1] if candidates else None


def slvt_share(block):
    # Cells are placed standard cells other than taps, fill and decap.
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        if inst.isPlaced():
            cells += 1
            slvt += master.getName().endswith("_ASAP7_75t_SL")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=FILE",
                        help="database of a level instead of its latest placed one")
    args = parser.parse_args()

    databases = {level: latest_database(level) for level in args.levels}
    for entry in args.db:
        level, path = entry.split("=", 1)
        databases[level] = Path(path)

    passed = 0
    failed = 0
    for level, path in databases.items():
        if level not in LEVELS:
            sys.exit(f"unknown level {level}")
        cells = 0
        if path is not None and path.exists():
            block = odb.read_db(odb.dbDatabase.create(), str(path)).getChip().getBlock()
            cells, slvt = slvt_share(block)
        if cells == 0:
            failed += 1
            print(f"FAIL  {level}: no placed database ({path})")
            continue
        share = 100.0 * slvt / cells
        ok = share <= SLVT_MAX_PCT
        passed += ok
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {level} SLVT share {share:.1f}% of {cells} cells "
              f"(at most {SLVT_MAX_PCT:.0f}%) in {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
