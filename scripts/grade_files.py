"""Writes the design description and the sign-off configuration of a speed grade from
those of the 1.0 GHz grade, so that the grades differ only where the grade does.

    python3 scripts/grade_files.py            writes design_1100.json and signoff/rcmd_1100.toml
    python3 scripts/grade_files.py --check    fails if either differs from what it would write

A grade changes the core clock's period, passes the fabric clock's period to every bench
run, and takes its own locked limits, constraints and build folder. Everything else, the
sources, bench runs, macros, crossings and allowances, is the 1.0 GHz grade's."""

import argparse
import json
import re
import sys

# Grade name: core period in ns, fabric period in ns, build folder
GRADES = {
    "1100": {"core_ns": 0.909, "fabric_ns": 2.0, "build": "build/grade_1100"},
}

BASE_DESIGN = "design.json"
BASE_SIGNOFF = "signoff/rcmd.toml"


def design_text(grade, spec):
    with open(BASE_DESIGN) as stream:
        design = json.load(stream)
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != {"clk", "hclk"}:
        raise SystemExit(f"{BASE_DESIGN}: clocks {sorted(clocks)}, expected clk and hclk")
    clocks["clk"]["period_ns"] = spec["core_ns"]
    clocks["clk"]["target_ns"] = spec["core_ns"]
    clocks["hclk"]["period_ns"] = spec["fabric_ns"]
    clocks["hclk"]["target_ns"] = spec["fabric_ns"]
    fabric = f"+hclk_period_ns={spec['fabric_ns']:.1f}"
    runs = design["bench"]["plusargs"]
    if any("hclk_period_ns" in run for run in runs):
        raise SystemExit(f"{BASE_DESIGN}: a bench run already sets the fabric period")
    design["bench"]["plusargs"] = [f"{run} {fabric}" for run in runs]
    sdc = design["flow"]["sdc"]
    if sdc != ["constraints/rcmd_func.sdc"]:
        raise SystemExit(f"{BASE_DESIGN}: flow constraints {sdc}, expected the functional file")
    design["flow"]["sdc"] = [f"constraints/rcmd_{grade}_func.sdc"]
    return json.dumps(design, indent=2) + "\n"


def substitute(text, old, new, count=1):
    """Replaces old by new exactly count times, or stops."""
    found = text.count(old)
    if found != count:
        raise SystemExit(f"{BASE_SIGNOFF}: '{old}' found {found} times, expected {count}")
    return text.replace(old, new)


def signoff_text(grade, spec):
    with open(BASE_SIGNOFF) as stream:
        text = stream.read()
    first, rest = text.split("\n", 1)
    if not first.startswith("# Sign-off configuration of rcmd"):
        raise SystemExit(f"{BASE_SIGNOFF}: unexpected first line '{first}'")
    header = (
        f"# Sign-off configuration of rcmd at the {int(grade) / 1000:.1f} GHz speed grade: the"
        " implementation's part\n"
        f"# Written by scripts/grade_files.py from {BASE_SIGNOFF}; edit that file, not this one.\n"
    )
    text = header + rest
    text = substitute(text, 'include = "signoff/rcmd.limits.toml"',
                      f'include = "signoff/rcmd_{grade}.limits.toml"')
    text = substitute(text, 'design = "design.json"', f'design = "design_{grade}.json"')
    text = substitute(text, '"build/flow/', f'"{spec["build"]}/flow/', count=3)
    for mode in ("func", "shift"):
        text = substitute(text, f'"constraints/rcmd_{mode}.sdc"',
                          f'"constraints/rcmd_{grade}_{mode}.sdc"')
    # The workload run by its name: the plusargs joined by commas, without their plus signs
    text = substitute(text, 'workload = "test=workload"',
                      f'workload = "test=workload,hclk_period_ns={spec["fabric_ns"]:.1f}"')
    if re.search(r'"build/(?!grade_)', text):
        raise SystemExit(f"{BASE_SIGNOFF}: a path into the 1.0 GHz grade's build folder is left")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--check", action="store_true", help="compare, and write nothing")
    args = parser.parse_args()
    stale = []
    for grade, spec in GRADES.items():
        for path, text in ((f"design_{grade}.json", design_text(grade, spec)),
                           (f"signoff/rcmd_{grade}.toml", signoff_text(grade, spec))):
            if args.check:
                try:
                    with open(path) as stream:
                        current = stream.read()
                except FileNotFoundError:
                    current = None
                if current != text:
                    stale.append(path)
            else:
                with open(path, "w") as stream:
                    stream.write(text)
                print(f"wrote {path}")
    if stale:
        print("not as scripts/grade_files.py writes them: " + " ".join(stale))
        sys.exit(1)
    if args.check:
        print("grade files agree with design.json and signoff/rcmd.toml")


if __name__ == "__main__":
    main()
