import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

COLUMNS = ["level", "path", "size", "sha256", "compare", "compared_sha256", "run", "release", "commit"]
HEADER = [
    "# hand-off views under build/handoff, written by make handoff HANDOFF_UPDATE=1 (scripts/handoff/manifest.py)",
    "# compare: sha256 is the whole file; sha256-unstamped leaves out the generator and date lines of a text",
    "# header; sha256-undated zeroes the library and structure dates of a GDS",
    "# parasitics: LEVEL.spef is sign-off's one extraction of the level; the kit has one set of RC rules, so",
    "# the slow, typical and fast corners all read this file, with their own Liberty",
    "# release: the release that the view belongs to",
]
UNSTAMPED = {".v", ".lef", ".lib", ".sdc", ".spef"}
STAMP = re.compile(rb"generated-by:|^\*DATE ")
HEADER_LINES = 20
BLOCK = 1 << 24

# GDS record types that carry a modification and an access date
GDS_DATED = {0x0102, 0x0502}
GDS_END = 0x0400


class ManifestError(Exception):
    pass


def whole_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(BLOCK), b""):
            digest.update(block)
    return digest.hexdigest()


def unstamped_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for _ in range(HEADER_LINES):
            line = handle.readline()
            if not STAMP.search(line):
                digest.update(line)
        for block in iter(lambda: handle.read(BLOCK), b""):
            digest.update(block)
    return digest.hexdigest()


def undated_sum(path):
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256()
    view = memoryview(data)
    position = 0
    hashed = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ManifestError(f"{path}: cut off in a record header at byte {position}")
        length = int.from_bytes(view[position:position + 2], "big")
        kind = int.from_bytes(view[position + 2:position + 4], "big")
        if length < 4:
            raise ManifestError(f"{path}: record of length {length} at byte {position}")
        if kind in GDS_DATED:
            digest.update(view[hashed:position + 4])
            digest.update(bytes(length - 4))
            hashed = position + length
        position += length
        if kind == GDS_END:
            break
    else:
        raise ManifestError(f"{path}: no end of library record")
    digest.update(view[hashed:])
    return digest.hexdigest()


def compare_kind(path):
    extension = os.path.splitext(path)[1]
    if extension == ".gds":
        return "sha256-undated"
    if extension in UNSTAMPED:
        return "sha256-unstamped"
    return "sha256"


def compared_sum(path, kind, whole):
    if kind == "sha256-undated":
        return undated_sum(path)
    if kind == "sha256-unstamped":
        return unstamped_sum(path)
    return whole


# (level, path below root) of every view, the scratch folder left out
def views(root):
    found = []
    for level in sorted(os.listdir(root)):
        folder = os.path.join(root, level)
        if level == "work" or not os.path.isdir(folder):
            continue
        for directory, _, names in os.walk(folder):
            for name in names:
                found.append((level, os.path.relpath(os.path.join(directory, name), root)))
    if not found:
        raise ManifestError(f"no view under {root}")
    return sorted(found)


def measure(root, level, relative):
    path = os.path.join(root, relative)
    whole = whole_sum(path)
    kind = compare_kind(relative)
    return {"level": level, "path": relative, "size": str(os.path.getsize(path)), "sha256": whole,
            "compare": kind, "compared_sha256": compared_sum(path, kind, whole)}


def read_manifest(path):
    rows = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ManifestError(f"{path}: the first row is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ManifestError(f"{path}: row {number} has {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        if row["path"] in rows:
            raise ManifestError(f"{path}: {row['path']} listed twice")
        rows[row["path"]] = row
    if not rows:
        raise ManifestError(f"{path}: no rows")
    return rows


def read_runs(root):
    paths = sorted(glob.glob(os.path.join(root, "work", "*", "runs.tsv")))
    if not paths:
        raise ManifestError(f"no runs recorded under {root}/work")
    runs = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise ManifestError(f"{path}:{number}: unparsed line")
                runs[fields[0]] = fields[1:]
    return runs


def write(arguments):
    runs = read_runs(arguments.root)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    rows = []
    for level, relative in views(arguments.root):
        if relative not in runs:
            raise ManifestError(f"{relative} has no run recorded")
        row = measure(arguments.root, level, relative)
        row.update(run=runs[relative][0], release=runs[relative][1], commit=commit)
        rows.append(row)
    with open(arguments.manifest, "w") as handle:
        handle.write("\n".join(HEADER) + "\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
    print(f"handoff: {len(rows)} views written to {arguments.manifest}")


def check(arguments):
    expected = read_manifest(arguments.manifest)
    present = dict((relative, level) for level, relative in views(arguments.root))
    failures = []
    for relative, row in expected.items():
        if relative not in present:
            failures.append(f"{relative}: missing")
            continue
        now = measure(arguments.root, present[relative], relative)
        if now["compare"] != row["compare"]:
            failures.append(f"{relative}: compared by {now['compare']}, the manifest says {row['compare']}")
        elif now["compared_sha256"] != row["compared_sha256"]:
            failures.append(f"{relative}: differs from the manifest ({row['compare']})")
        elif row["compare"] == "sha256" and now["size"] != row["size"]:
            failures.append(f"{relative}: {now['size']} bytes, the manifest says {row['size']}")
    for relative in sorted(set(present) - set(expected)):
        failures.append(f"{relative}: not in the manifest")
    for failure in failures:
        print(f"handoff: {failure}")
    if failures:
        print(f"HANDOFF CHECK FAIL: {len(failures)} of {len(expected)} views against {arguments.manifest}")
        return 1
    print(f"HANDOFF CHECK PASS: {len(expected)} views match {arguments.manifest}")
    return 0


# files taken with a sign-off run's results must be the ones that the run read
def judged(arguments):
    with open(arguments.report) as handle:
        inputs = json.load(handle).get("inputs", {})
    for path in arguments.require:
        if path not in inputs:
            raise ManifestError(f"{arguments.report} does not list {path} among its inputs")
    for path in arguments.require + arguments.file:
        if path in inputs and whole_sum(path) != inputs[path]:
            raise ManifestError(f"{path} has changed since the sign-off run of {arguments.report}")
    print(f"handoff: {len(arguments.require + arguments.file)} files as read by {arguments.report}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("--root", required=True)
    command.add_argument("--manifest", required=True)
    command = commands.add_parser("check")
    command.add_argument("--root", required=True)
    command.add_argument("--manifest", required=True)
    command = commands.add_parser("judged")
    command.add_argument("--report", required=True)
    command.add_argument("--require", action="append", default=[], help="a file the run must have read")
    command.add_argument("--file", action="append", default=[], help="a file that must match if the run read it")
    arguments = parser.parse_args()
    try:
        return {"write": write, "check": check, "judged": judged}[arguments.command](arguments) or 0
    except (ManifestError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"handoff: {error}")
        if arguments.command == "check":
            print(f"HANDOFF CHECK FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
