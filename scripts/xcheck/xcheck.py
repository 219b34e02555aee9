#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

BENCH = "xcheck_tb"
SIGNAL = re.compile(r"xcheck: signal (\S+) unknown (\d+) of (\d+) after release, first at (\S+) ns, "
                    r"(\d+) of (\d+) in reset")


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
START = re.compile(r"xcheck: start state unknown in (\d+) of (\d+) samples")


SCAN_OUTPUTS = ("irq", "epoch", "spi_miso")


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset check in each mode.")
    parser.add_argument("--source", action="extend", nargs="+", required=True,
                        help="RTL or netlist files of the chip")
    parser.add_argument("--model", action="extend", nargs="+", default=[], help="PDK cell models")
    parser.add_argument("--bench", required=True, help="the bench file")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME:TEST_MODE:SCAN_EN",
                        help="one run, repeated")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the release")
    parser.add_argument("--reset-ns", type=float, default=30.0,
                        help="length of the rst_n pulse, the minimum of the interface specification")
    parser.add_argument("--work", required=True, help="folder for files.f and the logs")
    parser.add_argument("--simulate", required=True, help=f"command that runs the bench {BENCH} from WORK/files.f")
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds each run may take")
    parser.add_argument("--strict-reset", action="store_true",
                        help="also fail on an unknown value while rst_n is low")
    args = parser.parse_args()

    result = TALLY.result
    finish = TALLY.finish

    # Write the file list
    missing = [path for path in args.model + args.source + [args.bench] if not os.path.isfile(path)]
    if missing:
        for path in missing:
            result(False, f"input file {path} exists")
        finish()
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "files.f"), "w", encoding="utf-8") as handle:
        for path in args.model + args.source + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"xcheck: {len(args.source)} design files, {len(args.model)} cell models", flush=True)

    # Run each mode from an unknown start
    for item in args.mode:
        name, test_mode, scan_en = item.split(":")
        log_path = os.path.join(args.work, f"{name}.log")
        command = shlex.split(args.simulate) + [
            f"+test_mode={test_mode}", f"+scan_en={scan_en}", f"+cycles={args.cycles}",
            f"+reset_ns={args.reset_ns}"]
        print(f"xcheck: mode {name}: {' '.join(command)}", flush=True)
        start = time.time()
        signals = {}
        start_unknown = None
        done = False
        status = None
        try:
            with open(log_path, "w", encoding="utf-8") as log:
                process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                for line in process.stdout:
                    log.write(line)
                    match = SIGNAL.match(line)
                    if match:
                        signals[match.group(1)] = match.groups()[1:]
                    elif START.match(line):
                        start_unknown = int(START.match(line).group(1))
                    elif line.startswith("xcheck: bench done"):
                        done = True
                    elif line.startswith("xcheck:"):
                        print(f"  {line.rstrip()}", flush=True)
                    if time.time() - start > args.time_limit:
                        process.kill()
                        print(f"xcheck: mode {name} ran past {args.time_limit} s", flush=True)
                        break
                status = process.wait()
        except OSError as error:
            result(False, f"mode {name}: simulation start: {error}")
            continue
        elapsed = time.time() - start
        ran = status == 0 and done and bool(signals)
        result(ran, f"mode {name}: simulation finished in {elapsed:.0f} s with exit status {status}"
               f" (log {log_path})")
        if not ran:
            with open(log_path, encoding="utf-8", errors="replace") as log:
                for line in log.readlines()[-5:]:
                    print(f"  | {line.rstrip()}", flush=True)
            continue

        # A run that never shows an unknown value proves nothing
        result(bool(start_unknown), f"mode {name}: {start_unknown or 0} unknown samples before the reset, "
               "so the run starts from an unknown state")

        # Judge each watched signal
        # In test mode the three output pads carry the scan chains' last flops,
        # which capture SRAM data that no read has defined, so they are test
        # data there and not control outputs.
        for signal, (after, samples, first, in_reset, reset_samples) in sorted(signals.items()):
            if test_mode == "1" and signal in SCAN_OUTPUTS:
                print(f"xcheck: mode {name}: {signal} carries scan data in test mode and is not judged", flush=True)
                continue
            after = int(after)
            in_reset = int(in_reset)
            ok = after == 0 and int(samples) >= args.cycles and (in_reset == 0 or not args.strict_reset)
            detail = f"{after} of {samples} samples unknown after the release"
            if after:
                detail += f", the first {float(first):.1f} ns after it"
            if in_reset:
                detail += f", {in_reset} of {reset_samples} unknown while rst_n is low"
            result(ok, f"mode {name}: {signal}: {detail}")
    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        TALLY.result(False, f"the check stopped: {type(error).__name__}: {error}")
    TALLY.finish()
