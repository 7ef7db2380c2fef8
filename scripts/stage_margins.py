#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

# the flow's own stage metrics time its copy of the constraints from synthesis, which
# cannot name the stitched scan inputs, so each stage is timed again on its database
STAGES = {
    "placement": ("3_place.odb", 0, "placement"),
    "cts": ("4_cts.odb", 1, "placement"),
    "global_route": ("5_1_grt.odb", 1, "global_route"),
}


def read_margins(path):
    margins = {}
    with open(path, newline="") as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        margins[row["stage"]] = row
    missing = set(STAGES) - set(margins)
    if missing:
        raise SystemExit(f"ERROR stage-margin-check: {path} has no row for {', '.join(sorted(missing))}")
    return margins


def stage_slacks(stage, results, log_dir):
    database, clock_tree, parasitics = STAGES[stage]
    odb = results / database
    if not odb.exists():
        return None, f"missing database {odb}"
    env = dict(os.environ, STAGE_ODB=str(odb), STAGE_CLOCK_TREE=str(clock_tree), STAGE_PARASITICS=parasitics)
    script = Path(__file__).with_name("stage_slack.tcl")
    log = log_dir / f"{stage}.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"timing of {odb} did not run: {error}"
    text = log.read_text()
    slacks = {}
    for check, value, endpoint in re.findall(r"^(setup|hold)_slack_ps (\S+) (\S+)$", text, re.M):
        slacks[check] = (float(value), endpoint)
    if status or set(slacks) != {"setup", "hold"}:
        return None, f"timing of {odb} did not finish (exit {status}), see {log}"
    return slacks, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--margins", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--stages", default=",".join(STAGES))
    args = parser.parse_args()

    margins = read_margins(args.margins)
    args.logs.mkdir(parents=True, exist_ok=True)
    failures = []
    errors = 0
    for stage in args.stages.split(","):
        if stage not in STAGES:
            raise SystemExit(f"ERROR stage-margin-check: unknown stage {stage}")
        row = margins[stage]
        slacks, problem = stage_slacks(stage, args.results, args.logs)
        if problem:
            print(f"ERROR stage-margin-check: {stage}: {problem}")
            errors += 1
            continue
        checks = [("setup", float(row["setup_margin_ps"]))]
        if row["hold_repaired"] == "yes":
            checks.append(("hold", float(row["hold_margin_ps"])))
        else:
            value, endpoint = slacks["hold"]
            print(f"     {stage} hold: {value:.1f} ps at {endpoint}, not repaired at this stage")
        for check, margin in checks:
            value, endpoint = slacks[check]
            passed = value >= margin
            print(f"{'PASS' if passed else 'FAIL'} stage_margin_{stage}_{check}: worst slack {value:.1f} ps at {endpoint}, "
                  f"margin {margin:.0f} ps")
            if not passed:
                failures.append(f"stage_margin_{stage}_{check}")
    if errors:
        return 2
    if failures:
        print(f"FAIL stage-margin-check: {', '.join(failures)}")
        return 1
    print("PASS stage-margin-check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
