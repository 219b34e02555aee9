#!/usr/bin/env python3
# Armed start write offsets

import argparse
import os
import re
import shlex

from chip_sim import NOTE, Tally, run_bench, write_file_list

BENCH = "tiller_trk_tb"
MONITOR = "tiller_trk_armed_monitor"
MODES = ("memory", "LFSR, secondary from memory")
WRITES = ("CARRIER_FREQ", "CODE_FREQ", "CODE_ADDR", "CONTROL BEAM")
FIRST_OFFSET = -12
OFFSETS = 14
LANDED = re.compile(r"^armed monitor: case (\d+), mode (\d+), write (\d+), target (-?\d+), request at cycle (\d+), "
                    r"(?:strobe at cycle (\d+), landed (-?\d+)|no strobe near it)")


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
    files = write_file_list(args.work, args.include, args.model + args.source + args.bench + [args.monitor])
    print(f"armed_offsets: {len(args.source)} design files, {len(args.model)} models, file list {files}", flush=True)

    # Run the bench with the monitor
    landed = {}

    def watch(text):
        match = LANDED.match(text)
        if match:
            mode, write, target = int(match.group(2)), int(match.group(3)), int(match.group(4))
            offset = int(match.group(7)) if match.group(7) is not None else None
            landed.setdefault((mode, write, target), []).append(offset)
            print(f"  case {match.group(1)}: {MODES[mode]} mode, {WRITES[write]} write, target "
                  f"{offset_name(target)}, landed {offset_name(offset) if offset is not None else 'away from any strobe'}",
                  flush=True)
            return True
        return bool(NOTE.match(text)) and " case " in f" {text} "

    command = shlex.split(args.simulate) + ["+test=armed"] + args.plusarg
    run_bench(TALLY, "armed_offsets", "armed", command, os.path.join(args.work, "simulation.log"), args.time_limit,
              watch)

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
