# ============================================================================
# eqcheck_job.py : netlist copy and job file for eqcheck
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--drop-cell", action="append", default=[])
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# Outputs that the reference leaves out become plain wires, so whatever
# drives them stays in the netlist but is never compared.
header = re.search(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"eqcheck_job: module {arguments.top} not found in {arguments.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
for port in arguments.remove_port:
    if port not in ports:
        sys.exit(f"eqcheck_job: {arguments.top} has no port {port}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"eqcheck_job: no single output declaration of {port}")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

# Physical cells without logic, such as taps, have no Liberty view
for cell in arguments.drop_cell:
    text, count = re.subn(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    print(f"eqcheck_job: {count} {cell} removed")

with open(f"{arguments.folder}/inputs/netlist.v", "w") as copy:
    copy.write(text)

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Paths count from the folder in which eqcheck runs
reference = "inputs/reference.v"
boxes = reference + ".boxes"
held = ", ".join(f"'{name}': {value}" for name, value in (hold.split("=") for hold in arguments.hold))

lines = [
    "input_paths:",
    f"  - {quoted([reference, boxes])}",
    f"  - {quoted(['inputs/netlist.v', boxes])}",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: {quoted(arguments.lib)}",
    "mode: replace",
    "golden_x: dont_care",
    "coarse_cells: true",
    f"clock: {quoted(arguments.clock)}",
    "control_rule: off",
    f"constants: {{{held}}}",
    f"hints: {quoted(arguments.hints)}",
    f"threads: {arguments.threads}",
    f"budget_wall_s: {arguments.wall}",
    "report_json: report.json",
    "log_file: eqcheck.log",
    "trace_vcd: difference.vcd",
]

with open(f"{arguments.folder}/job.yaml", "w") as job:
    job.write("\n".join(lines) + "\n")
