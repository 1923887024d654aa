# Hold paths by endpoint and clocking
import collections
import re
import sys

report = sys.argv[1] if len(sys.argv) > 1 else "build/hold_paths.txt"
text = open(report).read()
paths = text.split("Startpoint: ")[1:]
if not paths:
    sys.exit(f"hold paths: FAIL no path in {report}")

line_pattern = re.compile(r"\s+(-?[\d.]+)\s+([\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
clock_pin = re.compile(r"/(CLK|A_CLK)$")
groups = collections.defaultdict(list)

# Read each path's launch and capture clocks and its data path
for path in paths:
    if "data arrival time" not in path or "slack" not in path:
        sys.exit("hold paths: FAIL a path without arrival or slack")
    launch_part, capture_part = path.split("data arrival time", 1)
    launch_clock = None
    launch_gated = False
    hold_delay = 0.0
    logic_cells = 0
    end_pin = None
    arrival = None
    for line in launch_part.split("\n"):
        match = line_pattern.match(line)
        if not match:
            continue
        delay, time, pin, cell = float(match[1]), float(match[2]), match[3], match[4]
        if launch_clock is None:
            launch_gated |= "slgcp" in cell
            if clock_pin.search(pin):
                launch_clock = time
            continue
        if pin.startswith("hold"):
            hold_delay += delay
        elif re.search(r"/(X|Y)$", pin):
            logic_cells += 1
        end_pin = pin
        arrival = time
    capture_clock = None
    capture_gated = False
    for line in capture_part.split("\n"):
        match = line_pattern.match(line)
        if not match:
            continue
        capture_gated |= "slgcp" in match[4]
        if clock_pin.search(match[3]):
            capture_clock = float(match[2])
    if None in (launch_clock, capture_clock, end_pin):
        sys.exit("hold paths: FAIL a path without a clock pin or an endpoint")
    slack = float(re.search(r"([-\d.]+)\s+slack", path)[1])
    end_kind = end_pin.split("/")[-1]
    if end_kind.startswith("A_"):
        end_kind = "memory"
    key = (end_kind, "gated" if launch_gated else "free", "gated" if capture_gated else "free")
    groups[key].append((capture_clock - launch_clock, arrival - launch_clock - hold_delay, logic_cells, hold_delay, slack - hold_delay))

# Print one row for each endpoint and clocking
def median(values):
    return sorted(values)[len(values) // 2]

print("hold paths: endpoint launch capture paths skew_median skew_range data_median direct hold_median slack_without_hold_median")
for key, rows in sorted(groups.items(), key=lambda item: -len(item[1])):
    skews = [row[0] for row in rows]
    print("hold paths: %s %s %s %d %.3f %.3f-%.3f %.3f %d %.3f %.3f" % (
        *key, len(rows), median(skews), min(skews), max(skews), median([row[1] for row in rows]),
        sum(1 for row in rows if row[2] == 0), median([row[3] for row in rows]), median([row[4] for row in rows])))
print(f"hold paths: {len(paths)} paths")
