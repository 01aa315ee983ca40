#!/usr/bin/env python3
# ============================================================================
# run_models.py   Builds and checks the Murphi models with rumur
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
TIME_LIMIT = 300

# name, model, constant changes, expected failure text
VARIANTS = [
    ("quiet_zero",        "gre_messages", {"QUIET_ENFORCED": "0"},
     "committed data from another read"),
    ("quiet_lifetime",    "gre_messages", {"QUIET_MARGIN": "0"},
     "committed data from another read"),
    ("quiet_restarts",    "gre_messages", {"QUIET_KEEPS_EARLIER": "0"},
     "committed data from another read"),
    ("quiet_ends_early",  "gre_messages", {"QUIET_KEEPS_ENDED": "0"},
     "committed data from another read"),
    ("timer_runs_on",     "gre_messages", {"TIMER_STOPS_AT_MATCH": "0"},
     "frame goes on for a released tag"),
    ("lifetime_from_mac", "gre_messages", {"LIFETIME_FROM_ALLOC": "0"},
     "committed data from another read"),
    ("parser_no_resync",  "gre_messages", {"PARSER_RESYNC": "0"},
     "payload or frame end without a header"),
    ("core_quiet_short",  "gre_messages", {"CORE_RESET_QUIET": "1"},
     "committed data from another read"),
    ("duplicate_response", "gre_messages", {"DUPLICATES": "1"},
     "committed data from another read"),
    ("no_grant_mask",     "gre_pipeline", {"MASK_ROUND_TRIP": "0"},
     "granted partition has a waiting beat"),
    ("no_arrival_booking", "gre_pipeline", {"RESERVE_ARRIVAL": "0"},
     "merge inputs not one-hot"),
    ("read_on_steal",     "gre_pipeline", {"SKIP_READ_ON_STEAL": "0"},
     "bank read and written in one cycle"),
]


def set_constants(text, constants):
    for name, value in constants.items():
        pattern = re.compile(r"^(\s*%s\s*:\s*)[^;]+;" % name, re.MULTILINE)
        text, count = pattern.subn(r"\g<1>%s;" % value, text)
        if count != 1:
            sys.exit("constant %s not found once" % name)
    return text


def build(source, build_dir, name, threads):
    model = os.path.join(build_dir, name + ".m")
    program = os.path.join(build_dir, name)
    with open(model, "w") as handle:
        handle.write(source)
    subprocess.run(["rumur", "--deadlock-detection", "stuck",
                    "--threads", str(threads), "--colour", "off",
                    "--pack-state", "off",
                    "--output", program + ".c", model], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", program, program + ".c",
                    "-lpthread"], check=True)
    return program


def check(program, log):
    start = time.monotonic()
    try:
        result = subprocess.run([program], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT)
        output = result.stdout
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace")
        timed_out = True
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(output)
    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    failure = re.search(r"error trace for the error:\s*\n\s*\n\s*(.*)", output)
    return {
        "passed": not timed_out and "No error found." in output,
        "timed_out": timed_out,
        "states": int(states.group(1)) if states else None,
        "rules": int(states.group(2)) if states else None,
        "seconds": seconds,
        "failure": failure.group(1).strip() if failure else "",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(MODEL_DIR, "..", "build", "model"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--variants", action="store_true",
                        help="check that each broken rule gives its counterexample")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        sys.exit("rumur not found (apt-get install rumur)")
    os.makedirs(args.build, exist_ok=True)

    jobs = []
    if args.variants:
        for name, model, constants, expected in VARIANTS:
            if not args.names or name in args.names:
                jobs.append((name, model, constants, expected))
    else:
        for model in ("gre_messages", "gre_pipeline"):
            if not args.names or model in args.names:
                jobs.append((model, model, {}, None))

    failures = 0
    for name, model, constants, expected in jobs:
        with open(os.path.join(MODEL_DIR, model + ".m")) as handle:
            source = set_constants(handle.read(), constants)
        program = build(source, args.build, name, args.threads)
        result = check(program, os.path.join(args.build, name + ".log"))
        if expected is None:
            good = result["passed"]
            verdict = "pass" if good else "FAIL"
        else:
            good = not result["timed_out"] and expected in result["failure"]
            verdict = "counterexample" if good else "FAIL"
        if result["timed_out"]:
            verdict += " (time limit %d s)" % TIME_LIMIT
        print("%-20s %-16s %10s states %8.1f s  %s" % (
            name, verdict, result["states"], result["seconds"], result["failure"]))
        failures += 0 if good else 1

    print("%d passed, %d failed" % (len(jobs) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
