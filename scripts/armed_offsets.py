#!/usr/bin/env python3
# Armed start write offsets

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

BENCH = "tiller_trk_tb"
MONITOR = "tiller_trk_armed_monitor"
MODES = ("memory", "LFSR, secondary from memory")
WRITES = ("CARRIER_FREQ", "CODE_FREQ", "CODE_ADDR", "CONTROL BEAM")
FIRST_OFFSET = -12
OFFSETS = 14
NOTE = re.compile(r"^\s*(\d+\.\d+) us  ")
LANDED = re.compile(r"^armed monitor: case (\d+), mode (\d+), write (\d+), target (-?\d+), request at cycle (\d+), "
                    r"(?:strobe at cycle (\d+), landed (-?\d+)|no strobe near it)")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {message}", flush=True)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(0 if self.failed == 0 and self.passed > 0 else 1)


TALLY = Tally()


def offset_name(offset):
    return f"t{offset:+d}" if offset else "t+0"


def main():
    parser = argparse.ArgumentParser(description=f"Run the armed run of {BENCH} with {MONITOR} beside it and "
                                     "check that every timed write reached the partition at its target offset.")
    parser.add_argument("--source", action="extend", nargs="+", required=True,
                        help="RTL files, or the netlists of the top and of the partition")
    parser.add_argument("--model", action="extend", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--bench", action="extend", nargs="+", required=True, help="bench files, package first")
    parser.add_argument("--monitor", required=True, help=f"file of {MONITOR}")
    parser.add_argument("--include", action="append", default=[], help="include folder of the bench")
    parser.add_argument("--plusarg", action="append", default=[], help="further plusarg of the run")
    parser.add_argument("--work", required=True, help="folder for files.f and the log")
    parser.add_argument("--simulate", required=True, help=f"command that runs {BENCH} and {MONITOR} from WORK/files.f")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds the run may take")
    args = parser.parse_args()

    result = TALLY.result
    finish = TALLY.finish

    # Check the inputs
    missing = [path for path in args.model + args.source + args.bench + [args.monitor] if not os.path.isfile(path)]
    if missing:
        for path in missing:
            result(False, f"input file {path} exists")
        finish()

    # Write the file list
    os.makedirs(args.work, exist_ok=True)
    files = os.path.join(args.work, "files.f")
    with open(files, "w", encoding="utf-8") as handle:
        for folder in args.include:
            handle.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in args.model + args.source + args.bench + [args.monitor]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"armed_offsets: {len(args.source)} design files, {len(args.model)} models, file list {files}", flush=True)

    # Run the bench with the monitor
    log_path = os.path.join(args.work, "simulation.log")
    command = shlex.split(args.simulate) + ["+test=armed"] + args.plusarg
    print(f"armed_offsets: running {' '.join(command)}", flush=True)
    errors = []
    verdict = None
    landed = {}
    simulated_us = 0.0
    status = None
    start = time.time()
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                text = line.rstrip()
                match = LANDED.match(text)
                note = NOTE.match(text)
                if match:
                    mode, write, target = int(match.group(2)), int(match.group(3)), int(match.group(4))
                    offset = int(match.group(7)) if match.group(7) is not None else None
                    landed.setdefault((mode, write, target), []).append(offset)
                    print(f"  case {match.group(1)}: {MODES[mode]} mode, {WRITES[write]} write, target "
                          f"{offset_name(target)}, landed {offset_name(offset) if offset is not None else 'away from any strobe'}",
                          flush=True)
                elif note:
                    simulated_us = float(note.group(1))
                    if " case " not in f" {text} ":
                        print(f"  {text}", flush=True)
                elif text.startswith("ERROR:"):
                    errors.append(text)
                elif text in ("BENCH PASS", "BENCH FAIL"):
                    verdict = text
                    print(f"  {text}", flush=True)
                if time.time() - start > args.time_limit:
                    process.kill()
                    print(f"armed_offsets: the run went past {args.time_limit} s", flush=True)
                    break
            status = process.wait()
    except OSError as error:
        result(False, f"simulation start: {error}")
        finish()
    elapsed = time.time() - start

    # Judge the run
    ran = status == 0 and verdict is not None
    result(ran, f"run armed ended in {elapsed:.0f} s with exit status {status}, "
           f"{simulated_us:.1f} us simulated (log {log_path})")
    if not ran:
        with open(log_path, encoding="utf-8", errors="replace") as log:
            for line in log.readlines()[-5:]:
                print(f"  | {line.rstrip()}", flush=True)
        finish()
    for error in errors:
        result(False, f"bench: {error}")
    result(verdict == "BENCH PASS" and not errors, f"bench: {verdict}")

    # Match every planned write and offset with the offset that the monitor saw
    hits = 0
    for mode, mode_name in enumerate(MODES):
        for write, write_name in enumerate(WRITES):
            missed = []
            for target in range(FIRST_OFFSET, FIRST_OFFSET + OFFSETS):
                seen = landed.pop((mode, write, target), [])
                if seen == [target]:
                    hits += 1
                elif not seen:
                    missed.append(f"{offset_name(target)} not seen")
                else:
                    found = ", ".join(offset_name(offset) if offset is not None else "none" for offset in seen)
                    missed.append(f"{offset_name(target)} landed at {found}")
            result(not missed, f"{mode_name} mode, {write_name} write: "
                   + (f"{OFFSETS} offsets from {offset_name(FIRST_OFFSET)} to "
                      f"{offset_name(FIRST_OFFSET + OFFSETS - 1)} hit" if not missed
                      else f"missed {'; '.join(missed)}"))
    for (mode, write, target), seen in sorted(landed.items()):
        result(False, f"unplanned write reported: mode {mode}, write {write}, target {target}")
    planned = len(MODES) * len(WRITES) * OFFSETS
    result(hits == planned, f"{hits} of {planned} writes landed at their target offsets")
    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        TALLY.result(False, f"the check stopped: {type(error).__name__}: {error}")
    TALLY.finish()
