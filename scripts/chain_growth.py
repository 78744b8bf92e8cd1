import re
import sys
from pathlib import Path

LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops")


def lengths(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = LINE.match(line)
        if match:
            found[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not found:
        raise SystemExit(f"FAIL chains: no chain lines in {path}")
    return found


# The ECO's chains against the stock stitch: every chain of the ECO's log on the same clock, the
# new flops adding one each to as many chains as the ECO added flops, and none over the limit.
stock, eco, added, limit = lengths(sys.argv[1]), lengths(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
problems = []
grown = []
for index, (clock, flops) in sorted(eco.items()):
    if index not in stock:
        problems.append(f"chain {index} is not in the stock stitch")
        continue
    if clock != stock[index][0]:
        problems.append(f"chain {index} on {clock}, stitched on {stock[index][0]}")
    growth = flops - stock[index][1]
    if growth == 1:
        grown.append(index)
    elif growth != 0:
        problems.append(f"chain {index} went from {stock[index][1]} to {flops} flops")
    if flops > limit:
        problems.append(f"chain {index} has {flops} flops, over {limit}")
if len(grown) != added:
    problems.append(f"{len(grown)} chains grew by one flop, the ECO added {added} flops")
for problem in problems:
    print(f"FAIL chains: {problem}")
if problems:
    sys.exit(1)
print(f"PASS chains: {len(eco)} chains, {', '.join(str(index) for index in grown)} one flop longer, "
      f"longest {max(flops for _, flops in eco.values())}")
