#!/usr/bin/env python3
"""Verdict of one testbench run from its log, as the sign-off bench check reads it.

The simulator prints a summary of its own after the bench's last line, so the
verdict is the last line that starts with BENCH. A run passes only when that
line is BENCH PASS and the log holds no BENCH FAIL, no error and no failed
assertion. A log that can't be read, or has no verdict line, fails.

usage: bench_verdict.py LOG
"""
import re
import sys

FAILURES = re.compile(r"^BENCH FAIL|%Error|\$error|Assertion failed|^ERROR\b|^Error:")


def verdict(lines):
    """Returns (passed, reason) for the lines of one run's log."""
    verdicts = [line.strip() for line in lines if line.startswith("BENCH")]
    if not verdicts:
        return False, "no BENCH verdict line"
    failures = [line.strip() for line in lines if FAILURES.search(line)]
    if failures:
        return False, f"{len(failures)} failure lines, first: {failures[0]}"
    if verdicts[-1] != "BENCH PASS":
        return False, f"last verdict line is '{verdicts[-1]}'"
    return True, "BENCH PASS"


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        with open(argv[1], errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"bench verdict: FAIL, {error}")
        return 1
    passed, reason = verdict(lines)
    print(f"bench verdict: {'PASS' if passed else 'FAIL'}, {reason} ({argv[1]})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
