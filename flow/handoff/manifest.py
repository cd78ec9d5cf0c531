#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Files of a level, by the suffix after the design's name
CONTENTS = [
    (".odb", "routed database"),
    (".def", "routed layout, DEF"),
    (".gds", "layout with the cells merged, GDS"),
    (".lef", "abstract"),
    ("_slow.lib", "timing view at SS"),
    ("_typical.lib", "timing view at TT"),
    ("_fast.lib", "timing view at FF"),
    (".v", "netlist"),
    (".spef", "parasitics"),
    (".func.sdc", "constraints, functional mode"),
    (".shift.sdc", "constraints, scan shift mode"),
]


def fail(message):
    print(f"manifest: FAIL {message}")


def git(*arguments):
    result = subprocess.run(["git", "-C", REPOSITORY, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def commit_state():
    commit = git("rev-parse", "HEAD").strip()
    lines = [line for line in git("status", "--porcelain").splitlines() if line]
    untracked = sum(1 for line in lines if line.startswith("??"))
    changed = len(lines) - untracked
    if not lines:
        return commit, "clean"
    counts = [f"{count} {what}" for count, what in [(changed, "changed"), (untracked, "untracked")] if count]
    return commit, f"not clean ({' and '.join(counts)} files)"


def kit_text(kit, banned):
    if banned is None:
        return f"installed asap7 platform, {kit}"
    with open(banned) as channel:
        names = [line.strip() for line in channel]
    count = sum(1 for name in names if name and not name.startswith("#"))
    return f"derived kit of the update, {kit}, with {count} banned cells ({os.path.basename(banned)})"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder and write its MANIFEST.")
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit that the level was built with")
    parser.add_argument("--banned", help="banned-cell list of a derived kit")
    options = parser.parse_args()
    manifest = os.path.join(options.folder, "MANIFEST")

    # Check the files before anything is written
    problems = []
    if not os.path.isdir(options.folder):
        problems.append(f"no folder {options.folder}")
    expected = [options.design + suffix for suffix, _ in CONTENTS]
    for name in expected:
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{options.level}: {name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{options.level}: {name} is empty")
    if os.path.isdir(options.folder):
        for name in sorted(set(os.listdir(options.folder)) - set(expected) - {"MANIFEST"}):
            problems.append(f"{options.level}: {name} does not belong in the hand-off")
    if not os.path.isdir(options.kit):
        problems.append(f"no kit folder {options.kit}")
    if options.banned is not None and not os.path.isfile(options.banned):
        problems.append(f"no banned-cell list {options.banned}")
    try:
        commit, state = commit_state()
    except (OSError, RuntimeError) as error:
        problems.append(f"no commit: {error}")

    # Take away an earlier manifest, so that a failed folder never looks complete
    if problems:
        for problem in problems:
            fail(problem)
        if os.path.exists(manifest):
            os.remove(manifest)
            print(f"manifest: removed the earlier {manifest}")
        return 1

    # Sum every file
    rows = []
    for (suffix, content), name in zip(CONTENTS, expected):
        path = os.path.join(options.folder, name)
        size = os.path.getsize(path)
        print(f"manifest: {options.level} {name} {size} bytes", flush=True)
        rows.append([name, content, str(size), sha256(path)])

    # Write the manifest
    title = f"Hand-off of {options.level}"
    date = datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")
    lines = [title, "=" * len(title), ""]
    lines += [f":Level: {options.level}", f":Design: {options.design}", f":Commit: {commit}, {state}",
              f":Date: {date}", f":Kit: {kit_text(options.kit, options.banned)}", ""]
    lines += ["The timing views are named by corner: slow for SS, typical for TT and fast for FF.", ""]
    lines += table(["File", "Content", "Bytes", "SHA-256"], rows)
    with open(manifest + ".part", "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(manifest + ".part", manifest)
    print(f"manifest: wrote {manifest}, commit {commit[:12]} {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
