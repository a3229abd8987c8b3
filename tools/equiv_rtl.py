#!/usr/bin/env python3
"""Equivalence of two RTL versions of one module; exits 0 only on a proof.

    python3 tools/equiv_rtl.py --top MODULE --work DIR --golden FILES.. --revised FILES..
      [--clock NAME..]

The golden side is written as the checker's reference. The revised side is synthesized
with registers kept, and its netlist is proved against that reference; the revised RTL's
own netlist is proved against its own reference as well, so that the synthesis between
them is checked too."""

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eqcheck import libraries  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--revised", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--wall", type=int, default=600)
    args = parser.parse_args()

    # The checker refuses a path through a link and inputs in its own folder
    work = Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    libs = libraries()
    # Library cells and macros come from the kit's Liberty files on both sides
    cells = []
    for lib in libs:
        cells += ["--lib", lib]

    def reference(side, sources):
        command = ["gatesyn", "ref", "--top", args.top, "--findings", str(inputs / f"{side}_findings.txt"),
                   "-o", str(inputs / f"{side}.v")] + cells
        subprocess.run(command + [str(Path(source).resolve()) for source in sources], check=True)
        for line in (inputs / f"{side}_findings.txt").read_text().splitlines():
            print(f"{side} finding: {line}")

    reference("golden", args.golden)
    reference("revised", args.revised)

    # The revised RTL's netlist, registers kept with their polarity
    stages = inputs / "stages"
    script = inputs / "synth.tcl"
    script.write_text("\n".join(
        [f"read_liberty {lib}" for lib in libs]
        + ["set_register_policy keep", "set_keep_registers", "set_design_rules -same_polarity",
           "read_rtl -top " + args.top + " " + " ".join(str(Path(source).resolve()) for source in args.revised),
           f"synthesize -stages {stages}",
           f"write_netlist -flat {inputs / 'net.v'}", ""]))
    subprocess.run(["gatesyn", str(script)], check=True)

    verdicts = []
    for golden in ("golden", "revised"):
        job = "\n".join([
            "input_paths:",
            f"  - ['in/{golden}.v', 'in/{golden}.v.boxes']",
            f"  - ['in/net.v', 'in/{golden}.v.boxes']",
            f"verilog_design1_top: {args.top}",
            f"verilog_design2_top: {args.top}",
            "liberty_files: [" + ", ".join(libs) + "]",
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
            "clock: [" + ", ".join(args.clock) + "]",
            "hints: ['in/stages']",
            f"budget_wall_s: {args.wall}",
            f"report_json: report_{golden}.json",
            f"log_file: eqcheck_{golden}.log",
            ""])
        (work / f"job_{golden}.yaml").write_text(job)
        result = subprocess.run(["eqcheck", "--config", f"job_{golden}.yaml"], cwd=work)
        print(f"eqcheck against the {golden} RTL, exit {result.returncode}: "
              + ("equivalent" if result.returncode == 0 else "NOT PROVED"))
        verdicts.append(result.returncode)
    return 0 if verdicts == [0, 0] else 1


if __name__ == "__main__":
    sys.exit(main())
