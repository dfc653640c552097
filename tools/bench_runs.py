#!/usr/bin/env python3
# Bench runs of a design file or of a sign-off configuration's extra benches

import json
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bench_runs.py designs/NAME.json | signoff/NAME.toml")
    path = sys.argv[1]
    if path.endswith('.json'):
        with open(path) as handle:
            benches = [json.load(handle)['bench']]
    else:
        with open(path, 'rb') as handle:
            benches = tomllib.load(handle).get('extra_bench', [])

    # One line a run: the bench's top, then its plusargs
    for bench in benches:
        for plusargs in bench.get('plusargs') or ['']:
            print(f"{bench['top']} {plusargs}".rstrip())


if __name__ == '__main__':
    main()
