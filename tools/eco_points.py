#!/usr/bin/env python3
"""Points that differ, from the equivalence checker's report of the base and patched netlists"""

import json
import sys


def main():
    report_path, status = sys.argv[1], int(sys.argv[2])
    report = json.load(open(report_path))
    if status not in (1, 2) or report.get("verdict") == "EQUIVALENT":
        sys.exit(f"eco_points: the checker ended {status} ({report.get('verdict')}); a patch must change something")
    diagnosis = report.get("diagnosis")
    if not diagnosis:
        sys.exit("eco_points: the report has no diagnosis")
    failing = diagnosis.get("failing", [])
    if diagnosis.get("undecided", 0) or diagnosis.get("open"):
        sys.exit(f"eco_points: {diagnosis.get('undecided')} points undecided, {len(diagnosis.get('open', []))} open")
    if diagnosis.get("failing_found", 0) != len(failing):
        sys.exit(f"eco_points: {diagnosis.get('failing_found')} points found, {len(failing)} listed")
    print(f"# eqcheck {report['tool']['version']}, verdict {report['verdict']}")
    for note in diagnosis.get("notes", []):
        print(f"# {note}")
    for point in failing:
        print(point["candidate"])


if __name__ == "__main__":
    main()
