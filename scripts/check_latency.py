#!/usr/bin/env python3
# Lane latency from the bench logs

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE lane_max_latency (\S+)\s*$")


def read_latency(path):
    latencies = []
    passed = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("BENCH FAIL"):
                raise ValueError("the bench run failed")
            if line.startswith("BENCH PASS"):
                passed = True
            match = FIGURE.match(line)
            if match:
                try:
                    latencies.append(int(match.group(1)))
                except ValueError:
                    raise ValueError(f"unreadable figure line: {line.strip()}")
    if not passed:
        raise ValueError("the bench run did not end with BENCH PASS")
    if not latencies:
        raise ValueError("no FIGURE lane_max_latency line")
    return max(latencies)


def main():
    parser = argparse.ArgumentParser(description="Reads FIGURE lane_max_latency from lane bench logs and judges it.")
    parser.add_argument("logs", nargs="+", help="logs of lane bench runs that print the figure")
    parser.add_argument("--limit", type=int, default=7, help="largest latency in cycles")
    arguments = parser.parse_args()

    # Read each run's figure
    worst = None
    for path in arguments.logs:
        try:
            latency = read_latency(path)
        except (OSError, ValueError) as error:
            print(f"latency: FAIL, {path}: {error}")
            return 1
        print(f"latency: {path}: at most {latency} cycles", flush=True)
        worst = latency if worst is None else max(worst, latency)

    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print(f"latency: {verdict}, tile-buffer beat to out_push at most {worst} cycles over {len(arguments.logs)} runs"
          f" (at most {arguments.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
