#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces")


def timing_group(text, pin, kind):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"no pin {pin}")
    end = group_end(text, start)
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        begin = start + match.start()
        finish = group_end(text, begin)
        if re.search(rf"timing_type : {kind};", text[begin:finish]):
            return begin, finish
    raise SystemExit(f"pin {pin} has no {kind} arc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--kind", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--scale", type=float, help="scale the arc's values; without it the arc is removed")
    args = parser.parse_args()

    text = open(args.lib).read()
    begin, end = timing_group(text, args.pin, args.kind)
    if args.scale is None:
        broken = text[:begin] + text[end:]
        print(f"removed the {args.kind} arc of {args.pin}")
    else:
        def scale(match):
            values = ",".join(f"{float(value) * args.scale:.5f}" for value in match.group(1).split(","))
            return f'values("{values}")'
        group = re.sub(r'values\("([^"]*)"\)', scale, text[begin:end])
        broken = text[:begin] + group + text[end:]
        print(f"scaled the {args.kind} arc of {args.pin} by {args.scale:g}")
    with open(args.out, "w") as handle:
        handle.write(broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())
