"""Summarize the ten worst endpoints of a timing report as an RST table."""
import re
import sys

REPORT, CHECK = sys.argv[1], sys.argv[2]


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        if "slack" not in block:
            raise SystemExit(f"path without slack in {REPORT}")
        yield block


def analyse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
    slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
    lines = block.splitlines()
    arrival_at = [i for i, line in enumerate(lines) if "data arrival time" in line][0]
    launch = lines[:arrival_at]

    # clock arrival at the launching and capturing pins
    clock_pins = [i for i, line in enumerate(lines) if re.search(r"/(CLK|A_CLK) \(", line)]
    launch_latency = capture_latency = None
    if clock_pins:
        first = clock_pins[0]
        if first < arrival_at:
            launch_latency = float(lines[first].split()[-4])
        later = [i for i in clock_pins if i > arrival_at]
        if later:
            capture_latency = float(lines[later[0]].split()[-4])
    edge = 0.0
    for line in lines[arrival_at:]:
        found = re.search(r"([\d.]+)\s+([\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if found:
            edge = float(found.group(2))
            break

    # data path from the launching pin on
    begin = clock_pins[0] + 1 if clock_pins and clock_pins[0] < arrival_at else 0
    cells = []
    if begin:
        launching = re.search(r"\s(\S+)/(CLK|A_CLK) \(", lines[begin - 1])
        cells.append(launching.group(1))
    longest_wire = 0.0
    data_start = None
    for line in launch[begin:]:
        fields = line.split()
        if len(fields) < 4 or not re.match(r"-?[\d.]+$", fields[-4] if len(fields) >= 4 else ""):
            continue
        match = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            continue
        delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
        if data_start is None:
            data_start = time - delay
        if "/" not in pin:
            continue
        instance = pin.rsplit("/", 1)[0]
        if instance not in cells:
            cells.append(instance)
            longest_wire = max(longest_wire, delay)
    depth = len(cells)
    arrival = float(lines[arrival_at].split()[0])
    data = arrival - (launch_latency if launch_latency is not None else data_start or 0.0)
    on_memory = "u_macro" in start or "u_macro" in end
    skew = None
    if launch_latency is not None and capture_latency is not None:
        skew = capture_latency - edge - launch_latency
    return dict(start=start, end=end, group=group, slack=slack, depth=depth, wire=longest_wire,
                data=data, skew=skew, memory=on_memory)


def dominant(path):
    if path["memory"]:
        return "memory pin"
    if CHECK == "hold":
        if path["skew"] is not None and path["skew"] > 0.1:
            return "clock, capture %.2f ns late" % path["skew"]
        return "short path"
    if path["wire"] > 0.25 * max(path["data"], 1e-9):
        return "long wire, %.2f ns" % path["wire"]
    text = "logic depth"
    if path["skew"] is not None and path["skew"] < -0.2:
        text += ", capture %.2f ns early" % -path["skew"]
    return text


def short(name):
    return name.replace("$_", " ").split(" ")[0]


text = open(REPORT).read()
found = [analyse(block) for block in paths(text)]
if not found:
    raise SystemExit(f"no path in {REPORT}")
found.sort(key=lambda path: path["slack"])
rows = []
for path in found[:10]:
    skew = "" if path["skew"] is None else "%.3f" % path["skew"]
    rows.append([short(path["start"]), short(path["end"]), "%.3f" % path["slack"], str(path["depth"]),
                 "%.3f" % path["wire"], skew, dominant(path)])
header = ["Startpoint", "Endpoint", "Slack (ns)", "Cells", "Longest wire (ns)", "Skew (ns)", "Dominated by"]
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)
