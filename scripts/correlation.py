#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

COMPARED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9, "F": 1e15}

METHOD = ("method: OpenRCX gives one capacitance per net, so each net's extracted capacitance "
          "is split over its layers in proportion to its routed length on each layer times that "
          "layer's extracted capacitance per micron (tech/rc.csv, mean of the no-neighbour and "
          "both-neighbour columns); global-route capacitance is the global-route length on each layer "
          "times the flow's estimate per micron for that layer (tech/rc.csv)")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_rc(path):
    estimate = {}
    extracted = {}
    with open(path, newline="") as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        if row["estimate_c_ff_per_um"]:
            estimate[row["wire"]] = float(row["estimate_c_ff_per_um"])
        if row["rcx_c_sparse_ff_per_um"] and row["rcx_c_dense_ff_per_um"]:
            extracted[row["wire"]] = (float(row["rcx_c_sparse_ff_per_um"]) + float(row["rcx_c_dense_ff_per_um"])) / 2
    for layer in COMPARED_LAYERS:
        if layer not in estimate or layer not in extracted:
            raise Unreadable(f"{path} has no capacitance for {layer}")
    return estimate, extracted


def read_lengths(path):
    lengths = defaultdict(dict)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["net", "layer", "length_um"]:
            raise Unreadable(f"{path} does not start with net,layer,length_um")
        for number, row in enumerate(reader, 2):
            if len(row) != 3:
                raise Unreadable(f"{path} line {number}: {row}")
            lengths[plain(row[0])][row[1]] = lengths[plain(row[0])].get(row[1], 0.0) + float(row[2])
    if not lengths:
        raise Unreadable(f"{path} holds no wire")
    return lengths


def read_spef(path):
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in CAPACITANCE_UNITS:
                    raise Unreadable(f"{path} line {number}: {line.strip()}")
                unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")) \
                    and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise Unreadable(f"{path} line {number}: {line.strip()}")
                try:
                    value = float(fields[2])
                except ValueError:
                    raise Unreadable(f"{path} line {number}: total capacitance {fields[2]} is not one number")
                totals[plain(names.get(fields[1], fields[1]))] = value
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                in_map = False
    if unit is None:
        raise Unreadable(f"{path} has no *C_UNIT")
    if not totals:
        raise Unreadable(f"{path} has no *D_NET")
    return {net: value * unit for net, value in totals.items()}


def check_capacitance(args):
    estimate, extracted = read_rc(args.rc)
    global_lengths = read_lengths(args.global_lengths)
    routed_lengths = read_lengths(args.routed_lengths)
    spef = read_spef(args.spef)

    global_cap = defaultdict(float)
    for layers in global_lengths.values():
        for layer, length in layers.items():
            global_cap[layer] += length * estimate.get(layer, 0.0)

    extracted_cap = defaultdict(float)
    unrouted = 0.0
    for net, total in spef.items():
        weights = {layer: length * extracted[layer] for layer, length in routed_lengths.get(net, {}).items()
                   if layer in extracted}
        weight = sum(weights.values())
        if weight <= 0:
            unrouted += total
            continue
        for layer, part in weights.items():
            extracted_cap[layer] += total * part / weight

    missing = [net for net, layers in global_lengths.items() if net not in spef and sum(layers.values()) > 0]
    missing_cap = sum(global_lengths[net].get(layer, 0.0) * estimate.get(layer, 0.0)
                      for net in missing for layer in global_lengths[net])
    total_global = sum(global_cap.values())
    print(METHOD)
    print(f"nets: {len(global_lengths)} global-routed, {len(spef)} extracted, {len(missing)} global-routed with wire "
          f"but absent from the SPEF ({missing_cap:.1f} fF); {unrouted:.1f} fF extracted on nets without routed wire")
    if total_global <= 0 or missing_cap > 0.01 * total_global:
        print(f"ERROR correlation_cap: the SPEF does not match the global-routed nets "
              f"(first missing: {', '.join(missing[:5])})")
        return 2

    failures = []
    print(f"{'layer':6} {'global route (fF)':>18} {'extracted (fF)':>15} {'difference':>11}")
    for layer in sorted(set(global_cap) | set(extracted_cap), key=lambda name: (len(name), name)):
        low, high = global_cap.get(layer, 0.0), extracted_cap.get(layer, 0.0)
        difference = 100.0 * (low - high) / high if high else math.inf
        compared = layer in COMPARED_LAYERS
        note = ""
        if compared and not abs(difference) <= args.tolerance:
            failures.append(layer)
            note = "  over the tolerance"
        elif not compared:
            note = "  not compared"
        print(f"{layer:6} {low:18.1f} {high:15.1f} {difference:+10.1f}%{note}")
    if failures:
        print(f"FAIL correlation_cap: {', '.join(failures)} outside {args.tolerance:g}%")
        return 1
    print(f"PASS correlation_cap: M2 to M7 within {args.tolerance:g}%")
    return 0


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["endpoint", "slack_ps"]:
            raise Unreadable(f"{path} does not start with endpoint,slack_ps")
        for number, row in enumerate(reader, 2):
            if len(row) != 2:
                raise Unreadable(f"{path} line {number}: {row}")
            slacks[row[0]] = float(row[1])
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    return slacks


def check_slack(args):
    global_slacks = read_slacks(args.global_slacks)
    signoff_slacks = read_slacks(args.signoff_slacks)
    worst = set(sorted(global_slacks, key=global_slacks.get)[:args.count])
    worst |= set(sorted(signoff_slacks, key=signoff_slacks.get)[:args.count])
    missing = sorted(endpoint for endpoint in worst if endpoint not in global_slacks or endpoint not in signoff_slacks)
    if missing:
        print(f"ERROR correlation_slack: {len(missing)} endpoints timed on one side only: {', '.join(missing[:5])}")
        return 2

    differences = sorted(((global_slacks[endpoint] - signoff_slacks[endpoint], endpoint) for endpoint in worst),
                         key=lambda item: -abs(item[0]))
    mean = sum(difference for difference, _ in differences) / len(differences)
    over = [(difference, endpoint) for difference, endpoint in differences if abs(difference) > args.tolerance]
    print(f"endpoints: the {args.count} worst setup slacks of each side, {len(worst)} in all")
    print(f"global route less sign-off: mean {mean:+.1f} ps, largest {differences[0][0]:+.1f} ps at {differences[0][1]}")
    for difference, endpoint in differences[:10]:
        print(f"  {endpoint:60} {global_slacks[endpoint]:9.1f} {signoff_slacks[endpoint]:9.1f} {difference:+7.1f}")
    if over:
        print(f"FAIL correlation_slack: {len(over)} of {len(worst)} endpoints differ by more than {args.tolerance:g} ps")
        return 1
    print(f"PASS correlation_slack: every endpoint within {args.tolerance:g} ps")
    return 0


def read_wire_delays(path):
    nets = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["net", "loads", "wire_delay_ps", "load_slew_ps"]:
            raise Unreadable(f"{path} does not start with net,loads,wire_delay_ps,load_slew_ps")
        for number, row in enumerate(reader, 2):
            if len(row) != 4:
                raise Unreadable(f"{path} line {number}: {row}")
            nets[plain(row[0])] = (int(row[1]), float(row[2]))
    if not nets:
        raise Unreadable(f"{path} holds no net")
    return nets


FANOUT_BINS = [(2, 4), (5, 8), (9, 16), (17, 24), (25, 32), (33, 48), (49, 64), (65, 96), (97, None)]


def report_fanout(args):
    global_delays = read_wire_delays(args.global_delays)
    signoff_delays = read_wire_delays(args.signoff_delays)
    # nets of the same name and load count on both sides
    common = [net for net in global_delays if net in signoff_delays and global_delays[net][0] == signoff_delays[net][0]]
    if not common:
        raise Unreadable("no net is timed on both sides with the same loads")
    print(f"nets timed on both sides with the same loads: {len(common)} of {len(global_delays)} and {len(signoff_delays)}")
    print("worst wire delay from driver to load, sign-off less global route, ps")
    print(f"{'loads':>9} {'nets':>6} {'global':>7} {'signoff':>7} {'mean':>6} {'p90':>6} {'max':>6} {'>10ps':>6}")
    for low, high in FANOUT_BINS:
        rows = [(global_delays[net][1], signoff_delays[net][1]) for net in common
                if global_delays[net][0] >= low and (high is None or global_delays[net][0] <= high)]
        if not rows:
            continue
        differences = sorted(signoff - estimate for estimate, signoff in rows)
        label = f"{low}-{high}" if high is not None else f"{low}+"
        print(f"{label:>9} {len(rows):6d} {sum(r[0] for r in rows) / len(rows):7.1f} {sum(r[1] for r in rows) / len(rows):7.1f} "
              f"{sum(differences) / len(differences):6.1f} {differences[int(0.9 * (len(differences) - 1))]:6.1f} "
              f"{differences[-1]:6.1f} {sum(1 for d in differences if d > 10):6d}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    capacitance = commands.add_parser("capacitance")
    capacitance.add_argument("--rc", required=True)
    capacitance.add_argument("--global-lengths", required=True)
    capacitance.add_argument("--routed-lengths", required=True)
    capacitance.add_argument("--spef", required=True)
    capacitance.add_argument("--tolerance", type=float, default=5.0)
    slack = commands.add_parser("slack")
    slack.add_argument("--global-slacks", required=True)
    slack.add_argument("--signoff-slacks", required=True)
    slack.add_argument("--count", type=int, default=200)
    slack.add_argument("--tolerance", type=float, default=15.0)
    fanout = commands.add_parser("fanout")
    fanout.add_argument("--global-delays", required=True)
    fanout.add_argument("--signoff-delays", required=True)
    args = parser.parse_args()
    check, key = {"capacitance": (check_capacitance, "correlation_cap"), "slack": (check_slack, "correlation_slack"),
                  "fanout": (report_fanout, "correlation_fanout")}[args.command]
    try:
        return check(args)
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"ERROR {key}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
