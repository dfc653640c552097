#!/usr/bin/env python3
# Netlist and chain lengths for the scan shift bench

import argparse
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(\s*\)\s*;\s*$")
SCAN_FLOP = re.compile(r"^\s*(SDF\S+)\s+(\\\S+|\S+)\s*\(")
TRACED_CHAIN = re.compile(r"chain (\d+) runs from scan_in\[(\d+)\] to scan_out\[(\d+)\] through (\d+) flops")
STITCHED_CHAIN = re.compile(r"^scan: chain (\d+) on \S+ holds (\d+) flops")


class CheckError(Exception):
    pass


def read_chain_lengths(log_path):
    lengths = {}
    with open(log_path) as handle:
        for line in handle:
            traced = TRACED_CHAIN.search(line)
            stitched = STITCHED_CHAIN.search(line)
            if traced:
                chain, port_in, port_out, flops = (int(value) for value in traced.groups())
                if chain != port_in or chain != port_out:
                    raise CheckError(f"{log_path}: chain {chain} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                lengths[chain] = flops
            elif stitched:
                lengths[int(stitched.group(1))] = int(stitched.group(2))
    if not lengths:
        raise CheckError(f"{log_path}: no chain lengths")
    return lengths


def read_faults(path):
    faults = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("invert", "tie0", "bypass") or not words[1].isdigit():
                raise CheckError(f"{path}:{number}: expected 'invert|tie0|bypass FLOP_INDEX'")
            faults[int(words[1])] = words[0]
    if not faults:
        raise CheckError(f"{path}: no fault")
    return faults


def apply_fault(statement, kind, index):
    # Rewire the flop's scan input
    match = re.search(r"\.SI\(\s*([^)]+?)\s*\)", statement)
    if not match:
        raise CheckError(f"scan flop {index} has no SI connection")
    net = match.group(1)
    if kind == "tie0":
        return statement[:match.start(1)] + "1'b0" + statement[match.end(1):], ""
    if kind == "invert":
        inverted = f"scan_fault_{index}"
        extra = (f" wire {inverted};\n"
                 f" INVx1_ASAP7_75t_R scan_fault_inverter_{index} (.A({net}),\n    .Y({inverted}));\n")
        return statement[:match.start(1)] + inverted + statement[match.end(1):], extra

    # Route the scan input past the flop, which shortens its chain by one
    # An inverter stands in for the flop's inverting output, so only the length changes and not the inversion.
    output = re.search(r"\.QN\(\s*([^)]+?)\s*\)", statement)
    bypass = f"scan_fault_{index}"
    rewired = statement[:output.start(1)] + bypass + statement[output.end(1):]
    extra = f" wire {bypass};\n INVx1_ASAP7_75t_R scan_fault_bypass_{index} (.A({net}),\n    .Y({output.group(1)}));\n"
    return rewired, extra


def prepare(netlist_path, out_path, faults):
    with open(netlist_path) as handle:
        lines = handle.readlines()
    kept = []
    extra = []
    flops = 0
    dropped = 0
    applied = 0
    statement = []
    for line in lines:
        if PHYSICAL_ONLY.match(line):
            dropped += 1
            continue
        if statement or SCAN_FLOP.match(line):
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if flops in faults:
                text, added = apply_fault(text, faults[flops], flops)
                extra.append(added)
                applied += 1
                print(f"scan: flop {flops} ({SCAN_FLOP.match(text).group(2)}) gets fault {faults[flops]}", flush=True)
            flops += 1
            kept.append(text)
            continue
        if line.strip() == "endmodule":
            kept.extend(extra)
            extra = []
        kept.append(line)
    if applied != len(faults):
        raise CheckError(f"{netlist_path}: {len(faults) - applied} faults name no scan flop of {flops}")
    if flops == 0:
        raise CheckError(f"{netlist_path}: no scan flops")
    with open(out_path, "w") as handle:
        handle.writelines(kept)
    print(f"scan: {out_path} holds {flops} scan flops, {dropped} fill and tap cells left out", flush=True)
    return flops


def main():
    parser = argparse.ArgumentParser(description="Writes the netlist and chain lengths that the scan shift bench reads.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="layout log with the level's own chains")
    parser.add_argument("--chains", type=int, default=5, help="scan ports of the level")
    parser.add_argument("--lane-log", help="layout log of the lane, whose chains the level's lanes carry")
    parser.add_argument("--lanes", type=int, default=0, help="lane instances, lane k on chains from 5k")
    parser.add_argument("--fault", help="file of faults to put into the chains")
    parser.add_argument("--out", required=True, help="folder for netlist.v and chains.f")
    arguments = parser.parse_args()

    try:
        lengths = read_chain_lengths(arguments.log)
        own_flops = sum(lengths.values())
        if arguments.lanes:
            lane_lengths = read_chain_lengths(arguments.lane_log)
            for lane in range(arguments.lanes):
                for chain, length in lane_lengths.items():
                    if lane * len(lane_lengths) + chain in lengths:
                        raise CheckError(f"chain {lane * len(lane_lengths) + chain} is both the level's and lane {lane}'s")
                    lengths[lane * len(lane_lengths) + chain] = length
        missing = [str(chain) for chain in range(arguments.chains) if chain not in lengths]
        if missing:
            raise CheckError(f"no length for chain {', '.join(missing)}")
        if len(lengths) != arguments.chains:
            raise CheckError(f"lengths for {len(lengths)} chains, the level has {arguments.chains}")
        faults = read_faults(arguments.fault) if arguments.fault else {}
        os.makedirs(arguments.out, exist_ok=True)
        flops = prepare(arguments.netlist, os.path.join(arguments.out, "netlist.v"), faults)
    except (CheckError, OSError) as error:
        print(f"scan: FAIL, {error}")
        return 1

    # Compare the flop count with the level's own chains
    if own_flops != flops:
        print(f"scan: FAIL, the chains in {arguments.log} hold {own_flops} flops, the netlist has {flops} scan flops")
        return 1
    with open(os.path.join(arguments.out, "chains.f"), "w") as handle:
        for chain in range(arguments.chains):
            handle.write(f"+chain_length{chain}={lengths[chain]}\n")
            print(f"scan: chain {chain} has {lengths[chain]} flops, so it {'inverts' if lengths[chain] % 2 else 'keeps'} the pattern", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
