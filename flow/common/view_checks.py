#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_checks.py : check arcs of a derated view into a plain one
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHECK_TYPES = re.compile(r"(setup|hold|recovery|removal|skew)_(rising|falling)|non_seq_(setup|hold)_(rising|falling)"
                         r"|minimum_period|min_pulse_width|nochange_\w+")
HEADER = re.compile(r"([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{")


class LibertyError(Exception):
    pass


def groups(text):
    """Every group of a Liberty file as (kind, argument, start, end, parent
    index), in file order. Comments and strings are skipped over."""
    found = []
    stack = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise LibertyError("unterminated comment")
            position = end + 2
            continue
        if char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise LibertyError("unterminated string")
            position = end + 1
            continue
        if char == "{":
            line_start = text.rfind("\n", 0, position) + 1
            match = HEADER.search(text, line_start, position + 1)
            if not match or match.end() != position + 1:
                raise LibertyError(f"group without a header at offset {position}")
            found.append([match.group(1), match.group(2).strip().strip('"'), line_start, None,
                          stack[-1] if stack else None])
            stack.append(len(found) - 1)
        elif char == "}":
            if not stack:
                raise LibertyError(f"unbalanced brace at offset {position}")
            index = stack.pop()
            line_end = text.find("\n", position)
            found[index][3] = length if line_end < 0 else line_end + 1
        position += 1
    if stack:
        raise LibertyError("unterminated group")
    return found


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";\n]+)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def timing_arcs(text):
    """Timing groups keyed by cell, pin path, related pin, timing type and
    rank, each with its text span and the templates that its tables use."""
    found = groups(text)
    arcs = {}
    counts = {}
    for number, (kind, _, start, end, parent) in enumerate(found):
        if kind != "timing":
            continue
        path = []
        index = parent
        while index is not None:
            path.append(f"{found[index][0]}({found[index][1]})")
            index = found[index][4]
        body = text[start:end]
        timing_type = attribute(body, "timing_type") or "combinational"
        related = attribute(body, "related_pin") or "-"
        key = ("/".join(reversed(path)), related, timing_type)
        counts[key] = counts.get(key, 0) + 1
        used = set()
        for inner in found[number + 1:]:
            if inner[2] >= end:
                break
            used.add(inner[1])
        arcs[key + (counts[key],)] = (start, end, sorted(used))
    return arcs


def templates(text):
    return {argument: text[start:end] for kind, argument, start, end, _ in groups(text)
            if kind == "lu_table_template"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", required=True, type=Path, help="view written without derates")
    parser.add_argument("--checks", required=True, type=Path, help="the same view written under the derates")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        delay_text = args.delays.read_text()
        check_text = args.checks.read_text()
        delay_arcs = timing_arcs(delay_text)
        check_arcs = timing_arcs(check_text)
        delay_templates = templates(delay_text)
        check_templates = templates(check_text)
    except (OSError, LibertyError) as error:
        sys.exit(f"view_checks: {error}")

    # Both views come from one layout and one writer, so every arc must be
    # found in both and every template that a check uses must be the same
    if set(delay_arcs) != set(check_arcs):
        extra = sorted(set(delay_arcs) ^ set(check_arcs))
        sys.exit(f"view_checks: {len(extra)} arcs differ between the views, such as {extra[0]}")
    spans = []
    for key, (start, end, used) in check_arcs.items():
        if not CHECK_TYPES.fullmatch(key[2]):
            continue
        for name in used:
            if name != "scalar" and delay_templates.get(name) != check_templates.get(name):
                sys.exit(f"view_checks: template {name} differs between the views")
        delay_start, delay_end, _ = delay_arcs[key]
        spans.append((delay_start, delay_end, check_text[start:end]))
    if not spans:
        sys.exit(f"view_checks: no check arcs in {args.checks}")

    pieces = []
    position = 0
    for start, end, replacement in sorted(spans):
        pieces.append(delay_text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(delay_text[position:])
    args.output.write_text("".join(pieces))
    print(f"view_checks: {len(spans)} check arcs of {args.checks.name}, "
          f"{len(delay_arcs) - len(spans)} delay arcs of {args.delays.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
