#!/usr/bin/env python3
"""Deliberate test bug: take one spare cluster out of a routed DEF, in place."""

import re
import sys
from pathlib import Path

path, cluster = Path(sys.argv[1]), sys.argv[2]
member = re.compile(rf"^\s*-\s+{re.escape(cluster)}_\S+\s")
lines = path.read_text().splitlines(keepends=True)
kept = []
skipping = False
removed = 0
for line in lines:
    if member.match(line):
        skipping = True
        removed += 1
    if not skipping:
        kept.append(line)
    elif line.rstrip().endswith(";"):
        skipping = False
if removed == 0:
    sys.exit(f"remove_spare_cluster: no {cluster}_* in {path}")
text = "".join(kept)
for section in ("COMPONENTS", "NETS"):
    body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    count = len(re.findall(r"^\s*-\s", body.group(1), re.M))
    text = text[:body.start()] + f"{section} {count} ;\n" + text[body.start(1):]
path.write_text(text)
print(f"remove_spare_cluster: {removed} statements of {cluster} taken out of {path}")
