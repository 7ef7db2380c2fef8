#!/usr/bin/env python3
"""Verdict of one of the project's own checks, item by item, against the pending list.

A check passes when it exits 0. A check that exits otherwise is open only when it ran to its
end and every item that it missed has a row of its own in the pending list:

- the check declares the items that may stand in the pending list one by one (--items);
  a check that declares none fails on any miss;
- its log has no line that starts with ERROR, and exactly one closing line
  "FAIL CHECK: ITEM, ITEM", which the check prints only after judging every item;
- every declared item has exactly one verdict line, "PASS ITEM: ..." or "FAIL ITEM: ...",
  and the closing line names exactly the items whose verdict is FAIL;
- the first word of a row in the pending list is its key, and each missed item is a key.

A row that names an item of a check that passed, or an item whose verdict is PASS, fails too,
since a row stands only while its item misses.

Prints "pass CHECK", "open CHECK: ..." or "FAIL CHECK: ..." and exits 0, 0 or 1.
"""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def judge(check, items, status, text, keys):
    """Return (verdict, message), with verdict one of pass, open, FAIL."""
    stale = sorted(item for item in items if item in keys)
    if status == 0:
        if stale:
            return "FAIL", f"passed, but the pending list holds a row for {', '.join(stale)}"
        return "pass", ""
    if not items:
        return "FAIL", f"exit {status}, and no item of it may stand in the pending list"
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        return "FAIL", f"could not run: {errors[0]}"
    closers = [line for line in lines if line.startswith(f"FAIL {check}: ")]
    if len(closers) != 1:
        return "FAIL", f"exit {status} with {len(closers)} closing lines 'FAIL {check}: ...', so it did not run to its end"
    named = [word.strip() for word in closers[0][len(f"FAIL {check}: "):].split(",")]
    unknown = [word for word in named if word not in items]
    if unknown:
        return "FAIL", f"its closing line names {', '.join(unknown)}, which is not one of its items ({closers[0]})"
    verdicts = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL) (\S+): ", line)
        if match and match.group(2) in items:
            verdicts.setdefault(match.group(2), []).append(match.group(1))
    unjudged = [item for item in items if len(verdicts.get(item, [])) != 1]
    if unjudged:
        return "FAIL", f"no single verdict for {', '.join(unjudged)}, so it did not run to its end"
    missed = [item for item in items if verdicts[item] == ["FAIL"]]
    if sorted(missed) != sorted(named):
        return "FAIL", f"its closing line names {', '.join(named)}, but the items missed are {', '.join(missed) or 'none'}"
    if not missed:
        return "FAIL", f"exit {status} with no item missed"
    unlisted = [item for item in missed if item not in keys]
    if unlisted:
        return "FAIL", f"{', '.join(unlisted)} missed without a row in the pending list"
    passed_stale = [item for item in stale if item not in missed]
    if passed_stale:
        return "FAIL", f"the pending list holds a row for {', '.join(passed_stale)}, which passed"
    return "open", f"{', '.join(missed)} pending"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", required=True)
    parser.add_argument("--items", default="", help="comma-separated items that may be pending one by one")
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    items = [item for item in args.items.split(",") if item]
    try:
        with open(args.log, errors="replace") as handle:
            text = handle.read()
        keys = pending_keys(args.pending)
    except OSError as error:
        print(f"FAIL {args.check}: cannot read its log or the pending list: {error}")
        return 1
    verdict, message = judge(args.check, items, args.status, text, keys)
    print(f"{verdict} {args.check}" + (f": {message}" if message else "") +
          (f", see {args.log}" if verdict == "FAIL" else ""))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
