#!/usr/bin/env python3
import argparse
import csv
import re
import sys

GROUPS = ["host_", "gc_", "parity_", "cmd_", "apb_", "scan_", "other"]


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"FAIL model-check: {error}")
    if not rows:
        raise SystemExit(f"FAIL model-check: {path} is empty")
    table = {}
    for row in rows:
        if set(columns) - set(row) or None in row.values():
            raise SystemExit(f"FAIL model-check: {path}: unparsed row {row}")
        values = {}
        for column in columns:
            text = row[column]
            if column in ("direction", "clock") or text == "none":
                values[column] = text
            else:
                try:
                    values[column] = float(text)
                except ValueError:
                    raise SystemExit(f"FAIL model-check: {path}: {row['port']} has {column} {text!r}")
        table[row["port"]] = values
    return table


def group_of(port):
    for prefix in GROUPS[:-1]:
        if port.startswith(prefix):
            return prefix
    return "other"


def number(value):
    return None if value == "none" else value


def text(value, width=9):
    # no negative zero in the table
    return f"{'-':>{width}}" if value is None else f"{round(value, 1) + 0.0:{width}.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="port slacks of the block on its netlist, as signed off")
    parser.add_argument("--written", required=True, help="the same without port drivers and derates")
    parser.add_argument("--model", required=True, help="port slacks of the parent with the timing model")
    parser.add_argument("--delays", required=True, help="port delays of the block's constraints")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block = read_table(args.block, ["direction", "setup", "hold"])
    written = read_table(args.written, ["direction", "setup", "hold"])
    model = read_table(args.model, ["direction", "setup", "hold"])
    delayed = set(read_table(args.delays, ["direction", "clock", "min", "max"]))

    failures = []
    undelayed = []
    rows = {}
    for port in sorted(set(block) | set(written) | set(model)):
        if port not in block or port not in written or port not in model:
            failures.append(f"{port} is a port of the {'parent' if port in model else 'block'} alone")
            continue
        direction = block[port]["direction"]
        if model[port]["direction"] != direction:
            failures.append(f"{port} is an {direction} of the block and an {model[port]['direction']} of the model")
            continue
        group = group_of(port)
        if port not in delayed:
            undelayed.append(port)
            continue
        for check in ("setup", "hold"):
            signed_off = number(block[port][check])
            as_written = number(written[port][check])
            parent = number(model[port][check])
            entry = rows.setdefault((group, direction, check), {"ports": 0, "paths": 0, "signed_off": None,
                                                                  "as_written": None, "model": None, "worst": None})
            entry["ports"] += 1
            if as_written is None and parent is None:
                continue
            if as_written is None or parent is None:
                failures.append(f"{port} {check}: {'no path in the model' if parent is None else 'no path in the block'}")
                continue
            entry["paths"] += 1
            for key, value in (("signed_off", signed_off), ("as_written", as_written), ("model", parent)):
                if value is not None:
                    entry[key] = value if entry[key] is None else min(entry[key], value)
            difference = parent - as_written
            latest_only = direction == "output" and check == "hold"
            if entry["worst"] is None or abs(difference) > abs(entry["worst"][1]):
                entry["worst"] = (port, difference)
            if not latest_only and abs(difference) > args.tolerance:
                failures.append(f"{port} {check}: model {parent:.1f} ps, block {as_written:.1f} ps as the model is written")

    lines = [f"model check, SS, {args.run}",
             "worst slack per port group in ps: the block on its netlist and extraction with its own constraints, as signed",
             "off and as the model is written (without port drivers and derates), and a parent with the abstract and the SS",
             f"model under the same constraints; each port's model slack must lie within {args.tolerance:g} ps of the block's",
             "as written",
             "",
             f"{'group':9s} {'dir':6s} {'check':5s} {'ports':>5s} {'paths':>5s} {'signed off':>10s} {'as written':>10s} "
             f"{'model':>9s} {'difference':>10s} {'largest port difference':>32s}"]
    for (group, direction, check), entry in sorted(rows.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1], item[0][2] == "hold")):
        difference = None if entry["model"] is None else entry["model"] - entry["as_written"]
        worst = "" if entry["worst"] is None else f"{round(entry['worst'][1], 1) + 0.0:+.1f} {entry['worst'][0]}"
        lines.append(f"{group:9s} {direction:6s} {check:5s} {entry['ports']:5d} {entry['paths']:5d} "
                     f"{text(entry['signed_off'], 10)} {text(entry['as_written'], 10)} {text(entry['model'])} "
                     f"{text(difference, 10)} {worst:>32s}")
    lines += ["", "output hold is not judged: the model carries the latest clock-to-output of each pin only",
              f"not compared, without a port delay: {', '.join(undelayed)}", ""]
    for failure in failures:
        lines.append(f"FAIL model-check: {failure}")
    lines.append(f"{'FAIL' if failures else 'PASS'} model-check: {len(failures)} failures")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines if len(failures) < 40 else lines[:-1][:60] + ["...", lines[-1]]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
