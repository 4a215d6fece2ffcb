#!/usr/bin/env python3
"""Runs the landing checks in two lanes and prints one line a check."""

import subprocess
import sys
import threading
import time
from pathlib import Path

LOGS = Path("build/ci")

# function lane: model, vectors and the sign-off command's function checks
FUNCTION = [
    ("lock", "signoff lock"),
    ("model", "python3 -m pytest -q model/test_model.py"),
    ("cases", "make check-cases"),
    ("function_tile", "make function-tile"),
    ("function_top", "make function-top"),
    ("reset_x", "make check-reset-x"),
    ("reset_x_check_fails", "make check-reset-bad"),
    ("reset_start_seeds", "make check-reset-start"),
    ("reset_start_check_fails", "make check-reset-start-bad"),
    ("scan_check_fails", "make check-scan-bad"),
    ("slvt_check_fails", "make check-slvt-bad"),
    ("skew_check_fails", "make check-skew-bad"),
    ("flat_check_fails", "make check-flat-bad"),
    ("views_check_fails", "make check-views-bad"),
    ("track_budget_check_fails", "make track-budget-bad"),
    ("spacing_check_fails", "make check-spacing-bad"),
]

# layout lane: both levels through detailed routing and the ECO stage to their
# extracted parasitics (the tile to GDS and its views), then the route checks, the
# early sign-off, the floorplan, equivalence of the last netlists and scan checks,
# and last the top's GDS and the metal spacing of both levels' GDS
LAYOUT = [
    ("flow_tile", "make gds-tile views-tile"),
    ("route_tile", "make check-route-tile"),
    ("spacing_tile", "make check-spacing-tile"),
    ("route_check_fails", "make check-route-bad"),
    ("early_tile", "make early-tile"),
    ("floorplan_tile", "make check-floorplan-tile"),
    ("floorplan_check_fails", "make check-floorplan-bad"),
    ("flow_top", "make final-top"),
    ("route_top", "make check-route-top"),
    ("route_scan_check_fails", "make check-route-scan-bad"),
    ("early_top", "make early-top"),
    ("floorplan_top", "make check-floorplan-top"),
    ("equiv_tile", "make equiv-tile"),
    ("equiv_top", "make equiv-top"),
    ("equiv_check_fails", "make equiv-tile-bad"),
    ("scan_tile", "make check-scan-tile"),
    ("scan_top", "make check-scan-top"),
    ("slvt_tile", "make check-slvt-tile"),
    ("slvt_top", "make check-slvt-top"),
    ("flow_top_gds", "make gds-top"),
    ("spacing_top", "make check-spacing-top"),
]

results = {}
lock = threading.Lock()


def run_lane(steps):
    failed_before = False
    for name, command in steps:
        log = LOGS / f"{name}.log"
        if failed_before and not name.startswith("flow") and not name.endswith("fails"):
            outcome = "FAIL (its flow stage failed)"
        else:
            start = time.time()
            with open(log, "w") as stream:
                code = subprocess.call(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
            outcome = "PASS" if code == 0 else f"FAIL (exit {code})"
            outcome += f" in {time.time() - start:.0f} s"
        if outcome.startswith("FAIL") and name.startswith("flow"):
            failed_before = True
        with lock:
            results[name] = outcome
            print(f"{name}: {outcome}", flush=True)
            if outcome.startswith("FAIL") and log.exists():
                tail = log.read_text(errors="replace").splitlines()[-25:]
                print("\n".join(f"    {line}" for line in tail), flush=True)


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    lanes = [threading.Thread(target=run_lane, args=(steps,)) for steps in (FUNCTION, LAYOUT)]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()
    passed = sum(outcome.startswith("PASS") for outcome in results.values())
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
