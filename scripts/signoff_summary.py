#!/usr/bin/env python3
"""One line for each item of a make signoff run; fails on any miss that no pending row lists."""
import argparse
import fnmatch
import json
import pathlib
import sys


def pending_keys(paths):
    keys = []
    for path in paths:
        if not path.is_file():
            continue
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="*", default=[], help="NAME=FOLDER of each sign-off run")
    parser.add_argument("--checks", nargs="*", default=[], help="NAME=STATUS_FILE of each own check")
    parser.add_argument("--pending", nargs="+", required=True)
    arguments = parser.parse_args()

    keys = pending_keys([pathlib.Path(path) for path in arguments.pending])
    unlisted = []

    for entry in arguments.runs:
        name, folder = entry.split("=", 1)
        report = pathlib.Path(folder) / "report.json"
        if not report.is_file():
            print(f"{name:28} MISSING  no report.json in {folder}")
            unlisted.append(name)
            continue
        data = json.loads(report.read_text())
        verdict = data.get("verdict", "?")
        failed = []
        for check, result in data.get("checks", {}).items():
            for item in result.get("items", []):
                if item.get("status") not in ("pass", "n/a", "skip"):
                    failed.append(f"{check}:{item.get('name')}")
        print(f"{name:28} {verdict:8} {len(failed)} items not passed{': ' + ', '.join(failed[:6]) if failed else ''}")
        if verdict not in ("PASS", "OPEN"):
            unlisted.append(name)

    for entry in arguments.checks:
        name, status_file = entry.split("=", 1)
        path = pathlib.Path(status_file)
        status = path.read_text().strip() if path.is_file() else "missing"
        state = "PASS" if status == "0" else ("PENDING" if listed(name, keys) else "FAIL")
        print(f"{name:28} {state:8} exit status {status}")
        if state == "FAIL":
            unlisted.append(name)

    if unlisted:
        print(f"SIGNOFF SUMMARY FAIL: {', '.join(unlisted)}")
        return 1
    print("SIGNOFF SUMMARY PASS: every run is PASS or OPEN and every own check passes or is pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
