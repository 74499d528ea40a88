#!/usr/bin/env python3
# ============================================================================
# lane_report.py : per-lane timing of all sixteen lanes
# ============================================================================

import argparse
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", nargs="+", required=True, help="lane_capture.tcl figures, one file a corner")
    parser.add_argument("--top", nargs="+", required=True, help="lane_entry.tcl figures, one file a corner")
    arguments = parser.parse_args()

    partition = {}
    for path in arguments.partition:
        partition.update(read_figures(path, 1, 5))
    top = {}
    for path in arguments.top:
        top.update(read_figures(path, 1, 4))

    # Missing sections
    for corner in CORNERS:
        for side in "AB":
            if (side, corner) not in partition:
                fail(f"no partition figures for lane {side} at {corner}")
        for lane in range(LANES):
            if (str(lane), corner) not in top:
                fail(f"no top figures for lane {lane} at {corner}")

    print("Every port is the same hardened layout, so lanes A and B are measured once")
    print("on the partition. Each lane adds the delay of its own top wire from the lane")
    print("pin to the partition pin, which is about 0 because the pins abut.")
    print()
    print(f"{'lane':>4} {'port':>4} {'side':>4} {'corner':>6} {'setup ps':>9} {'hold ps':>9} "
          f"{'insert ps':>9} {'skew ps':>8} {'flops':>5}  verdict")

    failures = 0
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

    print()
    print(f"limits: slack >= 0, insertion <= {INSERTION_LIMIT_PS:.0f} ps, "
          f"skew <= {SKEW_LIMIT_PS:.0f} ps across {CAPTURE_FLOPS} capture flops")
    if failures:
        print(f"FAIL  {failures} of {LANES * len(CORNERS)} lane corners miss a limit")
        return 1
    print(f"PASS  {LANES} lanes at {' and '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
