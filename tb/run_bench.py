#!/usr/bin/env python3
# Top-level bench runner

import argparse
import json
import os
import subprocess
import sys

MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.v"]
RUN_SECONDS = 300


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


# A run passes on exit 0 when its last line before Verilator's report is BENCH PASS and no line fails.
def judge(log_text, code):
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    if code != 0:
        return f"exit code {code}"
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            return line.strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def main():
    parser = argparse.ArgumentParser(description="build the top-level bench on a design.json and run its runs")
    parser.add_argument("--design", required=True, help="design.json whose files and bench section are used")
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a run, replacing the design's list (repeatable)")
    parser.add_argument("--add-run", action="append", default=[],
                        help="plusargs of a run added to the design's list unless it is there (repeatable)")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs")
    args = parser.parse_args()

    # read the design
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = args.run or bench["plusargs"] + [r for r in args.add_run if r not in bench["plusargs"]]
    period_ns = design["clocks"][0]["period_ns"]
    sources = MODELS + design["files"] + bench["files"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"run_bench: FAIL, missing {' '.join(missing)}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # build
    binary = os.path.join(args.out, "obj", "V" + bench["top"])
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--build-jobs", str(args.jobs),
               "--top-module", bench["top"], "-Mdir", os.path.join(args.out, "obj")]
    command += [f"-I{path}" for path in design["inc"] + bench["inc"]] + sources
    print(f"run_bench: building {bench['top']} on {args.design} in {args.out}", flush=True)
    with open(os.path.join(args.out, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    if not built or not os.path.isfile(binary):
        print(f"run_bench: FAIL, the build failed (see {args.out}/build.log)")
        return 1

    # run each in turn
    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        log_path = os.path.join(args.out, f"run.{name}.log")
        print(f"run_bench: run {name}", flush=True)
        try:
            result = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period_ns}"],
                                    capture_output=True, text=True, timeout=RUN_SECONDS)
            text, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as timeout:
            text = timeout.stdout or ""
            if isinstance(text, bytes):
                text = text.decode(errors="replace")
            text, code = text + f"\nrun_bench: stopped after {RUN_SECONDS} s\n", "timeout"
        with open(log_path, "w") as log:
            log.write(text)
        problem = judge(text, code)
        for line in text.splitlines():
            if line.startswith("FIGURE") or "BENCH FAIL" in line:
                print(f"  {line}")
        print(f"{'FAIL' if problem else 'pass'}  {name}{': ' + problem if problem else ''}", flush=True)
        if problem:
            failed.append(name)

    print(f"run_bench: {len(runs) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
