#!/usr/bin/env python3
"""Hold lost between each layout stage's own estimate and sign-off, endpoint by endpoint.

Each input lists 'endpoint slack_ps' at the fast corner, the worse of both
modes (flow/hold_endpoints.tcl). The loss of an endpoint is its slack as the
stage saw it less its slack at sign-off. Later stages only add hold cells, which
raise sign-off's slack, so the upper percentiles of the loss are the figure
that a stage's margin must cover.
"""

import argparse
import pathlib
import sys


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        slacks[parts[0]] = float(parts[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="endpoint slacks on sign-off's parasitics")
    parser.add_argument("stages", nargs="+", help="NAME=FILE or NAME=FILE=MARGIN of a stage's own estimate")
    parser.add_argument("--window", type=float, default=40.0, help="endpoints under this stage slack, ps")
    parser.add_argument("--band", type=float, default=10.0, help="width above a stage's margin, ps")
    args = parser.parse_args()
    signoff = read_slacks(args.signoff)

    print(f"{'stage':<12} {'endpoints':>9} {'p50':>6} {'p90':>6} {'p95':>6} {'p99':>6} {'p99.9':>6} {'max':>6}")
    rows = []
    for item in args.stages:
        parts = item.split("=")
        if len(parts) not in (2, 3) or not parts[1]:
            sys.exit(f"stage {item} is not NAME=FILE or NAME=FILE=MARGIN")
        name, path = parts[0], parts[1]
        stage = read_slacks(path)
        missing = [pin for pin in stage if pin not in signoff]
        if missing:
            sys.exit(f"{name}: {len(missing)} endpoints not in the reference, first {missing[0]}")
        windows = [(f"{name}", -1e9, args.window)]
        if len(parts) == 3:
            margin = float(parts[2])
            windows.append((f"{name} near", margin, margin + args.band))
        for title, low, high in windows:
            losses = [slack - signoff[pin] for pin, slack in stage.items() if low <= slack < high]
            if not losses:
                sys.exit(f"{title}: no endpoint from {low} to {high} ps")
            print(f"{title:<12} {len(losses):>9} {percentile(losses, 0.5):>6.1f} {percentile(losses, 0.9):>6.1f}"
                  f" {percentile(losses, 0.95):>6.1f} {percentile(losses, 0.99):>6.1f} {percentile(losses, 0.999):>6.1f}"
                  f" {max(losses):>6.1f}")
    print(f"(loss in ps = the stage's slack less the reference's; a stage's own row takes the endpoints it saw")
    print(f" under {args.window:g} ps, its 'near' row those from its margin to {args.band:g} ps above it)")


if __name__ == "__main__":
    main()
