#!/usr/bin/env python3
"""Fail unless every level's sign-off verdict is SIGNOFF PASS and every own check passed."""

import json
import sys
from pathlib import Path


def main():
    failures = []
    *reports, checks = sys.argv[1:]
    for report in reports:
        path = Path(report)
        if not path.exists():
            failures.append(f"{report}: missing")
            continue
        verdict = json.loads(path.read_text()).get("verdict", "none")
        print(f"{path.parent.name:14s} {verdict}")
        if verdict != "PASS":
            failures.append(f"{path.parent.name}: {verdict}")
    path = Path(checks)
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines:
        failures.append(f"{checks}: missing or empty")
    for line in lines:
        print(line)
        if not line.endswith(" PASS"):
            failures.append(line)
    print("SIGNOFF SUMMARY PASS" if not failures else f"SIGNOFF SUMMARY FAIL: {'; '.join(failures)}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
