#!/usr/bin/env python3
"""Manifest of the hand-off folder: size, SHA-256, source, step and log of every file."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=4, action="append", default=[], metavar=("NAME", "SOURCE", "STEP", "LOG"),
                        help="a file of the folder, the file it was made from, the make target or script, its log")
    parser.add_argument("--note", nargs=2, action="append", default=[], metavar=("NAME", "TEXT"))
    args = parser.parse_args()

    notes = dict(args.note)
    expected = [entry[0] for entry in args.file]
    faults = []
    for name in sorted(set(expected)):
        if expected.count(name) > 1:
            faults.append(f"{name} is listed {expected.count(name)} times")
    for name in notes:
        if name not in expected:
            faults.append(f"note on {name}, which is not listed")
    for name, source, step, log in args.file:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif not os.path.getsize(path):
            faults.append(f"{path} is empty")
        if log != "-" and not os.path.isfile(log):
            faults.append(f"{name}: its log {log} is missing")
    present = set(os.listdir(args.folder)) - {os.path.basename(args.out)}
    for name in sorted(present - set(expected)):
        faults.append(f"{os.path.join(args.folder, name)} is not a hand-off file")
    if faults:
        for fault in faults:
            print(f"manifest: {fault}")
        sys.exit(f"manifest: {len(faults)} faults, no manifest written")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    worktree = "clean" if not changes else f"{len(changes)} paths changed"

    rows = []
    for name, source, step, log in sorted(args.file):
        path = os.path.join(args.folder, name)
        rows.append([name, str(os.path.getsize(path)), sha256(path), source, step, log, commit, worktree,
                     notes.get(name, "")])
    part = args.out + ".part"
    with open(part, "w") as manifest:
        manifest.write("\t".join(["file", "bytes", "sha256", "source", "step", "log", "commit", "worktree", "note"]) + "\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    os.replace(part, args.out)
    print(f"manifest: {len(rows)} files at {commit[:7]} ({worktree}) in {args.out}")


if __name__ == "__main__":
    main()
