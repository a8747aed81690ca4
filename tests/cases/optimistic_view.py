import re
import sys

source, target, lowered_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])

check = ""
in_constraint = False
lowered = 0
lines = []
for line in open(source):
    if match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
        check = match[1]
    elif re.match(r"\s*(rise|fall)_constraint", line):
        in_constraint = True
    elif in_constraint and check.startswith("setup") and (match := re.match(r'(\s*values\(")([-0-9.eE+]+)("\).*)', line, re.S)):
        line = f"{match[1]}{float(match[2]) - lowered_ps:.5f}{match[3]}"
        lowered += 1
        in_constraint = False
    lines.append(line)

if lowered == 0:
    sys.exit(f"no setup check found in {source}")
open(target, "w").writelines(lines)
print(f"{lowered} setup checks of {source} lowered by {lowered_ps} ps in {target}")
