#!/usr/bin/env python3
# ----------------------------------------------------------------
# handoff_manifest.py
# Sizes, hashes and commits of the hand-off files
# ----------------------------------------------------------------

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def current_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head, "clean" if not changes.strip() else "uncommitted changes"


def main():
    parser = argparse.ArgumentParser(description="Sizes, hashes and commits of the hand-off files")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--commits", required=True, help="folder with the commit that wrote each file")
    parser.add_argument("--checks", nargs="*", default=[], help="check logs whose verdicts are listed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        head, state = current_commit()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: FAIL, no commit from git: {error}")
        return 1

    rows = []
    for path in args.files:
        if not os.path.isfile(path):
            print(f"manifest: FAIL, {path} does not exist")
            return 1
        record = os.path.join(args.commits, os.path.basename(path))
        commit, tree = "unknown", "unknown"
        if os.path.isfile(record):
            with open(record) as source:
                words = source.read().split("\n")
            if len(words) >= 2 and re.fullmatch(r"[0-9a-f]{40}", words[0]):
                commit, tree = words[0], words[1]
        rows.append((os.path.basename(path), os.path.getsize(path), sha256(path), commit, tree))

    verdicts = []
    for log in args.checks:
        verdict = None
        if os.path.isfile(log):
            with open(log) as source:
                for line in source:
                    if re.match(r"^[a-z ]+: (PASS|FAIL)", line):
                        verdict = line.strip()
        verdicts.append(verdict or f"{os.path.basename(log)}: FAIL, no verdict")

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    name_width = max(len(row[0]) for row in rows)
    with open(args.output + ".new", "w") as output:
        output.write(f"Hand-off of eq_top, written {written} at commit {head} ({state})\n")
        output.write("\n")
        output.write("Each file with its size in bytes, its SHA-256 and the commit that wrote it,\n")
        output.write("with the state of the working tree at that time.\n")
        output.write("\n")
        output.write(f"{'file':<{name_width}}  {'bytes':>10}  {'sha256':<64}  {'commit':<40}  tree\n")
        for name, size, digest, commit, tree in rows:
            output.write(f"{name:<{name_width}}  {size:>10}  {digest:<64}  {commit:<40}  {tree}\n")
        output.write("\n")
        output.write("Checks of the views\n")
        output.write("\n")
        for verdict in verdicts:
            output.write(f"  {verdict}\n")
    os.replace(args.output + ".new", args.output)
    print(f"manifest: {args.output}, {len(rows)} files, commit {head[:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
