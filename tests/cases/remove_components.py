#!/usr/bin/env python3
"""Copy of a DEF without some components: the first one matching each pattern (shell-style), for the
checks' faulty inputs."""

import fnmatch
import re
import sys

source, target, *patterns = sys.argv[1:]
text = open(source).read()
start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M).end()
end = re.search(r"^END COMPONENTS", text, re.M).start()
records = re.split(r"(?<=;)\n", text[start:end])
kept = []
for record in records:
    words = record.split()
    hit = next((p for p in patterns if len(words) > 1 and words[0] == "-" and fnmatch.fnmatchcase(words[1], p)), None)
    if hit:
        patterns.remove(hit)
        continue
    kept.append(record)
if patterns:
    sys.exit(f"remove_components: nothing matches {patterns}")
open(target, "w").write(text[:start] + "\n".join(kept) + text[end:])
