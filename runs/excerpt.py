#!/usr/bin/env python3
"""Write a short excerpt of signoff runs from their report.json files.

Each run gives one line for each check (status, items passed, seconds), the
check's notes, the figures and the verdict, in the check order of the report.
Used for runs/signoff_rel1b.txt, where two runs printed to one console and
their lines cannot be told apart.

    python3 runs/excerpt.py --title "..." OUT build/signoff/NAME/report.json ...
"""
import argparse
import json
import sys


def excerpt(path):
    with open(path) as source:
        report = json.load(source)
    for key in ("name", "verdict", "checks", "figures", "version"):
        if key not in report:
            raise ValueError(f"{path}: no '{key}' in the report")
    lines = [f"{report['name']} (signoff {report['version']})"]
    passed = 0
    not_applicable = []
    failed = []
    for name, check in report["checks"].items():
        status = check["status"]
        items = check["items"]
        if status == "n/a":
            reason = check["notes"][0] if check["notes"] else "no reason given"
            lines.append(f"N/A   {name:<12} {reason}")
            not_applicable.append(name)
            continue
        good = sum(1 for item in items if item["status"] == "pass")
        lines.append(f"{status.upper():<5} {name:<12} {good} of {len(items)} items passed, {check['seconds']:.0f} s")
        for note in check["notes"]:
            lines.append(f"        note: {note}")
        if status == "pass":
            passed += 1
        else:
            failed.append(name)
    figures = " ".join(f"{key}={value:.6g}" if isinstance(value, float) else f"{key}={value}"
                       for key, value in report["figures"].items())
    lines.append(f"figures: {figures}")
    tail = f"{passed} passed"
    if failed:
        tail += "; failed: " + ", ".join(failed)
    if not_applicable:
        tail += "; not applicable: " + ", ".join(not_applicable)
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}: {tail}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--title", required=True, help="first lines of the excerpt")
    parser.add_argument("out")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    lines = arguments.title.split("\\n")
    lines.append("Written by runs/excerpt.py from each run's report.json.")
    for path in arguments.reports:
        lines.append("")
        lines += excerpt(path)
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"excerpt: {error}", file=sys.stderr)
        sys.exit(1)
