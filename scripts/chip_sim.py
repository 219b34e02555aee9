# Chip bench runs

import os
import re
import subprocess
import sys
import time

NOTE = re.compile(r"^\s*(\d+\.\d+) us  ")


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


def write_file_list(work, includes, paths):
    """Write WORK/files.f with the include folders and the files, and return its path."""
    os.makedirs(work, exist_ok=True)
    files = os.path.join(work, "files.f")
    with open(files, "w", encoding="utf-8") as handle:
        for folder in includes:
            handle.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in paths:
            handle.write(os.path.abspath(path) + "\n")
    return files


def run_bench(tally, prefix, run, command, log_path, time_limit, watch=None):
    """Run the bench, keep its log and judge its verdict. A line that watch
    takes is left to it. The tally finishes when the run does not end."""
    print(f"{prefix}: running {' '.join(command)}", flush=True)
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
                if watch is not None and watch(text):
                    pass
                elif note:
                    print(f"  {text}", flush=True)
                elif text.startswith("ERROR:"):
                    errors.append(text)
                elif text.startswith("checks"):
                    checks = text
                    print(f"  {text}", flush=True)
                elif text in ("BENCH PASS", "BENCH FAIL"):
                    verdict = text
                    print(f"  {text}", flush=True)
                if time.time() - start > time_limit:
                    process.kill()
                    print(f"{prefix}: the run went past {time_limit} s", flush=True)
                    break
            status = process.wait()
    except OSError as error:
        tally.result(False, f"simulation start: {error}")
        tally.finish()
    elapsed = time.time() - start

    # Judge the run
    ran = status == 0 and verdict is not None
    tally.result(ran, f"run {run} ended in {elapsed:.0f} s with exit status {status}, "
                 f"{simulated_us:.1f} us simulated (log {log_path})")
    if not ran:
        with open(log_path, encoding="utf-8", errors="replace") as log:
            for line in log.readlines()[-5:]:
                print(f"  | {line.rstrip()}", flush=True)
        tally.finish()
    for error in errors:
        tally.result(False, f"bench: {error}")
    tally.result(verdict == "BENCH PASS" and not errors, f"bench: {verdict}, {checks or 'no check count'}")
