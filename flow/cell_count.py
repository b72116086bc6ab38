#!/usr/bin/env python3
"""Cell, flop and SLVT counts of a synthesized ASAP7 netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def count(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-limit", type=float, default=35.0,
                        help="largest SLVT share in percent (default 35)")
    args = parser.parse_args()

    try:
        cells = count(args.netlist)
    except OSError as error:
        sys.exit(f"cell_count: {error}")

    standard = {name: number for name, number in cells.items() if KIT_CELL.search(name)}
    total = sum(standard.values())
    if total == 0:
        sys.exit(f"cell_count: no ASAP7 cells in {args.netlist}")

    def matching(pattern):
        return sum(number for name, number in standard.items() if re.match(pattern, name))

    flops = matching(r"(DFF|SDF)")
    buffers_and_ties = matching(r"(BUF|TIEHI|TIELO)")
    slvt = sum(number for name, number in standard.items() if name.endswith("_SL"))
    macros = {name: number for name, number in cells.items() if name.startswith("fakeram")}
    blocks = {name: number for name, number in cells.items()
              if name not in standard and name not in macros}
    share = 100.0 * slvt / total

    print(f"{args.netlist}")
    print(f"  cells        {total:8d}")
    print(f"  logic cells  {total - buffers_and_ties:8d}  (buffers and ties aside)")
    print(f"  flops        {flops:8d}")
    print(f"  clock gates  {matching('ICG'):8d}")
    print(f"  SLVT share   {share:8.1f} %")
    for name, number in sorted(macros.items()):
        print(f"  {name:<16s} {number:4d}")
    for name, number in sorted(blocks.items()):
        print(f"  {name:<16s} {number:4d}  (black box)")

    if share > args.slvt_limit:
        sys.exit(f"cell_count: SLVT share {share:.1f} % is over {args.slvt_limit:.0f} %")


if __name__ == "__main__":
    main()
