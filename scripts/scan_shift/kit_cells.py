#!/usr/bin/env python3
# Kit cell models without the sequential cells

import re
import sys

source, replacements, target = sys.argv[1:4]
with open(replacements) as models:
    text = models.read()
names = set(re.findall(r"^`SCAN_\w+\((\w+)\)", text, re.M))
names |= set(re.findall(r"^module (\w+)", text, re.M))

kept = []
skipping = False
dropped = 0
with open(source) as kit:
    for line in kit:
        match = re.match(r"module (\w+)\s*\(", line)
        if match and match.group(1) in names:
            skipping = True
            dropped += 1
        if not skipping:
            kept.append(line)
        elif line.startswith("endmodule"):
            skipping = False
with open(target, "w") as output:
    output.writelines(kept)
print(f"scan_shift: {dropped} kit models replaced for {len(names)} sequential cells")
