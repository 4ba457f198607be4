#!/usr/bin/env python3
"""Design descriptions of the 1.2 GHz grade.

This script writes designs/hiz_slice_1200.json and designs/hiz_1200.json from
the 1.0 GHz grade's designs/hiz_slice.json and design.json. Edit those and
run it again; never edit its output by hand. With --check it writes nothing
and fails when a committed file differs from what it would write.
"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_NS = {"clk": 0.833}
LEVELS = {
    "designs/hiz_slice_1200.json": "designs/hiz_slice.json",
    "designs/hiz_1200.json": "design.json",
}


def grade_design(base):
    design = json.loads(base.read_text())
    found = set()
    for clock in design["clocks"]:
        if clock["port"] in CLOCK_NS:
            clock["period_ns"] = CLOCK_NS[clock["port"]]
            clock["target_ns"] = CLOCK_NS[clock["port"]]
            found.add(clock["port"])
    missing = set(CLOCK_NS) - found
    if missing:
        raise SystemExit(f"grade_design: {base} has no clock {', '.join(sorted(missing))}")
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    args = parser.parse_args()

    stale = 0
    for output, base in LEVELS.items():
        text = grade_design(ROOT / base)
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
