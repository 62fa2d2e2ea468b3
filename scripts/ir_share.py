#!/usr/bin/env python3
# Block share of the static IR drop

import json
import sys

# The specification's 3% per rail is shared with the chip grid, since the drops add.
# The block keeps half, measured from its own TopMetal1 supply pins.
BLOCK_SHARE_PCT = 1.5


def main():
    if len(sys.argv) != 2:
        print("usage: ir_share.py REPORT_JSON")
        print("IR SHARE FAIL")
        return 1
    path = sys.argv[1]
    print(f"IR share: reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read the sign-off report: {error}")
        print("IR SHARE FAIL")
        return 1

    # Take the worst drop of the run's ir check
    figures = report.get("figures", {})
    check = report.get("checks", {}).get("ir")
    drop = figures.get("ir_drop_pct")
    if check is None or drop is None:
        print("FAIL: the report has no ir check or no ir_drop_pct figure")
        print("IR SHARE FAIL")
        return 1
    millivolts = figures.get("ir_drop_mv")
    detail = f" ({millivolts:.1f} mV)" if isinstance(millivolts, (int, float)) else ""
    print(f"IR share: worst static drop {drop:.3f}%{detail}, block share {BLOCK_SHARE_PCT}%")
    if drop > BLOCK_SHARE_PCT:
        print(f"FAIL: the drop exceeds the block's share by {drop - BLOCK_SHARE_PCT:.3f} points")
        print("IR SHARE FAIL")
        return 1
    print("IR SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
