#!/usr/bin/env python3
"""Design descriptions of the 1.2 GHz grade and of the derivative.

This script writes designs/hiz_slice_1200.json and designs/hiz_1200.json, and
the derivative's designs/hiz_slice_wide.json and designs/hiz_wide.json, from
the base's designs/hiz_slice.json and design.json. Edit the base's files and
run it again; never edit its output by hand. With --check it writes nothing
and fails when a committed file differs from what it would write.
"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADE_CLOCK_NS = {"clk": 0.833}

# The derivative's depth bank wrapper stands in for the base's, in the RTL
# and in the bench's file lists alike
WIDE_FILES = {"rtl/hiz_sram_256x128.sv": "rtl/wide/hiz_sram_256x128.sv"}

# Output, base, clock periods, file replacements
LEVELS = {
    "designs/hiz_slice_1200.json": ("designs/hiz_slice.json", GRADE_CLOCK_NS, {}),
    "designs/hiz_1200.json": ("design.json", GRADE_CLOCK_NS, {}),
    "designs/hiz_slice_wide.json": ("designs/hiz_slice.json", {}, WIDE_FILES),
    "designs/hiz_wide.json": ("design.json", {}, WIDE_FILES),
}



def replace_files(files, replacements, base, found):
    for index, name in enumerate(files):
        if name in replacements:
            files[index] = replacements[name]
            found.add(name)


def grade_design(base, clock_ns, replacements):
    design = json.loads(base.read_text())
    found = set()
    for clock in design["clocks"]:
        if clock["port"] in clock_ns:
            clock["period_ns"] = clock_ns[clock["port"]]
            clock["target_ns"] = clock_ns[clock["port"]]
            found.add(clock["port"])
    missing = set(clock_ns) - found
    if missing:
        raise SystemExit(f"grade_design: {base} has no clock {', '.join(sorted(missing))}")

    # Swap files in the design's list and in the bench's
    found = set()
    replace_files(design["files"], replacements, base, found)
    replace_files(design.get("bench", {}).get("files", []), replacements, base, found)
    missing = set(replacements) - found
    if missing:
        raise SystemExit(f"grade_design: {base} lists no {', '.join(sorted(missing))}")
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    args = parser.parse_args()

    outputs = {}
    for output, (base, clock_ns, replacements) in LEVELS.items():
        outputs[output] = (base, grade_design(ROOT / base, clock_ns, replacements))

    stale = 0
    for output, (base, text) in outputs.items():
        path = ROOT / output
        if args.check:
            if not path.is_file() or path.read_text() != text:
                print(f"grade_design: FAIL, {output} differs from what {base} gives; run scripts/grade_design.py")
                stale += 1
            else:
                print(f"grade_design: {output} matches {base}")
        else:
            path.write_text(text)
            print(f"grade_design: wrote {output} from {base}")
    if args.check:
        print("grade_design: PASS" if stale == 0 else f"grade_design: FAIL, {stale} stale")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
