#!/usr/bin/env python3
# Manifest of the hand-off views: checksums, the commit and the run that made them
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=normal")
        with open(arguments.report) as handle:
            report = json.load(handle)
        read = report["inputs"]
        sources = [(kind, path, sha256(path)) for kind, path in
                   [("database", arguments.odb), ("gds", arguments.gds)]]
        views = [(os.path.relpath(path, arguments.views), sha256(path)) for path in arguments.files]
        report_sha = sha256(arguments.report)
    except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL manifest: {error}")
        return 1

    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    state = "clean" if not changed else "with uncommitted changes to " + ", ".join(
        line[3:] for line in changed.splitlines())
    lines = [
        "# Fecamp-HLE hand-off views; check with: sha256sum -c manifest.txt",
        f"# run: {arguments.run}",
        f"# commit: {commit} ({state})",
        f"# made: {made} by make views",
        f"# sign-off: {arguments.report} sha256 {report_sha}, signoff {report.get('version')}, "
        f"verdict {report.get('verdict')}",
    ]
    process = {"slow": "SS", "fast": "FF"}
    for name, _ in views:
        match = re.fullmatch(r"(?:\w+_)?(func|shift|bist)_(slow|fast)\.(lib|sdc)", os.path.basename(name))
        if match:
            mode, corner, kind = match.groups()
            role = "timing model" if kind == "lib" else "constraints"
            serves = ", also for bist" if kind == "lib" and mode == "func" else ""
            lines.append(f"# {role}: {name}, mode {mode}{serves}, corner {corner} ({process[corner]})")
    for kind, path, digest in sources:
        if path in read:
            note = "as sign-off read it" if read[path] == digest else f"sign-off read {read[path]}"
        else:
            note = "not read by sign-off"
        lines.append(f"# {kind}: {path} sha256 {digest} ({note})")
    lines += [f"{digest}  {name}" for name, digest in views]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest {arguments.out}: {len(views)} views, run {arguments.run}, commit {commit[:7]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
