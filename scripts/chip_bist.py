#!/usr/bin/env python3
# Bench run on the chip netlists

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

BENCH = "tiller_trk_tb"
NOTE = re.compile(r"^\s*(\d+\.\d+) us  ")
MODULE = re.compile(r"^\s*module\s+(\w+)", flags=re.M)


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


def main():
    parser = argparse.ArgumentParser(description=f"Run one run of {BENCH} on the chip netlists and judge its log.")
    parser.add_argument("--netlist", action="extend", nargs="+", required=True,
                        help="netlists of the top and of every partition")
    parser.add_argument("--model", action="extend", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--bench", action="extend", nargs="+", required=True, help="bench files, package first")
    parser.add_argument("--include", action="append", default=[], help="include folder of the bench")
    parser.add_argument("--run", required=True, help="the bench run, passed as +test=RUN")
    parser.add_argument("--work", required=True, help="folder for files.f and the log")
    parser.add_argument("--simulate", required=True, help=f"command that runs {BENCH} from WORK/files.f")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds the run may take")
    args = parser.parse_args()

    result = TALLY.result
    finish = TALLY.finish

    # Check the inputs
    missing = [path for path in args.model + args.netlist + args.bench if not os.path.isfile(path)]
    if missing:
        for path in missing:
            result(False, f"input file {path} exists")
        finish()

    # Name the modules that each netlist brings
    defined = {}
    for path in args.netlist:
        with open(path, encoding="utf-8", errors="replace") as handle:
            modules = MODULE.findall(handle.read())
        for module in modules:
            defined.setdefault(module, []).append(path)
        print(f"chip_bist: {path} defines {', '.join(modules) or 'no module'}", flush=True)
    twice = sorted(module for module, paths in defined.items() if len(paths) > 1)
    result(bool(defined) and not twice, "every netlist module is defined once"
           + (f" ({', '.join(twice)} more than once)" if twice else ""))

    # Write the file list
    os.makedirs(args.work, exist_ok=True)
    files = os.path.join(args.work, "files.f")
    with open(files, "w", encoding="utf-8") as handle:
        for folder in args.include:
            handle.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in args.model + args.netlist + args.bench:
            handle.write(os.path.abspath(path) + "\n")
    print(f"chip_bist: {len(args.netlist)} netlists, {len(args.model)} models, file list {files}", flush=True)

    # Run the bench
    log_path = os.path.join(args.work, "simulation.log")
    command = shlex.split(args.simulate) + [f"+test={args.run}"]
    print(f"chip_bist: running {' '.join(command)}", flush=True)
    errors = []
    verdict = None
    checks = None
    simulated_us = 0.0
    status = None
    start = time.time()
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                text = line.rstrip()
                note = NOTE.match(text)
                if note:
                    simulated_us = float(note.group(1))
                    print(f"  {text}", flush=True)
                elif text.startswith("ERROR:"):
                    errors.append(text)
                elif text.startswith("checks"):
                    checks = text
                    print(f"  {text}", flush=True)
                elif text in ("BENCH PASS", "BENCH FAIL"):
                    verdict = text
                    print(f"  {text}", flush=True)
                if time.time() - start > args.time_limit:
                    process.kill()
                    print(f"chip_bist: the run went past {args.time_limit} s", flush=True)
                    break
            status = process.wait()
    except OSError as error:
        result(False, f"simulation start: {error}")
        finish()
    elapsed = time.time() - start

    # Judge the run
    ran = status == 0 and verdict is not None
    result(ran, f"run {args.run} ended in {elapsed:.0f} s with exit status {status}, "
           f"{simulated_us:.1f} us simulated (log {log_path})")
    if not ran:
        with open(log_path, encoding="utf-8", errors="replace") as log:
            for line in log.readlines()[-5:]:
                print(f"  | {line.rstrip()}", flush=True)
        finish()
    for error in errors:
        result(False, f"bench: {error}")
    result(verdict == "BENCH PASS" and not errors, f"bench: {verdict}, {checks or 'no check count'}")
    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        TALLY.result(False, f"the check stopped: {type(error).__name__}: {error}")
    TALLY.finish()
