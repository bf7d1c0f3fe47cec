#!/usr/bin/env python3
"""Print the verdict, figures and chosen check items of sign-off reports.

Usage: scripts/report_summary.py REPORT.json [REPORT.json ...] [--checks slack,clocks,...]

For each sign-off run's report.json: its name, verdict and release flag, the
run's figures, and the status and text of every item of the chosen checks
(by default those that the release records quote). A report that cannot be
read, or that lacks a chosen check, is named on standard error and makes the
exit status 1.
"""
import json
import sys

DEFAULT = "slack,clocks,electrical,power,ir,size,placement,frozen,goals,routing,equiv,faults,record"


def main(argv):
    checks = DEFAULT.split(",")
    paths = []
    args = iter(argv)
    for arg in args:
        if arg == "--checks":
            checks = next(args, "").split(",")
        else:
            paths.append(arg)
    if not paths:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"report_summary: cannot read {path}: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"== {path}")
        print(f"name {report.get('name')} verdict {report.get('verdict')} "
              f"release {report.get('release')} version {report.get('version')}")
        print("not run: " + (", ".join(report.get("not_run", [])) or "none"))
        for key, value in sorted(report.get("figures", {}).items()):
            print(f"figure {key} = {value}")
        for name in checks:
            check = report.get("checks", {}).get(name)
            if check is None:
                print(f"report_summary: {path} has no check {name}", file=sys.stderr)
                status = 1
                continue
            print(f"-- {name}: {check.get('status')} ({check.get('seconds')} s)")
            for item in check.get("items", []):
                print(f"   {item.get('status'):5} {item.get('name')}: {item.get('text')}")
            for key, value in sorted(check.get("figures", {}).items()):
                print(f"   figure {key} = {value}")
            for note in check.get("notes", []):
                print(f"   note: {note}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
