#!/usr/bin/env python3
"""SAIF activity of a time window."""

import argparse
import re
import sys

COUNTS = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def fail(message):
    print(f"saif_window: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Subtract a SAIF trace that stops at a window's start from one that "
                                                 "stops at its end, both from the same simulation.")
    parser.add_argument("start", help="trace that stops at the start of the window")
    parser.add_argument("end", help="trace that stops at the end of the window")
    parser.add_argument("output", help="SAIF file of the window")
    args = parser.parse_args()

    # Walk both traces line by line
    # Both come from one binary and one bench run, so they hold the same nets in the same order.
    nets = 0
    duration = None
    try:
        with open(args.start) as start, open(args.end) as end, open(args.output, "w") as output:
            for number, (early, late) in enumerate(zip(start, end, strict=True), 1):
                early_counts = COUNTS.search(early)
                late_counts = COUNTS.search(late)
                if early_counts is None and late_counts is None:
                    early_duration = DURATION.match(early)
                    late_duration = DURATION.match(late)
                    if early_duration and late_duration:
                        duration = int(late_duration.group(1)) - int(early_duration.group(1))
                        if duration <= 0:
                            fail(f"the end trace is not longer than the start trace (line {number})")
                        output.write(f"(DURATION {duration})\n")
                        continue
                    if early != late:
                        fail(f"the traces differ in structure at line {number}")
                    output.write(late)
                    continue
                if early_counts is None or late_counts is None or \
                        early[:early_counts.start()] != late[:late_counts.start()]:
                    fail(f"the traces name different nets at line {number}")
                difference = [int(b) - int(a) for a, b in zip(early_counts.groups(), late_counts.groups())]
                if min(difference) < 0:
                    fail(f"a count falls between the traces at line {number}")
                fields = " ".join(f"({name} {value})" for name, value in zip(("T0", "T1", "TZ", "TX", "TB", "TC"),
                                                                           difference))
                output.write(late[:late_counts.start()] + fields + late[late_counts.end():])
                nets += 1
    except OSError as error:
        fail(str(error))
    except ValueError:
        fail("the traces have different lengths")

    if duration is None:
        fail("no DURATION in the traces")
    if nets == 0:
        fail("no net counts in the traces")
    print(f"saif_window: {nets} nets over {duration} time units")


if __name__ == "__main__":
    main()
