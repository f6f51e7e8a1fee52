"""Cases for the own DRC rule that sign-off runs (signoff/rules/tm2_wide_space.drc).

Each case draws a few TopMetal2 rectangles in a small GDS, runs the rule in KLayout, and
compares the number of TM2.bR markers with the number that the kit's rule asks for. The
cases with markers are the bad inputs that the rule must catch; those without must pass.
Two more cases must make the rule stop with an error: a layout without TopMetal2, and
no rule table. A case that does not end as expected, or a run that can't be read, fails.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "signoff/rules/tm2_wide_space.drc"
MAKE_GDS = "scripts/own_deck/make_gds.py"
TM2 = "134/0"
INDUCTOR = "27/0"


def lines(width_a, width_b, gap, run, layer=TM2):
    """Two horizontal lines, one above the other, side by side over the given run."""
    return [f"{layer} 0 0 {run} {width_a}", f"{layer} 0 {width_a + gap} {run} {width_a + gap + width_b}"]


# name, shapes, expected markers (None: the rule must stop with an error), environment change
CASES = [
    ("wide_lines_3um_apart", lines(12, 12, 3.0, 100), 1, None),
    ("wide_lines_4.99um_apart", lines(12, 12, 4.99, 100), 1, None),
    ("wide_lines_5um_apart", lines(12, 12, 5.0, 100), 0, None),
    ("wide_beside_narrow_3um", lines(12, 2, 3.0, 60), 1, None),
    ("just_wide_beside_narrow", lines(5.01, 2, 3.0, 60), 1, None),
    ("lines_5um_wide_3um_apart", lines(5.0, 5.0, 3.0, 100), 0, None),
    ("parallel_run_50um", lines(12, 12, 3.0, 50), 0, None),
    ("parallel_run_51um", lines(12, 12, 3.0, 51), 1, None),
    ("offset_run_40um", [f"{TM2} 0 0 100 12", f"{TM2} 60 15 160 27"], 0, None),
    ("offset_run_60um", [f"{TM2} 0 0 100 12", f"{TM2} 40 15 140 27"], 1, None),
    ("inductor_lines", lines(12, 12, 3.0, 100) + [f"{INDUCTOR} -1 -1 101 28"], 0, None),
    ("two_gaps", lines(12, 12, 3.0, 100) + [f"{TM2} 0 30 100 42"], 2, None),
    ("no_topmetal2", [f"126/0 0 0 100 12"], None, None),
    ("no_rule_table", lines(12, 12, 3.0, 100), None, {"PDK_ROOT": "/nonexistent"}),
]


def markers(report):
    """The number of markers of each category in a KLayout marker database."""
    root = ElementTree.parse(report).getroot()
    declared = root.find("categories")
    if declared is None:
        raise ValueError(f"{report} has no categories section")
    categories = {category.findtext("name") for category in declared.findall("category")}
    counts = {name: 0 for name in categories}
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report} has no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in counts:
            raise ValueError(f"{report}: marker of unknown category {name!r}")
        counts[name] += 1
    return counts


def run_case(name, shapes, expected, environment, work):
    # Absolute paths: KLayout takes a relative report path from the layout's folder
    folder = os.path.abspath(os.path.join(work, name))
    os.makedirs(folder, exist_ok=True)
    gds, report, log = (os.path.join(folder, file) for file in ("case.gds", "case.lyrdb", "rule.log"))
    for path in (gds, report):
        if os.path.exists(path):
            os.remove(path)
    made = subprocess.run(["klayout", "-b", "-r", MAKE_GDS, "-rd", f"out={gds}", "-rd", f"shapes={'; '.join(shapes)}"],
                          capture_output=True, text=True, timeout=120)
    if made.returncode != 0 or not os.path.isfile(gds):
        return f"could not write its GDS: {made.stderr.strip()[-300:]}"
    env = dict(os.environ)
    env.update(environment or {})
    with open(log, "w") as output:
        ran = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=case",
                              "-rd", f"report={report}"], stdout=output, stderr=subprocess.STDOUT, env=env, timeout=300)
    if expected is None:
        if ran.returncode == 0:
            return f"the rule ran to the end (exit 0), where it must stop with an error (log {log})"
        print(f"own_deck_cases: {name}: stopped with an error, as it must: {last_error(log)}")
        return None
    if ran.returncode != 0:
        return f"the rule stopped with exit {ran.returncode}: {last_error(log)}"
    if not os.path.isfile(report):
        return f"the rule wrote no report ({log})"
    try:
        counts = markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        return f"its report can't be read: {error}"
    if set(counts) != {"TM2.bR"}:
        return f"the report has the categories {sorted(counts)}, not TM2.bR alone"
    found = counts["TM2.bR"]
    if found != expected:
        return f"{found} TM2.bR markers, where the kit's rule gives {expected}"
    print(f"own_deck_cases: {name}: {found} TM2.bR markers, as the kit's rule gives")
    return None


def last_error(log):
    with open(log) as file:
        text = [line.strip() for line in file if "ERROR" in line or "rror" in line]
    return text[0][:200] if text else "(no error line in the log)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the cases' GDS files and reports")
    parser.add_argument("--only", nargs="*", help="run these cases alone")
    arguments = parser.parse_args()
    cases = [case for case in CASES if not arguments.only or case[0] in arguments.only]
    if not cases:
        print("own_deck_cases: FAIL no case to run")
        return 1
    failed = 0
    for name, shapes, expected, environment in cases:
        problem = run_case(name, shapes, expected, environment, arguments.work)
        if problem:
            print(f"own_deck_cases: FAIL {name}: {problem}")
            failed += 1
    if failed:
        print(f"own_deck_cases: FAIL {failed} of {len(cases)} cases")
        return 1
    print(f"own_deck_cases: PASS, all {len(cases)} cases as the kit's rule gives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
