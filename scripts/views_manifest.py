#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys


def git(repository, *arguments):
    try:
        result = subprocess.run(["git", "-C", repository, *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"views_manifest: git {' '.join(arguments)} failed in {repository}: {error}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="list the hand-off views with their sizes and SHA-256")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="run label")
    parser.add_argument("--repository", default=".", help="work tree whose commit is recorded")
    parser.add_argument("--files", nargs="+", required=True, help="views, all in one folder")
    parser.add_argument("--estimates", nargs="*", default=[], help="views that rest on the SRAM's typical-only view")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.output))
    missing = [path for path in args.files + args.estimates if not os.path.isfile(path)]
    if missing:
        sys.exit(f"views_manifest: missing {', '.join(missing)}")
    strays = [path for path in args.files if os.path.dirname(os.path.abspath(path)) != folder]
    if strays:
        sys.exit(f"views_manifest: {', '.join(strays)} not in {folder}")
    unlisted = [path for path in args.estimates if os.path.abspath(path) not in map(os.path.abspath, args.files)]
    if unlisted:
        sys.exit(f"views_manifest: estimates not among the files: {', '.join(unlisted)}")

    commit = git(args.repository, "rev-parse", "HEAD").strip()
    changes = git(args.repository, "status", "--porcelain", "--untracked-files=normal").splitlines()
    state = f"dirty, {len(changes)} paths changed or untracked" if changes else "clean"

    estimates = {os.path.abspath(path) for path in args.estimates}
    entries = []
    first = {}
    for path in args.files:
        name = os.path.basename(path)
        sha = digest(path)
        notes = []
        if os.path.abspath(path) in estimates:
            notes.append("estimate")
        if sha in first:
            notes.append(f"same as {first[sha]}")
        first.setdefault(sha, name)
        entries.append((name, os.path.getsize(path), sha, ", ".join(notes)))

    width = max(len(name) for name, *_ in entries)
    lines = [
        "# hand-off views, written by scripts/views_manifest.py after the view check passed",
        f"design  {args.design}",
        f"commit  {commit} ({state})",
        f"run     {args.run}",
        "",
        "# estimate: rests on the SRAM's typical-only timing view",
        f"{'file':{width}}  {'bytes':>10}  {'sha256':64}  note",
    ]
    for name, size, sha, note in entries:
        lines.append(f"{name:{width}}  {size:>10}  {sha}  {note}".rstrip())

    with open(args.output + ".new", "w") as text:
        text.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)


if __name__ == "__main__":
    main()
