#!/usr/bin/env python3
import re
import sys

# The bound that doc/interface.rst gives for LOW_WATER
BOUND = 14


def parse_result(text):
    words = text.split()
    if len(words) % 2:
        return None
    try:
        return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    except ValueError:
        return None


def read(path, runs, underran, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append("%s: %s" % (path, error.strerror))
        return 0
    expected = None
    cases = set()
    count = 0
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        if line.startswith("#"):
            match = re.search(r"(\d+) runs", line)
            if match:
                expected = int(match.group(1))
            continue
        if not line.strip():
            continue
        count += 1
        parts = [part.strip() for part in line.split("|")]
        if len(parts) != 3:
            problems.append("%s: not a result line" % where)
            continue
        case, result, verdict = parts
        if case in cases:
            problems.append("%s: %s listed twice" % (where, case))
        cases.add(case)
        match = re.search(r"\+lw=(\d+)", case)
        if not match:
            problems.append("%s: %s sets no +lw=" % (where, case))
            continue
        lw = int(match.group(1))
        runs[lw] = runs.get(lw, 0) + 1

        # Bench verdict
        match = re.fullmatch(r"(.*) rc (-?\d+) errors (\d+)", verdict)
        if not match:
            problems.append("%s: %s: unreadable verdict '%s'" % (where, case, verdict))
        elif match.group(2) == "124":
            problems.append("%s: %s timed out" % (where, case))
        elif match.group(1) != "BENCH PASS" or match.group(2) != "0" or match.group(3) != "0":
            problems.append("%s: %s: %s" % (where, case, verdict))

        # RESULT line
        values = parse_result(result)
        if not result:
            problems.append("%s: %s has no RESULT line" % (where, case))
            continue
        if values is None or not {"lw", "underruns_seen", "UNDERRUNS", "FILLED"} <= values.keys():
            problems.append("%s: %s: unreadable RESULT '%s'" % (where, case, result))
            continue
        if values["lw"] != lw:
            problems.append("%s: %s reads LOW_WATER %d" % (where, case, values["lw"]))
        # A run without a give-up measures nothing, so it cannot count as
        # a run without an underrun.
        if values["FILLED"] < 1:
            problems.append("%s: %s gave no packet up (FILLED %d)" % (where, case, values["FILLED"]))
        if values["underruns_seen"] > 0 or values["UNDERRUNS"] > 0:
            underran[lw] = underran.get(lw, 0) + 1
    if expected is None:
        problems.append("%s: no run count in its header" % path)
    elif count != expected:
        problems.append("%s: %d of %d runs listed" % (path, count, expected))
    return count


def main(paths):
    if not paths:
        sys.exit("usage: summary.py RESULTS...")
    runs = {}
    underran = {}
    problems = []
    total = sum(read(path, runs, underran, problems) for path in paths)

    # SUMMARY
    print("%4s %6s %9s" % ("lw", "runs", "underran"))
    for lw in sorted(runs):
        print("%4d %6d %9d" % (lw, runs[lw], underran.get(lw, 0)))
    bound = max(underran) + 1 if underran else None
    if bound is None:
        print("no run underran")
    else:
        print("measured bound: no underrun from LOW_WATER %d on" % bound)

    # VERDICT
    below = BOUND - 1
    if any(lw >= BOUND for lw in underran):
        problems.append("runs with LOW_WATER %d or more underran (%s)" % (BOUND, ", ".join(
            "%d of %d at %d" % (underran[lw], runs[lw], lw) for lw in sorted(underran) if lw >= BOUND)))
    if underran.get(below, 0) == 0:
        problems.append("no run with LOW_WATER %d underran, so %d is not shown to be the smallest" % (below, BOUND))
    for problem in problems[:20]:
        print("  " + problem)
    if len(problems) > 20:
        print("  and %d more" % (len(problems) - 20))
    if problems:
        print("%-5s %-22s %d runs, %d problem%s; doc/interface.rst gives %d" % (
            "FAIL", "lowwater", total, len(problems), "" if len(problems) == 1 else "s", BOUND))
        return 1
    print("%-5s %-22s %d runs: no underrun from LOW_WATER %d on, %d of %d runs at %d underran" % (
        "PASS", "lowwater", total, BOUND, underran[below], runs[below], below))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
