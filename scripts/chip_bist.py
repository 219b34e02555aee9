#!/usr/bin/env python3
# Bench run on the chip netlists

import argparse
import os
import re
import shlex

from chip_sim import Tally, run_bench, write_file_list

BENCH = "tiller_trk_tb"
MODULE = re.compile(r"^\s*module\s+(\w+)", flags=re.M)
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
    files = write_file_list(args.work, args.include, args.model + args.netlist + args.bench)
    print(f"chip_bist: {len(args.netlist)} netlists, {len(args.model)} models, file list {files}", flush=True)

    # Run the bench
    command = shlex.split(args.simulate) + [f"+test={args.run}"]
    run_bench(TALLY, "chip_bist", args.run, command, os.path.join(args.work, "simulation.log"), args.time_limit)
    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        TALLY.result(False, f"the check stopped: {type(error).__name__}: {error}")
    TALLY.finish()
