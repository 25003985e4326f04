#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

CHAIN_REPORT = re.compile(r"scan chain (\d+): (\d+) flops")
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xz]+) ([01xz]+)\s*$", re.IGNORECASE)
SCAN_PIN = re.compile(r"\.SCD\s*\(([^()]*)\)")
MIN_OVERLAP = 64


def verdict(label, passed, text):
    print(f"check-scan {label}: {'PASS' if passed else 'FAIL'}, {text}")
    return 0 if passed else 1


def cannot_run(label, text):
    print(f"check-scan {label}: FAIL, {text}")
    return 2


def reported_lengths(path):
    lengths = {}
    for line in path.read_text(errors="replace").splitlines():
        match = CHAIN_REPORT.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def cut_copy(netlist, out):
    """Write a copy of the netlist with the scan input of its middle scan flop left open."""
    text = netlist.read_text()
    pins = list(SCAN_PIN.finditer(text))
    if not pins:
        return None
    pin = pins[len(pins) // 2]
    start = text.rfind(";", 0, pin.start()) + 1
    instance = text[start:pin.start()].split()[1]
    out.write_text(text[:pin.start()] + ".SCD()" + text[pin.end():])
    return instance


def chain_length(scan_in, scan_out, limit):
    """Smallest length at which scan_out repeats scan_in over the rest of the run."""
    cycles = len(scan_in)
    for length in range(1, limit + 1):
        if all(scan_out[cycle] == scan_in[cycle - length + 1] for cycle in range(length - 1, cycles)):
            return length
    return None


def run(command, log, timeout):
    # The simulator runs in its own process group, so that a time-out also
    # ends the compiler and runner processes it starts.
    with log.open("w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a netlist and check the chain lengths.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True,
                        help="placement log with one 'scan chain N: M flops' line a chain")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM"),
                        help="simulator command, to which a file list and +cycles=N are appended")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--cut-one", action="store_true",
                        help="bad input: open one scan connection in a copy, "
                        "and pass only if exactly that chain fails")
    parser.add_argument("--label", default="placed")
    args = parser.parse_args()
    label = args.label

    # INPUTS
    if not args.sim:
        return cannot_run(label, "no simulator command given")
    for path in (args.netlist, args.bench, args.report):
        if not path.is_file():
            return cannot_run(label, f"missing input {path}")

    expected = reported_lengths(args.report)
    if sorted(expected) != list(range(args.chains)):
        return cannot_run(label, f"{args.report} reports chains {sorted(expected)}, "
                          f"not 0 to {args.chains - 1}")

    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.cut_one:
        netlist = args.work / f"cut_{args.netlist.name}"
        instance = cut_copy(args.netlist, netlist)
        if instance is None:
            return cannot_run(label, f"no scan flop in {args.netlist}")

    # Spare flops stand outside the chains, their scan input on their group's tie
    scan_flops = len([net for net in SCAN_PIN.findall(netlist.read_text())
                      if not re.fullmatch(r"\s*\\?spare_g\d+_tie_low\s*", net)])

    # SIMULATION
    cycles = max(expected.values()) + args.extra_cycles
    file_list = args.work / "files.f"
    file_list.write_text(f"{netlist.resolve()}\n{args.bench.resolve()}\n")
    log = args.work / "sim.log"
    command = shlex.split(args.sim) + [str(file_list), f"+cycles={cycles}"]
    (args.work / "sim.cmd").write_text(shlex.join(command) + "\n")
    try:
        returncode = run(command, log, args.timeout)
    except subprocess.TimeoutExpired:
        return cannot_run(label, f"simulation timed out after {args.timeout} s, see {log}")
    except OSError as error:
        return cannot_run(label, f"simulator did not start: {error}")

    scan_in = []
    scan_out = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        match = SHIFT_LINE.match(line)
        if match:
            if int(match.group(1)) != len(scan_in):
                return cannot_run(label, f"shift cycle {match.group(1)} out of order in {log}")
            scan_in.append(match.group(2).lower()[::-1])
            scan_out.append(match.group(3).lower()[::-1])
        elif line.startswith("SHIFT DONE"):
            done = True
    if returncode != 0 or not done or len(scan_in) != cycles:
        return cannot_run(label, f"simulation ended with exit {returncode} after "
                          f"{len(scan_in)} of {cycles} cycles, see {log}")

    # CHAINS
    limit = cycles - MIN_OVERLAP
    found = {}
    for chain in range(args.chains):
        found[chain] = chain_length([bits[chain] for bits in scan_in],
                                    [bits[chain] for bits in scan_out], limit)

    failures = []
    total = sum(expected.values())
    if total != scan_flops:
        failures.append(f"the report's chains hold {total} flops and the netlist has {scan_flops} scan flops")
    for chain in range(args.chains):
        if found[chain] is None:
            failures.append(f"chain {chain} passes no pattern (report {expected[chain]})")
        elif found[chain] != expected[chain]:
            failures.append(f"chain {chain} is {found[chain]} long (report {expected[chain]})")
        print(f"chain {chain}: shifted length {found[chain] or 'none'}, reported {expected[chain]}")

    if args.cut_one:
        broken = [chain for chain in range(args.chains) if found[chain] is None]
        if len(failures) == 1 and len(broken) == 1:
            return verdict(label, True, f"the copy with the scan input of {instance} open was refused, "
                           f"chain {broken[0]} passes no pattern")
        return verdict(label, False, f"the copy with the scan input of {instance} open was not refused "
                       f"as one broken chain: {'; '.join(failures) or 'all chains pass'}")

    if failures:
        return verdict(label, False, "; ".join(failures))
    return verdict(label, True, f"{args.chains} chains, {total} flops, {cycles} shift cycles, "
                   f"lengths as reported")


if __name__ == "__main__":
    sys.exit(main())
