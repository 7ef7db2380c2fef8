#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING = [f"M{n}" for n in range(1, 10)]
SIGNAL_TOP = 7

# sides from the specification's pin table
SIDES = [
    ("host_", "west"), ("gc_", "west"), ("parity_", "north"), ("cmd_", "south"),
    ("apb_", "south"), ("scan_", "south"), ("test_mode", "south"), ("rst_n", "south"),
    ("clk", "south"),
]
LAYER_OF_SIDE = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
USES = {"SIGNAL": "SIGNAL", "CLOCK": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND"}


def nm(value):
    return round(float(value) * 1000)


def box(values):
    return tuple(nm(v) for v in values)


def read_shapes(path):
    shapes = {"pins": {}, "straps": [], "macros": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("die", "core") and len(words) == 5:
                shapes[words[0]] = box(words[1:])
            elif words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                pin = shapes["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
                pin["shapes"].add((layer, box(words[5:])))
            elif words[0] == "strap" and len(words) == 7:
                shapes["straps"].append((words[1], words[2], box(words[3:])))
            elif words[0] == "macro" and len(words) == 8:
                shapes["macros"].append((words[1], words[2], words[3], box(words[4:])))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("die", "core"):
        if key not in shapes:
            raise SystemExit(f"{path}: no {key} line")
    return shapes


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"{path}: no MACRO")
    lef = {"name": macro.group(1), "head": text[:macro.start()], "pins": {}, "obs": {}, "order": []}
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    lef["size"] = (nm(size.group(1)), nm(size.group(2)))
    lef["class"] = re.search(r"^\s*CLASS (.*?) ;", body, re.M).group(1)
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, lines = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", lines)
        use = re.search(r"USE (\S+) ;", lines)
        shapes = set()
        layer = None
        for line in lines.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, box(words[1:5])))
        lef["pins"][name] = {"direction": direction.group(1) if direction else None,
                             "use": use.group(1) if use else None, "shapes": shapes}
        lef["order"].append(name)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                lef["obs"].setdefault(layer, set())
            elif words[:1] == ["RECT"]:
                lef["obs"][layer].add(box(words[1:5]))
    return lef


def side_of(shape, die):
    x0, y0, x1, y1 = shape
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    return None


def expected_side(name):
    for prefix, side in SIDES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return side
    return None


def covered(rect, cover):
    x0, y0, x1, y1 = rect
    return any(c[0] <= x0 and c[1] <= y0 and c[2] >= x1 and c[3] >= y1 for c in cover)


def fifo_channels(macros):
    fifos = sorted((b, orient) for name, master, orient, b in macros if master == "fakeram7_64x256")
    channels = []
    for (left, left_orient), (right, right_orient) in zip(fifos, fifos[1:]):
        # the mirrored macro of a pair lies left of its channel and the unrotated one right of it
        if left_orient == "MY" and right_orient == "R0":
            channels.append((left[2], right[0]))
    return channels


def check_placement(shapes, errors):
    die = shapes["die"]
    middle = (die[1] + die[3]) / 2
    channels = fifo_channels(shapes["macros"])
    if len(channels) != 2:
        errors.append(f"expected two FIFO channels for the parity pins, found {len(channels)}")
    parity_in = [0] * len(channels)
    for name, pin in sorted(shapes["pins"].items()):
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        side = expected_side(name)
        if side is None:
            errors.append(f"{name} has no side in the specification's pin table")
            continue
        for layer, shape in pin["shapes"]:
            found = side_of(shape, die)
            if found != side:
                errors.append(f"{name} is on the {found or 'inside'} edge, the pin table puts it {side}")
            if layer != LAYER_OF_SIDE[side]:
                errors.append(f"{name} is on {layer}, a {side} pin belongs on {LAYER_OF_SIDE[side]}")
            x = (shape[0] + shape[2]) / 2
            y = (shape[1] + shape[3]) / 2
            if name.startswith("host_") and y > middle:
                errors.append(f"{name} lies in the north half, host_ belongs in the south half")
            if name.startswith("gc_") and y < middle:
                errors.append(f"{name} lies in the south half, gc_ belongs in the north half")
            if name.startswith("parity_"):
                inside = [n for n, (low, high) in enumerate(channels) if low <= x <= high]
                if inside:
                    parity_in[inside[0]] += 1
                else:
                    errors.append(f"{name} at x {x / 1000:.3f} lies above no FIFO channel")
            # the south group lies at core x 4 to 62 and clk at core x 1, with a margin of 2.16
            if side == "south" and name != "clk" and not (6160 <= x <= 64160):
                errors.append(f"{name} at x {x / 1000:.3f} lies outside x 6.16 to 64.16")
            if name == "clk" and x - die[0] > 10000:
                errors.append(f"clk at x {x / 1000:.3f} is more than 10 um from the south-west corner")
    if channels and min(parity_in) == 0:
        errors.append(f"parity_ pins by FIFO channel {parity_in}, both halves must be used")


def build_obs(shapes):
    die = shapes["die"]
    obs = {layer: {die} for layer in ROUTING[:SIGNAL_TOP]}
    pins = set()
    for pin in shapes["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            pins |= {shape for layer, shape in pin["shapes"] if layer == "M9"}
    for net, layer, shape in shapes["straps"]:
        if layer == "M8":
            obs.setdefault("M8", set()).add(shape)
        elif layer == "M9" and not covered(shape, pins):
            obs.setdefault("M9", set()).add(shape)
    return obs


def compare(lef, shapes, obs, notes, errors):
    die = shapes["die"]
    if die[0] != 0 or die[1] != 0:
        errors.append(f"die origin {die[0] / 1000} {die[1] / 1000} is not 0 0")
    if lef["size"] != (die[2], die[3]):
        notes.append(f"SIZE {lef['size'][0] / 1000} by {lef['size'][1] / 1000}, the die is "
                     f"{die[2] / 1000} by {die[3] / 1000}")
    if lef["class"] != "BLOCK":
        notes.append(f"CLASS {lef['class']}, not BLOCK")
    for name in sorted(set(lef["pins"]) - set(shapes["pins"])):
        notes.append(f"pin {name} is not a port of the database")
    for name, pin in sorted(shapes["pins"].items()):
        written = lef["pins"].get(name)
        if written is None:
            notes.append(f"pin {name} is missing")
            continue
        if written["direction"] != DIRECTIONS[pin["direction"]]:
            notes.append(f"pin {name} has DIRECTION {written['direction']}, the port is {pin['direction']}")
        if written["use"] != USES[pin["use"]]:
            notes.append(f"pin {name} has USE {written['use']}, the port is {pin['use']}")
        if written["shapes"] != pin["shapes"]:
            notes.append(f"pin {name} has {len(written['shapes'])} shapes unlike the database's {len(pin['shapes'])}")
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, shape in pin["shapes"]}
            if layers != {"M9"}:
                errors.append(f"supply pin {name} is on {sorted(layers)}, the grid's pins are on M9")
            straps = {shape for net, layer, shape in shapes["straps"] if net == name and layer == "M9"}
            if not straps:
                errors.append(f"supply net {name} has no M9 strap")
            elif not all(covered(s, {shape for layer, shape in pin["shapes"]}) for s in straps):
                errors.append(f"supply pin {name} leaves M9 straps out")
    supplies = {pin["use"] for pin in shapes["pins"].values()}
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            errors.append(f"no {use.lower()} pin")
    if "M8" not in obs:
        errors.append("the grid has no M8 strap to obstruct")
    for layer in sorted(set(lef["obs"]) | set(obs), key=lambda name: (name not in ROUTING, name)):
        if layer not in obs and layer not in ROUTING:
            notes.append(f"OBS on {layer} dropped, not a routing layer")
        elif layer not in obs:
            notes.append(f"OBS on {layer} dropped, every {layer} strap of the grid is a supply pin")
        elif layer not in lef["obs"]:
            notes.append(f"OBS on {layer} added, {len(obs[layer])} rectangles")
        elif lef["obs"][layer] != obs[layer]:
            written = sorted(lef["obs"][layer])
            notes.append(f"OBS on {layer} replaced: {len(written)} rectangles from "
                         f"{', '.join(' '.join(f'{v / 1000:g}' for v in r) for r in written[:2])}"
                         f"{' ...' if len(written) > 2 else ''} by {len(obs[layer])}")


def rect(shape):
    return "RECT " + " ".join(f"{value / 1000:.3f}" for value in shape) + " ;"


def write_lef(path, lef, shapes, obs):
    die = shapes["die"]
    lines = [lef["head"].rstrip("\n"), f"MACRO {lef['name']}", f"  FOREIGN {lef['name']} 0 0 ;", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {die[2] / 1000:.3f} BY {die[3] / 1000:.3f} ;"]
    names = [name for name in lef["order"] if name in shapes["pins"]]
    names += sorted(set(shapes["pins"]) - set(names))
    for name in names:
        pin = shapes["pins"][name]
        lines += [f"  PIN {name}", f"    DIRECTION {DIRECTIONS[pin['direction']]} ;", f"    USE {USES[pin['use']]} ;"]
        lines.append("    PORT")
        for layer in sorted({layer for layer, shape in pin["shapes"]}):
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        {rect(shape)}" for shape in sorted(s for l, s in pin["shapes"] if l == layer)]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ROUTING:
        if layer in obs:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"      {rect(shape)}" for shape in sorted(obs[layer])]
    lines += ["  END", f"END {lef['name']}", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract that ORFS wrote")
    parser.add_argument("--shapes", required=True, help="outline, pins, straps and macros from the database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    shapes = read_shapes(args.shapes)
    if not shapes["pins"]:
        raise SystemExit(f"{args.shapes}: no pin")
    notes, errors = [], []
    obs = build_obs(shapes)
    compare(lef, shapes, obs, notes, errors)
    check_placement(shapes, errors)

    print(f"abstract from {args.lef}: {len(lef['pins'])} pins, OBS on {len(lef['obs'])} layers")
    for note in notes:
        print(f"fixed: {note}")
    for error in errors:
        print(f"FAIL abstract: {error}")
    if errors:
        return 1
    write_lef(args.out, lef, shapes, obs)
    signal = sum(1 for pin in shapes["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK"))
    print(f"abstract written: {signal} signal pins on their sides and layers, supply pins on M9, "
          f"OBS on M1 to M{SIGNAL_TOP} over the block and {len(obs.get('M8', []))} M8 straps, {len(notes)} fixes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
