#!/usr/bin/env python3
"""Deliberate test bug: connect one input of a spare to a signal net in a routed DEF, in place."""

import re
import sys
from pathlib import Path

path, spare = Path(sys.argv[1]), sys.argv[2]
target = sys.argv[3] if len(sys.argv) > 3 else None
cluster = re.match(r"^(spare_\d+)_", spare)
if not cluster:
    sys.exit(f"unlisted_spare: {spare} does not read spare_CLUSTER_KIND_INDEX")
tie = f"{cluster.group(1)}_tie_low"
text = path.read_text()
if not re.search(r"^NETS \d+ ;$", text, re.M):
    sys.exit(f"unlisted_spare: no NETS section in {path}")


def pin_list(name):
    """Span of a net's pin list, which ends at its first + or ;"""
    section = re.search(r"^NETS \d+ ;$", text, re.M).end()
    start = re.compile(rf"^\s*-\s+{re.escape(name)}\s", re.M).search(text, section)
    if not start or start.start() > text.index("\nEND NETS", section):
        return None
    end = re.compile(r"\s\+\s|;").search(text, start.end())
    return start.end(), end.start()


# the spare's first input on its tie net
tied = pin_list(tie)
if not tied:
    sys.exit(f"unlisted_spare: no net {tie} in {path}")
term = re.compile(rf"\(\s*{re.escape(spare)}\s+(\S+)\s*\) ?").search(text, *tied)
if not term:
    sys.exit(f"unlisted_spare: no pin of {spare} on {tie} in {path}")
pin = term.group(1)
text = text[:term.start()] + text[term.end():]

# the first net away from the spares, unless one is named
if target is None:
    section = re.search(r"^NETS \d+ ;$", text, re.M).end()
    for match in re.compile(r"^\s*-\s+(\S+)\s", re.M).finditer(text, section):
        if not match.group(1).startswith("spare_"):
            target = match.group(1)
            break
destination = pin_list(target) if target else None
if not destination:
    sys.exit(f"unlisted_spare: no net {target} in {path}")
text = text[:destination[0]] + f"( {spare} {pin} ) " + text[destination[0]:]
path.write_text(text)
print(f"unlisted_spare: {spare} {pin} moved from {tie} to {target} in {path}")
