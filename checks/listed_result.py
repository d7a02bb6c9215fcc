#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# listed_result.py : CI verdict of a step against its pending row
# ----------------------------------------------------------------------------
"""Print PASS, OPEN or FAIL for one CI step from its exit status and log.

A project check with a known miss stands in the pending list as
``checks:STEP  text``, where the text quotes the step's result line exactly
once, between double quotes, for example
"mutants: 3 proved (0 21 30), 0 differ, 2 undecided (22 27), 0 not run".
The quoted line starts with a lowercase label and a colon. The step is open
only when it failed and its log holds exactly one line that starts with that
label, and that line equals the quoted one.
"""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"([a-z][a-z ]*): \S(.*\S)?")


def verdict(step, word, reason=None):
    if reason:
        print(f"{step}: {reason}", file=sys.stderr)
    print(word)
    return 0 if word in ("PASS", "OPEN") else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--step", required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    step = args.step

    # Rows of the step
    try:
        lines = args.pending.read_text().splitlines()
    except OSError as error:
        return verdict(step, "FAIL", f"pending list unreadable: {error}")
    rows = [line.split(None, 1) for line in lines if line.strip() and not line.lstrip().startswith("#")]
    listed = [row for row in rows if row[0] == f"checks:{step}"]

    if not listed:
        if args.status == 0:
            return verdict(step, "PASS")
        return verdict(step, "FAIL", f"failed with status {args.status}, and {args.pending} does not list it")
    if len(listed) > 1:
        return verdict(step, "FAIL", f"{args.pending} lists it {len(listed)} times")

    # Quoted result line of the row
    text = listed[0][1] if len(listed[0]) > 1 else ""
    if text.count('"') != 2:
        return verdict(step, "FAIL", f"its row in {args.pending} must quote one result line, "
                                     f"and holds {text.count(chr(34))} double quotes")
    figure = text.split('"')[1]
    match = FIGURE.fullmatch(figure)
    if not match:
        return verdict(step, "FAIL", f"unparsed result in its row in {args.pending}: '{figure}'")

    if args.status == 0:
        return verdict(step, "FAIL", f"passed, so its row in {args.pending} must be removed")

    # Result line of the log
    try:
        log = args.log.read_text(errors="replace").splitlines()
    except OSError as error:
        return verdict(step, "FAIL", f"log unreadable: {error}")
    label = match.group(1) + ": "
    results = [line for line in log if line.startswith(label)]
    if not results:
        return verdict(step, "FAIL", f"failed with status {args.status} and no line starting '{label}'")
    if len(results) > 1:
        return verdict(step, "FAIL", f"{len(results)} lines start with '{label}', where one is expected")
    if results[0] != figure:
        return verdict(step, "FAIL", f"ended with '{results[0]}', which differs from its row: '{figure}'")
    return verdict(step, "OPEN", f"ended with the result of its row: '{figure}'")


if __name__ == "__main__":
    sys.exit(main())
