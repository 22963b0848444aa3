#!/usr/bin/env python3
import argparse
import os
import re
import sys

LEVEL_STEPS = ("lane-flow", "lane-signoff", "top-synth", "top-flow", "top-signoff")
SIGNOFF_STEPS = ("lane-signoff", "top-signoff")
SIMULATIONS = ("sim-scan", "sim-reset", "sim-latency")
HANDOFF_STEPS = ("views",)


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path) as channel:
        return channel.read()


def pending_keys(path):
    keys = {}
    for line in (read(path) or "").splitlines():
        words = line.split(None, 1)
        if words and not line.lstrip().startswith("#") and ":" not in words[0]:
            keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def step_status(steps, name):
    text = read(os.path.join(steps, f"{name}.status"))
    return None if text is None else int(text.strip() or 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--keys", required=True)
    parser.add_argument("--steps")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--output")
    options = parser.parse_args()
    pending = pending_keys(options.pending)
    rows = []

    if options.steps:
        for name in LEVEL_STEPS:
            status = step_status(options.steps, name)
            if status is None:
                rows.append((name, "fail", "not run", "", ""))
                continue
            if name in SIGNOFF_STEPS:
                verdicts = re.findall(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)", read(os.path.join(options.steps, f"{name}.log")) or "", re.M)
                verdict = verdicts[-1] if verdicts else "no verdict"
                result = {"PASS": "pass", "OPEN": "open"}.get(verdict, "fail")
                rows.append((name, result, f"SIGNOFF {verdict}", "", f"exit {status}"))
            else:
                rows.append((name, "pass" if status == 0 else "fail", f"exit {status}", "", ""))

    for key in options.keys.split():
        text = read(os.path.join(options.results, f"{key}.txt")) or ""
        match = re.match(rf"CHECK {re.escape(key)} (PASS|FAIL) (\S+) (\S+) ?(.*)", text.strip())
        if not match:
            rows.append((key, "fail", "unrun", "", "no verdict"))
            continue
        verdict, figure, limit, note = match.groups()
        if verdict == "PASS":
            result = "fail" if key in pending else "pass"
            note = "passes, so its pending row must go" if key in pending else note
        else:
            result = "open" if key in pending else "fail"
            note = note or ("pending" if key in pending else "")
        rows.append((key, result, figure, limit, note))

    if options.steps:
        for name in SIMULATIONS + HANDOFF_STEPS:
            status = step_status(options.steps, name)
            rows.append((name, "fail" if status is None or status else "pass",
                         "not run" if status is None else f"exit {status}", "", ""))

    results = {row[1] for row in rows}
    overall = "FAIL" if "fail" in results else "OPEN" if "open" in results else "PASS"
    widths = [max(len(str(row[column])) for row in rows + [("item", "result", "figure", "limit", "note")]) for column in range(5)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [("item", "result", "figure", "limit", "note")] + rows]
    lines.append(f"overall {overall}")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if options.output:
        with open(options.output, "w") as channel:
            channel.write(report)
    sys.exit(1 if overall == "FAIL" else 0)


main()
