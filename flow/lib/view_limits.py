#!/usr/bin/env python3
"""The top flow's copy of a partition's timing view, with a transition limit on its inputs.

  view_limits.py VIEW OUT LIMIT_PS

The views that write_timing_model gives hold scalar setup and hold constraints at the inputs,
taken with an ideal input transition, and no transition limit, so the top's flow neither sees
what a slow edge at a partition's pin costs inside nor repairs it. The partition's own closure
counted a BUFx4 driving each input. The copy adds 'max_transition : LIMIT_PS;' to every input
pin but the clock, so that the top's repair keeps the edges at the partition's pins under it;
sign-off reads the views themselves. OUT is written only when its content changes.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    view, out, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(view) as handle:
        lines = handle.readlines()
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"', line) for line in lines):
        sys.exit(f"view_limits: {view} does not give its times in ps")
    result = []
    pin = None
    count = 0
    for line in lines:
        result.append(line)
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'(\s*)direction\s*:\s*input\s*;', line)
        if match and pin is not None:
            if pin != "clk":
                result.append(f"{match.group(1)}max_transition : {limit:.1f};\n")
                count += 1
            pin = None
        elif re.match(r'\s*direction\s*:', line):
            pin = None
    if count == 0:
        sys.exit(f"view_limits: no input pin found in {view}")
    text = "".join(result)
    try:
        with open(out) as handle:
            if handle.read() == text:
                print(f"view_limits: {out} unchanged ({count} input pins at {limit:.1f} ps)")
                return
    except FileNotFoundError:
        pass
    with open(out, "w") as handle:
        handle.write(text)
    print(f"view_limits: {out} written, {count} input pins at {limit:.1f} ps")


if __name__ == "__main__":
    main()
