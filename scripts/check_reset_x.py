#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

UNKNOWN_LINE = re.compile(r"^UNKNOWN (\S+) = \S+ at ([\d.]+) ns")
RESULT_LINE = re.compile(r"^RESET_X (PASS|FAIL): (.*)$")
DATA_LINE = re.compile(r"^  (\w+): (\d+) of (\d+) bits unknown")


def report(label, passed, text, code=None):
    print(f"check-reset-x {label}: {'PASS' if passed else 'FAIL'}, {text}")
    if code is not None:
        return code
    return 0 if passed else 1


def source_files(args):
    if args.netlist:
        return [args.netlist]
    design = json.loads(args.design.read_text())
    root = args.design.parent
    files = [root / name for name in design["files"]]
    for replacement in args.replace:
        original, _, substitute = replacement.partition("=")
        target = root / original
        if target not in files:
            raise ValueError(f"{original} is not a file of {args.design}")
        files[files.index(target)] = Path(substitute)
    return files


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
        description="Four-state reset check: no control output of the top may be unknown after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", type=Path, help="design.json, for the RTL")
    source.add_argument("--netlist", type=Path)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of one RTL file")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sim", default=os.environ.get("RESET_X_SIM"),
                        help="simulator command, to which a file list is appended")
    parser.add_argument("--label", default="rtl")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-unknown", metavar="OUTPUT",
                        help="bad input: pass only if the check fails with OUTPUT unknown")
    args = parser.parse_args()
    label = args.label

    # INPUTS
    if not args.sim:
        return report(label, False, "no simulator command given", 2)
    try:
        files = source_files(args) + [args.bench]
    except (OSError, ValueError, KeyError) as error:
        return report(label, False, f"no source list: {error}", 2)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return report(label, False, f"missing input {' '.join(missing)}", 2)

    # SIMULATION
    args.work.mkdir(parents=True, exist_ok=True)
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))
    log = args.work / "sim.log"
    command = shlex.split(args.sim) + [str(file_list)]
    (args.work / "sim.cmd").write_text(shlex.join(command) + "\n")
    try:
        returncode = run(command, log, args.timeout)
    except subprocess.TimeoutExpired:
        return report(label, False, f"simulation timed out after {args.timeout} s, see {log}", 2)
    except OSError as error:
        return report(label, False, f"simulator did not start: {error}", 2)

    unknown = {}
    outcome = None
    data_unknown = []
    for line in log.read_text(errors="replace").splitlines():
        if match := UNKNOWN_LINE.match(line):
            unknown.setdefault(match.group(1), float(match.group(2)))
        elif match := DATA_LINE.match(line):
            if int(match.group(2)):
                data_unknown.append(f"{match.group(1)} {match.group(2)}/{match.group(3)}")
        elif match := RESULT_LINE.match(line):
            outcome = match.group(1), match.group(2)

    # VERDICT
    if outcome is None or (outcome[0] == "PASS" and (returncode != 0 or unknown)):
        return report(label, False, f"simulation ended with exit {returncode} and no consistent result, "
                      f"see {log}", 2)
    for name in unknown:
        print(f"unknown after reset: {name} from {unknown[name]:.1f} ns")
    data_text = "data outputs known" if not data_unknown else \
        "unknown data bits at the end: " + ", ".join(data_unknown)

    if args.expect_unknown:
        if outcome[0] == "FAIL" and args.expect_unknown in unknown:
            return report(label, True, f"the bad input was refused with {args.expect_unknown} unknown "
                          f"from {unknown[args.expect_unknown]:.1f} ns")
        return report(label, False, f"the bad input was not refused on {args.expect_unknown} "
                      f"({outcome[0]}: {outcome[1]})")

    if outcome[0] == "PASS":
        return report(label, True, f"{outcome[1]}; {data_text}")
    names = ", ".join(sorted(unknown))
    return report(label, False, f"{outcome[1]} ({names}); {data_text}")


if __name__ == "__main__":
    sys.exit(main())
