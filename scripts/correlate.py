#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with sign-off's on the worst paths of each mode and corner."""
import argparse
import pathlib
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def signoff_slacks(path):
    worst = {"max": {}, "min": {}}
    with open(path) as rows:
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: slack row with {len(fields)} fields")
            side, endpoint, slack = fields[1], fields[5], float(fields[4]) * 1000.0
            if side not in worst:
                raise ValueError(f"{path}: unknown side {side}")
            if endpoint not in worst[side] or slack < worst[side][endpoint]:
                worst[side][endpoint] = slack
    return worst


def flow_slacks(path):
    worst = {"max": {}, "min": {}}
    with open(path) as rows:
        for number, row in enumerate(rows, 1):
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in worst:
                raise ValueError(f"{path} line {number}: not a slack row")
            worst[fields[0]][fields[1]] = float(fields[2])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--flow", required=True, help="folder of the flow's MODE_CORNER.tsv files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--paths", type=int, default=100)
    parser.add_argument("--limit", type=float, default=2.0, help="ps")
    arguments = parser.parse_args()

    failures = []
    print(f"{'mode':8} {'corner':6} {'side':5} {'paths':>5} {'missing':>7} {'mean':>7} {'worst':>7} {'over':>5}  worst endpoint")
    for mode in arguments.modes:
        for corner in arguments.corners:
            reference = pathlib.Path(arguments.signoff) / "timing" / mode / CORNERS[corner] / "sta.tsv"
            measured = pathlib.Path(arguments.flow) / f"{mode}_{corner}.tsv"
            for path in (reference, measured):
                if not path.is_file():
                    failures.append(f"{path} is missing")
            if not reference.is_file() or not measured.is_file():
                continue
            signoff = signoff_slacks(reference)
            flow = flow_slacks(measured)
            for side in ("max", "min"):
                ends = sorted(signoff[side], key=signoff[side].get)[: arguments.paths]
                if not ends:
                    failures.append(f"{mode} {corner} {side}: sign-off has no paths")
                    continue
                missing = [end for end in ends if end not in flow[side]]
                differences = [(flow[side][end] - signoff[side][end], end) for end in ends if end in flow[side]]
                over = [entry for entry in differences if abs(entry[0]) > arguments.limit]
                mean = sum(entry[0] for entry in differences) / len(differences) if differences else 0.0
                worst = max(differences, key=lambda entry: abs(entry[0])) if differences else (0.0, "-")
                print(f"{mode:8} {corner:6} {side:5} {len(ends):5d} {len(missing):7d} {mean:+7.2f} {worst[0]:+7.2f} {len(over):5d}  {worst[1]}")
                if missing:
                    failures.append(f"{mode} {corner} {side}: {len(missing)} of sign-off's worst endpoints not in the flow's list, first {missing[0]}")
                if over:
                    failures.append(f"{mode} {corner} {side}: {len(over)} endpoints differ by more than {arguments.limit} ps, worst {worst[0]:+.2f} ps at {worst[1]}")
    if failures:
        print("CORRELATE FAIL: " + "; ".join(failures))
        return 1
    print(f"CORRELATE PASS: the flow is within {arguments.limit} ps of sign-off on the worst {arguments.paths} endpoints of each mode, corner and side")
    return 0


if __name__ == "__main__":
    sys.exit(main())
