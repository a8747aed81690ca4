import re
import sys

source, target, optimism_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Setup checks of the inputs get smaller and clock-to-output delays shorter, so that every setup path
# across the tile's boundary reads the same amount better.
edits = {"setup_rising": ("rise_constraint", "fall_constraint"), "rising_edge": ("cell_rise", "cell_fall")}

timing_type = ""
table = ""
counts = dict.fromkeys(edits, 0)
lines = []
for line in open(source):
    if re.match(r"\s*timing\s*\(\s*\)", line):
        timing_type = ""
    elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
        timing_type = match[1]
    elif match := re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line):
        table = match[1]
    if timing_type in edits and table in edits[timing_type] and (match := re.match(r'(\s*values\(")([^"]*)("\).*)', line, re.S)):
        values = [float(value) - optimism_ps for value in match[2].split(",")]
        line = match[1] + ",".join(f"{value:.5f}" for value in values) + match[3]
        counts[timing_type] += 1
    lines.append(line)

if min(counts.values()) == 0:
    sys.exit(f"{source}: no table edited for {[name for name, count in counts.items() if count == 0]}")
open(target, "w").writelines(lines)
print(f"{target}: {counts['setup_rising']} setup tables and {counts['rising_edge']} clock-to-output tables "
      f"of {source} {optimism_ps:g} ps more optimistic")
