#!/usr/bin/env python3
# Hand-off manifest

import argparse
import fnmatch
import hashlib
import json
import os
import subprocess
import sys


class CheckError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_line():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"no commit could be read ({error})")
    if status.strip():
        return f"{head} with uncommitted changes"
    return head


# Check that a sign-off report passed on exactly these layout files
# The IR maps are drawn from the report, so it must belong to the delivered layout.
# A run that is OPEN is delivered only if every check that did not pass is open and listed in the pending
# list given, and the manifest then names what is not signed off
def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def open_items(report, pending):
    name = report.get("name", "")
    items = []
    for check, result in report.get("checks", {}).items():
        status = result.get("status")
        if status in ("pass", "n/a"):
            continue
        if status != "open":
            raise CheckError(f"{name}: check {check} is {status}")
        failed = [item.get("name", "") for item in result.get("items", []) if item.get("status") != "pass"] or ["*"]
        for item in failed:
            key = f"{name}:{check}:{item}"
            if not any(fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(f"{name}:{check}", row) for row in pending):
                raise CheckError(f"{name}: {check}:{item} is open but not in the pending list")
            items.append(f"{name} {check}:{item}")
    if not items:
        raise CheckError(f"{name} is OPEN but no check is open")
    return items


def check_report(report_path, layout_paths, pending=None, not_signed=None):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the sign-off report {report_path} ({error})")
    verdict = report.get("verdict")
    if verdict == "OPEN" and pending is not None:
        items = open_items(report, pending)
        not_signed.extend(items)
        print(f"handoff: {report_path} is OPEN, not signed off at: {', '.join(items)}", flush=True)
    elif verdict != "PASS":
        raise CheckError(f"{report_path} says {verdict}, not PASS")
    inputs = report.get("inputs", {})
    for layout in layout_paths:
        digest = sha256_of(layout)
        # The report names its inputs as the run saw them. The same path comes first; a report whose
        # paths were written from another folder is matched by the layout's folder and file name. An
        # ECO's report also names the frozen start layout, whose folder and file name are the same, so
        # the fallback is taken only when no input has the layout's own path.
        named = [path for path in inputs if os.path.realpath(path) == os.path.realpath(layout)]
        if not named:
            named = [path for path in inputs if os.path.basename(os.path.dirname(path)) == os.path.basename(os.path.dirname(layout))
                     and os.path.basename(path) == os.path.basename(layout)]
        if not layout_paths or not named:
            raise CheckError(f"{report_path} names no {layout}")
        if any(inputs[path] != digest for path in named):
            raise CheckError(f"{report_path} was made on another {layout}")
    print(f"handoff: {report_path} passed on the delivered {', '.join(layout_paths)}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the SHA-256, size and path of every hand-off file.")
    parser.add_argument("--root", required=True, help="hand-off folder the paths are relative to")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--signed", action="append", default=[], metavar="REPORT=LAYOUT,...",
                        help="a sign-off report.json and the layout files that it must have passed on")
    parser.add_argument("--pending", help="a pending list: a run that is OPEN on its rows alone is delivered, and named")
    parser.add_argument("files", nargs="+", help="paths of the delivered files under --root")
    arguments = parser.parse_args()

    # Check that each level's sign-off report belongs to its layout
    not_signed = []
    try:
        pending = read_pending(arguments.pending) if arguments.pending else None
    except OSError as error:
        print(f"handoff: FAIL, cannot read the pending list ({error})")
        return 1
    for entry in arguments.signed:
        report, _, layouts = entry.partition("=")
        try:
            check_report(report, [layout for layout in layouts.split(",") if layout], pending, not_signed)
        except (CheckError, OSError) as error:
            print(f"handoff: FAIL, {error}")
            return 1

    # Check and hash every listed file
    rows = []
    failures = []
    for name in arguments.files:
        path = os.path.join(arguments.root, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
            print(f"handoff: {name} is missing", flush=True)
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"{name} is empty")
            print(f"handoff: {name} is empty", flush=True)
            continue
        rows.append((sha256_of(path), size, name))
        print(f"handoff: {name}, {size} bytes", flush=True)

    # Write nothing unless every view is there
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    if failures:
        print(f"handoff: FAIL, {len(failures)} of {len(arguments.files)} files missing or empty: {'; '.join(failures)}")
        return 1
    try:
        commit = commit_line()
    except CheckError as error:
        print(f"handoff: FAIL, {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("Holm-TWE hand-off\n")
        handle.write(f"commit {commit}\n")
        for item in not_signed:
            handle.write(f"not signed off: {item}\n")
        handle.write("\n")
        handle.write(f"{'sha256':<64}  {'bytes':>12}  path\n")
        for digest, size, name in rows:
            handle.write(f"{digest}  {size:>12}  {name}\n")
    print(f"handoff: PASS, {len(rows)} files in {arguments.out}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
