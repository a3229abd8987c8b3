"""Writes the design description and the sign-off configuration of a speed grade, and of
each grade's ECO 1 level, from those of the 1.0 GHz grade, so that the levels differ only
where the grade or the ECO does.

    python3 scripts/grade_files.py            writes the files of rcmd_1100, rcmd_eco1 and rcmd_1100_eco1
    python3 scripts/grade_files.py --check    fails if any differs from what it would write

A grade changes the core clock's period, passes the fabric clock's period to every bench
run, and takes its own locked limits, constraints and build folder. Everything else, the
sources, bench runs, macros, crossings and allowances, is the 1.0 GHz grade's.

An ECO level reads the patched copy of the RTL, bench, model and cases, adds the bench
run of late lookahead records, and takes its own build folder. Its [frozen] table and
goals, which differ by grade, are appended from eco/NAME.toml."""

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

# Patched copy of the sources, and the bench run that the ECO adds
ECO_SRC = "build/eco1_src"
ECO_RUN = "+test=late_records"


def design_text(grade, spec):
    with open(BASE_DESIGN) as stream:
        design = json.load(stream)
    return json.dumps(grade_design(design, grade, spec), indent=2) + "\n"


def grade_design(design, grade, spec):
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
    return design


def eco_design_text(grade, spec):
    with open(BASE_DESIGN) as stream:
        design = json.load(stream)
    if grade is not None:
        design = grade_design(design, grade, spec)
    for key in ("files", "inc"):
        design[key] = [eco_path(path) for path in design[key]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [eco_path(path) for path in bench[key]]
    design["model"] = eco_path(design["model"])
    runs = bench["plusargs"]
    cases = [index for index, run in enumerate(runs) if run.split()[0] == "+test=cases"]
    if len(cases) != 1:
        raise SystemExit(f"{BASE_DESIGN}: {len(cases)} bench runs of the cases, expected 1")
    runs[cases[0]] = runs[cases[0]].replace("+test=cases", f"+test=cases +cases_dir={ECO_SRC}/tests/cases", 1)
    extra = runs[0].split()[1:]
    runs.append(" ".join([ECO_RUN] + extra))
    return json.dumps(design, indent=2) + "\n"


def eco_path(path):
    if not path.startswith(("rtl/", "tb/", "tests/", "model/")):
        raise SystemExit(f"{BASE_DESIGN}: {path} lies outside the patched copy")
    return f"{ECO_SRC}/{path}"


def substitute(text, old, new, count=1):
    """Replaces old by new exactly count times, or stops."""
    found = text.count(old)
    if found != count:
        raise SystemExit(f"{BASE_SIGNOFF}: '{old}' found {found} times, expected {count}")
    return text.replace(old, new)


def signoff_text(grade, spec):
    with open(BASE_SIGNOFF) as stream:
        text = stream.read()
    return grade_signoff(text, grade, spec)


def grade_signoff(text, grade, spec):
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


def eco_signoff_text(grade, spec):
    with open(BASE_SIGNOFF) as stream:
        text = stream.read()
    build = "build"
    name = "rcmd"
    if grade is not None:
        text = grade_signoff(text, grade, spec)
        build = spec["build"]
        name = f"rcmd_{grade}"
    first, rest = text.split("\n", 1)
    if grade is None:
        rest = f"# Written by scripts/grade_files.py from {BASE_SIGNOFF}; edit that file, not this one.\n" + rest
    else:
        rest = rest.split("\n", 1)[1]
        rest = f"# Written by scripts/grade_files.py from {BASE_SIGNOFF} and eco/{name}_eco1.toml; edit those.\n" + rest
    grade_name = "the 1.0 GHz grade" if grade is None else f"the {int(grade) / 1000:.1f} GHz speed grade"
    header = f"# Sign-off configuration of rcmd after ECO 1, at {grade_name}: the implementation's part\n"
    if grade is None:
        rest = rest.replace(f"from {BASE_SIGNOFF}; edit that file, not this one.",
                            f"from {BASE_SIGNOFF} and eco/{name}_eco1.toml; edit those.")
    text = header + rest
    text = substitute(text, f'include = "signoff/{name}.limits.toml"', f'include = "signoff/{name}_eco1.limits.toml"')
    design = "design.json" if grade is None else f"design_{grade}.json"
    text = substitute(text, f'design = "{design}"', f'design = "{design[:-5]}_eco1.json"')
    text = substitute(text, f'"{build}/flow/', f'"{build}/eco1/flow/', count=3)
    with open(f"eco/{name}_eco1.toml") as stream:
        tail = stream.read()
    return text.rstrip("\n") + "\n\n" + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--check", action="store_true", help="compare, and write nothing")
    args = parser.parse_args()
    stale = []
    files = []
    for grade, spec in GRADES.items():
        files += [(f"design_{grade}.json", design_text(grade, spec)),
                  (f"signoff/rcmd_{grade}.toml", signoff_text(grade, spec))]
    for grade, spec in [(None, None)] + list(GRADES.items()):
        suffix = "" if grade is None else f"_{grade}"
        files += [(f"design{suffix}_eco1.json", eco_design_text(grade, spec)),
                  (f"signoff/rcmd{suffix}_eco1.toml", eco_signoff_text(grade, spec))]
    for path, text in files:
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
        print("grade and ECO files agree with design.json, signoff/rcmd.toml and eco/")


if __name__ == "__main__":
    main()
