#!/usr/bin/env python3

import re
import sys
from pathlib import Path

LEVEL_BITS = 0x1F00
REFRESH_BIT = 0x2

ERROR = re.compile(r"^ERROR at [0-9.]+ ns: (.*)$")
KIND = re.compile(r"^(\d+) errors in all of the kind: (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL: (\d+) errors)$")
CTRL_READ = re.compile(r"^CTRL read ([0-9a-f]{8}), expected ([0-9a-f]{8})$")
CTRL_EXPECT = re.compile(r"^.*: register 0 read \d+ \(([0-9a-f]{8})\), expected (\d+)$")
STATUS_READ = re.compile(r"^STATUS read ([0-9a-f]{8}), only bit 0 is defined$")


def kind_of(message):
    return re.sub(r"[0-9]", "", message)


def ctrl_pair(message):
    match = CTRL_READ.match(message)
    if match:
        return int(match.group(1), 16), int(match.group(2), 16)
    match = CTRL_EXPECT.match(message)
    if match:
        return int(match.group(1), 16), int(match.group(2))
    return None


# the locked testbench on A1's RTL: CTRL reads with bits 12:8 set, STATUS reads with bit 1 set
def allowed_locked(message):
    pair = ctrl_pair(message)
    if pair:
        read, expected = pair
        return read & LEVEL_BITS != 0 and read & ~LEVEL_BITS == expected
    match = STATUS_READ.match(message)
    if match:
        read = int(match.group(1), 16)
        return read & REFRESH_BIT != 0 and read & ~0x3 == 0
    return False


# A1's testbench on the RTL without the flag: the refresh checks and CTRL reads without bits 12:8
def allowed_base(message):
    if message.startswith("refresh: ") or message.startswith("STATUS.REFRESH read "):
        return True
    pair = ctrl_pair(message)
    if pair:
        read, expected = pair
        return expected & LEVEL_BITS != 0 and read == expected & ~LEVEL_BITS
    return False


# kinds of errors past the three printed of each, judged by their text without digits
def allowed_kind_locked(kind):
    return bool(re.match(r"^CTRL read [a-f]*, expected [a-f]*$", kind)
                or kind == "STATUS read , only bit  is defined")


def allowed_kind_base(kind):
    return (kind.startswith("refresh: ") or kind.startswith("STATUS.REFRESH read ")
            or bool(re.match(r"^CTRL read [a-f]*, expected [a-f]*$", kind)))


def judge(path, allowed, allowed_kind):
    name = path.stem
    lines = [line.rstrip("\n") for line in path.open(errors="replace")]
    body = [line for line in lines if not line.startswith("- ")]
    problems = []
    printed = {}
    totals = {}
    messages = []

    for line in lines:
        if line.startswith("%Error"):
            problems.append(f"{name}: simulator error: {line}")
        match = ERROR.match(line)
        if match:
            message = match.group(1)
            messages.append(message)
            printed[kind_of(message)] = printed.get(kind_of(message), 0) + 1
            if not allowed(message):
                problems.append(f"{name}: {message}")
        match = KIND.match(line)
        if match:
            totals[match.group(2)] = int(match.group(1))
            if not allowed_kind(match.group(2)):
                problems.append(f"{name}: {match.group(1)} errors of the kind: {match.group(2)}")

    verdict = VERDICT.match(body[-1]) if body else None
    if not verdict:
        problems.append(f"{name}: no BENCH PASS or BENCH FAIL on the last line")
        return False, messages, problems
    if verdict.group(1) == "PASS":
        if messages:
            problems.append(f"{name}: BENCH PASS after error lines")
        return False, messages, problems

    counted = sum(totals.get(kind, count) for kind, count in printed.items())
    if counted != int(verdict.group(2)):
        problems.append(f"{name}: BENCH FAIL gives {verdict.group(2)} errors, the log accounts for {counted}")
    return True, messages, problems


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("locked", "base"):
        print("usage: a1_failures.py locked|base LOG...")
        return 2
    mode = sys.argv[1]
    allowed = allowed_locked if mode == "locked" else allowed_base
    allowed_kind = allowed_kind_locked if mode == "locked" else allowed_kind_base

    failed_runs = 0
    problems = []
    for log in sys.argv[2:]:
        path = Path(log)
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        failed, messages, run_problems = judge(path, allowed, allowed_kind)
        problems += run_problems
        failed_runs += failed
        if not messages:
            print(f"{path.stem}: no failure")
            continue
        print(f"{path.stem}: {len(messages)} failure lines")
        for message in messages:
            print(f"    {message}")

    if failed_runs == 0:
        problems.append("no run failed")
    for problem in problems:
        print(f"NOT ALLOWED {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
