#!/usr/bin/env python3
# ============================================================================
# lane_report.py : per-lane timing of all sixteen lanes
# ============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys
import textwrap

CORNERS = ("SS", "FF")
LANES = 16
CAPTURE_FLOPS = 264
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def read_figures(path, key_count, value_count):
    """Rows of KEY... CORNER VALUE..., keyed by (keys, corner)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"input missing: {path} ({error.strerror})")
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != key_count + 1 + value_count:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            values = [float(word) for word in words[key_count + 1:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        rows[(*words[:key_count], words[key_count])] = values
    return rows


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def describe_input(label, path):
    """Label, path, short SHA-256 and date of one input of the run."""
    if not os.path.isfile(path):
        if path == "placement":
            return (label, "estimated from placement", "", "")
        fail(f"input {label} missing: {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    modified = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return (label, path, digest.hexdigest()[:12], modified.strftime("%Y-%m-%d %H:%M"))


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with local changes" if changed else "")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(headings, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(number, title):
    heading = f"{number} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def write_report(path, run, inputs, partition, top, lanes, verdict):
    title = "Per-lane timing"
    text = [
        ".. " + "=" * 76,
        ".. lane report : setup, hold, insertion and skew of the sixteen lanes",
        ".. " + "=" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "Chixoy-TDEC takes sixteen source-synchronous lanes, two into each of the",
        "eight instances of the port partition tdec_port. This report gives, at SS",
        "and FF, the setup and hold slack over each lane's 264 input pins, the",
        "insertion of its forwarded clock from the lane clock pin to its 264 capture",
        "flops, and the skew across those flops.",
        "",
        section(1, "Run"),
        textwrap.fill(f"The figures were taken by ``make check-lanes``{f' on run {run}' if run else ''} "
                      f"at {checkout()}. The files that it read are listed in the following table.", 78),
        "",
        table(("Input", "File", "SHA-256", "Modified, UTC"), inputs),
        "",
        section(2, "Figures by level"),
        "Every port is the same hardened partition, placed eight times, and the lane",
        "pins of each instance abut the top's lane pins. Lanes A and B are therefore",
        "measured once, on the partition with its own constraints and parasitics,",
        "and their figures repeat in all eight instances. Lane k is lane A of port",
        "k/2 for even k and lane B for odd k. The top adds only its own wire from",
        "each lane pin to the partition pin, timed with an ideal driver because the",
        "partition's figures already count a driving cell at its pins. That wire is",
        "about 0 ps where the pins abut. The source of each figure is listed in the",
        "following table.",
        "",
        table(("Figure", "Partition, lanes A and B", "Top, each lane"), [
            ("setup slack", "worst over the 264 input pins", "less latest data wire, plus earliest clock wire"),
            ("hold slack", "worst over the 264 input pins", "plus earliest data wire, less latest clock wire"),
            ("insertion", "latest capture flop arrival from the pin", "plus latest clock wire"),
            ("skew", "spread of the latest capture arrivals", "none"),
        ]),
        "",
        "The partition's figures are listed in the following table, in ps.",
        "",
        table(("Lane", "Corner", "Setup", "Hold", "Insertion", "Skew", "Flops"), [
            (side, corner, *(f"{value:.1f}" for value in partition[(side, corner)][:4]),
             int(partition[(side, corner)][4]))
            for corner in CORNERS for side in "AB"]),
        "",
        "The top's wires from each lane pin to its partition pin are listed in the",
        "following table, in ps.",
        "",
        table(("Lane", "Port", "Corner", "Data max", "Data min", "Clock max", "Clock min"), [
            (lane, lane // 2, corner, *(f"{value:.1f}" for value in top[(str(lane), corner)]))
            for corner in CORNERS for lane in range(LANES)]),
        "",
        section(3, "Results"),
        f"The sixteen lanes are listed in the following table, in ps. The limits are a",
        f"slack of at least 0 ps, an insertion of at most {INSERTION_LIMIT_PS:.0f} ps and a skew of at",
        f"most {SKEW_LIMIT_PS:.0f} ps across the {CAPTURE_FLOPS} capture flops of a lane.",
        "",
        table(("Lane", "Port", "Side", "Corner", "Setup", "Hold", "Insertion", "Skew", "Verdict"), lanes),
        "",
        verdict,
        "",
    ]
    with open(path, "w") as output:
        output.write("\n".join(text))


# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", nargs="+", required=True, help="lane_capture.tcl figures, one file a corner")
    parser.add_argument("--top", nargs="+", required=True, help="lane_entry.tcl figures, one file a corner")
    parser.add_argument("--input", action="append", default=[], metavar="LABEL=PATH",
                        help="a file that the run read, named in the report")
    parser.add_argument("--run", default="", help="name of the layout run in the run table")
    parser.add_argument("--report", help="reStructuredText report to write")
    arguments = parser.parse_args()

    partition = {}
    for path in arguments.partition:
        partition.update(read_figures(path, 1, 5))
    top = {}
    for path in arguments.top:
        top.update(read_figures(path, 1, 4))

    inputs = []
    for entry in arguments.input:
        label, separator, path = entry.partition("=")
        if not separator:
            fail(f"--input {entry} is not LABEL=PATH")
        inputs.append(describe_input(label, path))
    if arguments.report and not inputs:
        fail("a report needs the inputs of its run")

    # Missing sections
    for corner in CORNERS:
        for side in "AB":
            if (side, corner) not in partition:
                fail(f"no partition figures for lane {side} at {corner}")
        for lane in range(LANES):
            if (str(lane), corner) not in top:
                fail(f"no top figures for lane {lane} at {corner}")

    print(f"{'lane':>4} {'port':>4} {'side':>4} {'corner':>6} {'setup ps':>9} {'hold ps':>9} "
          f"{'insert ps':>9} {'skew ps':>8} {'flops':>5}  verdict")

    failures = 0
    lanes = []
    for corner in CORNERS:
        for lane in range(LANES):
            side = "AB"[lane % 2]
            setup, hold, insertion, skew, flops = partition[(side, corner)]
            data_max, data_min, clock_max, clock_min = top[(str(lane), corner)]

            setup = setup - data_max + clock_min
            hold = hold + data_min - clock_max
            insertion = insertion + clock_max

            misses = []
            if setup < 0:
                misses.append("setup")
            if hold < 0:
                misses.append("hold")
            if insertion > INSERTION_LIMIT_PS:
                misses.append("insertion")
            if skew > SKEW_LIMIT_PS:
                misses.append("skew")
            if int(flops) != CAPTURE_FLOPS:
                misses.append("flops")
            failures += bool(misses)

            verdict = "FAIL " + ",".join(misses) if misses else "PASS"
            print(f"{lane:>4} {lane // 2:>4} {side:>4} {corner:>6} {setup:>9.1f} {hold:>9.1f} "
                  f"{insertion:>9.1f} {skew:>8.1f} {int(flops):>5}  {verdict}")
            lanes.append((lane, lane // 2, side, corner, f"{setup:.1f}", f"{hold:.1f}",
                          f"{insertion:.1f}", f"{skew:.1f}", verdict))

    print()
    print(f"limits: slack >= 0, insertion <= {INSERTION_LIMIT_PS:.0f} ps, "
          f"skew <= {SKEW_LIMIT_PS:.0f} ps across {CAPTURE_FLOPS} capture flops")
    if failures:
        verdict = f"FAIL  {failures} of {LANES * len(CORNERS)} lane corners miss a limit"
    else:
        verdict = f"PASS  {LANES} lanes at {' and '.join(CORNERS)}"

    if arguments.report:
        if failures:
            summary = f"{failures} of the {LANES * len(CORNERS)} lane corners miss a limit."
        else:
            summary = f"Every lane meets its limits at {' and '.join(CORNERS)}."
        write_report(arguments.report, arguments.run, inputs, partition, top, lanes, summary)
        print(f"report: {arguments.report}")

    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
