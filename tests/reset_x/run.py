#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def unreset(rtl, target):
    # Deletes the register's assignment in the first reset branch of the file's copy.
    name, register = target.split(":")
    path = rtl / name
    lines = path.read_text().splitlines(keepends=True)
    in_reset = False
    for index, line in enumerate(lines):
        if re.match(r"\s*if \(!\w*rst_n\w*\)", line):
            in_reset = True
        elif re.match(r"\s*(end|else)\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            del lines[index]
            path.write_text("".join(lines))
            print(f"unreset: {register} in {name}")
            return
    sys.exit(f"no reset of {register} in {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unreset", metavar="FILE:REGISTER",
                        help="leave one register of an RTL file unreset, in a copy")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()

    work = args.work or ROOT / "build/reset_x" / ("unreset" if args.unreset else "rtl")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    rtl = args.rtl
    if args.unreset:
        shutil.copytree(rtl, work / "rtl")
        rtl = work / "rtl"
        unreset(rtl, args.unreset)

    sources = [ROOT / "tests/reset_x/reset_x_tb.sv", ROOT / "tests/reset_x/icg_check.v"]
    sources += sorted(rtl.glob("*.sv"))
    sources += sorted((ROOT / "sim/models").glob("fakeram*.v"))
    # the bench takes the design's own ROWS
    rows = re.search(r"localparam int ROWS = (\d+)", (rtl / "gemv_config.sv").read_text())
    if not rows:
        sys.exit("no ROWS in gemv_config.sv")
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(work / "tile.vvp"), "-s", "reset_x_tb",
                                  f"-Preset_x_tb.ROWS={rows.group(1)}"]
                                 + [str(path) for path in sources], capture_output=True, text=True)
    (work / "iverilog.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr, end="")
        sys.exit("iverilog failed")

    # the RTL's own assertions fire on unknown values in reset, so they stay in the log
    run = subprocess.run(["vvp", "-n", str(work / "tile.vvp")], capture_output=True, text=True)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if re.match(r"(pass|FAIL|unknown enable|\d+ passed)", line):
            print(line)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", run.stdout, re.M)
    if run.returncode != 0 or not summary:
        print(run.stderr, end="", file=sys.stderr)
        sys.exit("simulation did not finish")
    sys.exit(0 if int(summary.group(2)) == 0 else 1)


if __name__ == "__main__":
    main()
