#!/usr/bin/env python3
"""Equivalence of an rcmd netlist with the RTL; exits 0 only on a proof."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent


def libraries():
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    found = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found += sorted(glob.glob(str(kit / f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*")))
    return found + [str(kit / "fakeregfile_128x64.lib"), str(kit / "fakeram_256x64.lib")]


def without_scan_outputs(text):
    """The netlist with scan_out turned into an inner wire, as the reference has no such port."""
    head = re.search(r"module\s+rcmd\s*\((.*?)\);", text, re.S)
    ports = re.sub(r"\s*\bscan_out\b\s*,?", "", head[1]).rstrip().rstrip(",")
    text = text[:head.start(1)] + ports + text[head.end(1):]
    text, count = re.subn(r"\boutput(\s+\[15:0\]\s+)scan_out\s*;", r"wire\1scan_out;", text)
    if count != 1:
        sys.exit("eqcheck.py: the netlist declares no 16-bit scan_out output")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The checker refuses a path through a link and inputs in its own folder
    work = Path(args.work).resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = libraries()

    # Reference without the scan outputs, which stitching rewires
    command = ["gatesyn", "ref", "--top", "rcmd", "--remove-port", "scan_out", "--findings", str(inputs / "findings.txt"),
               "-o", str(inputs / "ref.v")]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    subprocess.run(command + [str(Path(source).resolve()) for source in args.sources], check=True)

    (inputs / "net.v").write_text(without_scan_outputs(Path(args.netlist).read_text()))
    shutil.copytree(args.hints, inputs / "stages")

    job = (TOOLS / "eqcheck.job").read_text()
    job = job.replace("@LIBS@", "[" + ", ".join(libs) + "]")
    job = job.replace("@THREADS@", str(args.threads)).replace("@WALL@", str(args.wall))
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck exit {result.returncode}: " + ("equivalent" if result.returncode == 0 else "NOT PROVED"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
