#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True, help="the flow's build folder")
    args = parser.parse_args()

    # untracked files count, since a new script changes the views as much as an edited one
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain", "--untracked-files=normal").strip():
        commit += "-dirty"

    names = sorted(name for name in os.listdir(args.dir)
                   if not name.startswith("MANIFEST") and os.path.isfile(os.path.join(args.dir, name)))
    if not names:
        raise SystemExit(f"no file in {args.dir}")
    print(f"commit {commit}")
    print(f"run {os.path.abspath(args.run)}")
    print("size sha256 file")
    for name in names:
        path = os.path.join(args.dir, name)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        print(f"{os.path.getsize(path)} {digest.hexdigest()} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
