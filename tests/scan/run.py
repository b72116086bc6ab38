#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIB_DIR = PLATFORM / "lib/NLDM"
LIB_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CHAINS = {"gemv_slice": 2, "gemv_front": 2, "gemv_tile": 12}
PARTITIONS = ("gemv_slice", "gemv_front")

CELL = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def used_masters(netlists):
    masters = set()
    for path in netlists:
        masters.update(name for name, _ in CELL.findall(path.read_text()))
    return masters


def liberty_models(masters, work):
    flavours = sorted({m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m})
    libs = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            sys.exit(f"no Liberty for flavour {flavour}")
        for group, stamp in LIB_GROUPS.items():
            name = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_{stamp}.lib"
            path = LIB_DIR / name
            libs.append(path if path.exists() else LIB_DIR / (name + ".gz"))
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
    script += f"write_verilog -noattr {work / 'liberty_cells.v'}\n"
    (work / "cells.ys").write_text(script)
    subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"))

    # keep the modules in use, so that Verilator parses less
    text = (work / "liberty_cells.v").read_text()
    kept = []
    found = set()
    for block in re.findall(r"^module .*?^endmodule\n", text, re.M | re.S):
        name = re.match(r"module (\S+)\(", block).group(1)
        if name in masters:
            kept.append(block)
            found.add(name)

    # clock gates have no function in Liberty, physical cells have no Liberty
    for master in sorted(masters - found):
        if master.startswith("ICG") and master != "ICGx1_ASAP7_75t_R":
            kept.append(f"module {master}(output GCLK, input ENA, input SE, input CLK);\n"
                        "  ICGx1_ASAP7_75t_R u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                        "endmodule\n")
        elif re.match(r"(TAPCELL|FILLER|FILLCELL|DECAP)", master):
            kept.append(f"module {master}();\nendmodule\n")
    (work / "cells.v").write_text("".join(kept))


def cut_link(netlists, chains, number, work):
    # The chain's first flop loses its scan input, which cuts the link from scan_in.
    fields = None
    for line in chains.read_text().splitlines()[1:]:
        parts = line.split()
        if parts and int(parts[0]) == number:
            fields = parts
    if fields is None:
        sys.exit(f"chain {number} is not in {chains}")
    first = fields[4].replace("\\", "")
    module = None
    if "/" in first:
        module, first = first.split("/", 1)
    pattern = re.compile(r"(\s(?:\\" + re.escape(first) + r" |" + re.escape(first) + r")\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
    copies = []
    done = False
    for path in netlists:
        text = path.read_text()
        if not done and (module is None or re.search(rf"^module {module}\b", text, re.M)):
            text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
            done = count == 1
        copy = work / ("cut_" + path.name)
        copy.write_text(text)
        copies.append(copy)
    if not done:
        sys.exit(f"flop {fields[4]} not found in the netlists")
    print(f"cut: scan input of {fields[4]} (chain {number}) tied low")
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--partition", type=Path, action="append", default=[],
                        help="partition netlist, for the tile")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="break one link of a chain in a copy")
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()

    build = ROOT / "build"
    netlist = args.netlist or build / args.level / "6_final.v"
    chains = args.chains or build / args.level / "scan_chains.txt"
    work = args.work or build / "scan" / (args.level + ("_cut" if args.cut is not None else ""))
    netlists = [netlist]
    if args.level == "gemv_tile":
        netlists += args.partition or [build / p / "6_final.v" for p in PARTITIONS]
    for path in netlists + [chains]:
        if not path.exists():
            sys.exit(f"missing {path}")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    masters = used_masters(netlists)
    liberty_models(masters, work)
    models = [ROOT / "sim/models" / (m + ".v") for m in sorted(masters)
              if (ROOT / "sim/models" / (m + ".v")).exists()]
    if args.cut is not None:
        netlists = cut_link(netlists, chains, args.cut, work)

    command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", str(work / "obj"),
               "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-PINMISSING", "-Wno-MULTITOP", f"+define+DUT={args.level}",
               f"+define+CHAINS={CHAINS[args.level]}"]
    if args.level == "gemv_tile":
        command.append("+define+TILE")
    command += [str(ROOT / "tests/scan/scan_tb.sv"), str(work / "cells.v")]
    command += [str(path) for path in models + netlists]
    with open(work / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "verilator.log").read_text()[-3000:])
            sys.exit("verilator failed")

    run = subprocess.run([str(work / "obj/Vscan_tb"), f"+chains={chains}"],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    print(run.stderr, end="", file=sys.stderr)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", run.stdout, re.M)
    if run.returncode != 0 or not summary:
        sys.exit("simulation did not finish")
    passed, failed = int(summary.group(1)), int(summary.group(2))
    sys.exit(0 if failed == 0 and passed == CHAINS[args.level] else 1)


if __name__ == "__main__":
    main()
