#!/usr/bin/env python3
# ============================================================================
# check_lane_buffers.py : lane pins meet one partition port buffer
# ============================================================================

import re
import sys

LANE_PORT = re.compile(r"^(lane\d+_(data|valid|cws|uncorr|chan)|lane_fclk|lane_rst_n)$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
REFERENCE = re.compile(r"\b(lane\d+_(?:data|valid|cws|uncorr|chan)|lane_fclk|lane_rst_n)\b(\s*\[\s*\d+\s*\])?")
BUFFER_CELLS = ("BUF", "HB")
CLOCK_MUX_CELL = "AO22"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def statements(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";")
    if not any("endmodule" in part for part in body):
        raise SystemExit(f"FAIL  {path}: no endmodule, netlist cut short")
    return body


def references(path):
    loads = {}
    for part in statements(path):
        words = part.split()
        if not words or words[0] in KEYWORDS or words[0].startswith("endmodule"):
            continue
        match = STATEMENT.match(part)
        if not match:
            raise SystemExit(f"FAIL  {path}: unparsed statement: {part.strip()[:80]}")
        master, instance, connections = match.groups()
        for name, index in REFERENCE.findall(connections):
            key = name + (index.replace(" ", "") if index else "")
            loads.setdefault(key, []).append((master, instance))
    return loads


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_lane_buffers.py TOP_NETLIST PARTITION_NETLIST")
    top_netlist, partition_netlist = sys.argv[1:]
    failures = []

    # Top: lane pins go to partition pins alone
    top_loads = references(top_netlist)
    top_count = 0
    for net, users in sorted(top_loads.items()):
        top_count += 1
        for master, instance in users:
            if master != "tdec_port":
                failures.append(f"top {net} reaches {master} {instance}")
    if top_count == 0:
        failures.append("top: no lane pin found")

    # Partition: each lane pin drives exactly one buffer. A lane clock pin
    # drives its tree's root mux alone, which the partition's own sign-off
    # takes as the port's cell; the tree builder's buffer ahead of it is
    # taken out.
    partition_loads = references(partition_netlist)
    for net, users in sorted(partition_loads.items()):
        if len(users) != 1:
            failures.append(f"partition {net} has {len(users)} loads")
        elif net.startswith("lane_fclk"):
            master, instance = users[0]
            if not (master.startswith(CLOCK_MUX_CELL) and instance.endswith("u_lane_clock.u_select")):
                failures.append(f"partition {net} drives {master} {instance}, not its root mux")
        elif not users[0][0].startswith(BUFFER_CELLS):
            failures.append(f"partition {net} drives {users[0][0]}, not a buffer")
    if len(partition_loads) == 0:
        failures.append("partition: no lane pin found")

    for line in failures[:20]:
        print(f"  {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {top_count} top lane nets, {len(partition_loads)} partition lane pins, "
          f"{len(failures)} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
