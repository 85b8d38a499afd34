import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# POWER GROUPS
# Each internal_power group and cell_leakage_power statement goes; every timing
# group stays as it is.
kept = []
position = 0
for match in re.finditer(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", text, re.M):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    kept.append(text[position:match.start()])
    position = end + 1
    if text[position:position + 1] == "\n":
        position += 1
kept.append(text[position:])
text = "".join(kept)
text, leakage = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", text, flags=re.M)

if re.search(r"internal_power\s*\(|^\s*cell_leakage_power", text, re.M):
    sys.exit(f"{source}: power groups left after stripping")
open(target, "w").write(text)
print(f"{target}: {leakage} leakage statements and every internal_power group removed")
