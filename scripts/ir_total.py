#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def read_drops(path, level, rails):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{level}: no readable sign-off report ({error})")
    if report.get("name") != level and report.get("top") != level:
        raise CheckError(f"{path} is the report of {report.get('name')}, not of {level}")

    # Take the ir items
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{level}: the ir check did not run in {path} (verdict {report.get('verdict')})")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{level}: the ir check ended as {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise CheckError(f"{level}: unreadable ir item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))

    # Every rail must be there
    missing = [rail for rail in rails if rail not in drops]
    if missing:
        raise CheckError(f"{level}: no drop for {', '.join(missing)} in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Adds each rail's static drop over the levels, scales it and judges it.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT",
                        help="a level's sign-off report.json, once per level")
    parser.add_argument("--rails", default="VDD,VSS", help="supply nets that every level must report")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the power virus's power")
    parser.add_argument("--limit", type=float, default=3.0, help="largest scaled drop per rail in percent")
    arguments = parser.parse_args()
    rails = [rail for rail in arguments.rails.split(",") if rail]

    # Read each level
    levels = {}
    failures = []
    for entry in arguments.level:
        if "=" not in entry:
            print(f"ir: FAIL, --level {entry}: expected NAME=REPORT")
            return 1
        level, path = entry.split("=", 1)
        print(f"ir: reading {level} from {path}", flush=True)
        try:
            levels[level] = read_drops(path, level, rails)
        except CheckError as error:
            failures.append(str(error))
            print(f"ir: {error}", flush=True)
            continue
        for rail in rails:
            print(f"ir: {level} {rail} {levels[level][rail]:.4f}%", flush=True)
    if failures:
        print(f"ir: FAIL, {len(failures)} of {len(arguments.level)} levels unreadable, no total can be formed")
        return 1

    # Add the levels on each rail
    worst = 0.0
    for rail in rails:
        total = sum(drops[rail] for drops in levels.values()) * arguments.scale
        worst = max(worst, total)
        verdict = "pass" if total <= arguments.limit else "over"
        print(f"ir: {rail} ({' + '.join(f'{drops[rail]:.4f}' for drops in levels.values())}) x {arguments.scale:g}"
              f" = {total:.4f}% (at most {arguments.limit:g}%), {verdict}")
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print(f"ir: {verdict}, worst rail {worst:.4f}% at {arguments.scale:g} times the power virus's power (at most {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
