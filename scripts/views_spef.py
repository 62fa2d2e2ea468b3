#!/usr/bin/env python3
"""Corner parasitics"""

import argparse
import sys


def scale_spef(source, target, scale):
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*"):
                keyword = line.split(None, 1)[0]
                if keyword == "*D_NET":
                    fields = line.split()
                    fields[-1] = f"{float(fields[-1]) * scale:g}"
                    line = " ".join(fields) + "\n"
                    nets += 1
                elif keyword == "*DATE":
                    line = '*DATE ""\n'
                section = keyword
            elif section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * scale:g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cap-scale", type=float, required=True)
    args = parser.parse_args()

    # Scale every ground and coupling capacitance, as the sign-off does for its corners
    nets = scale_spef(args.source, args.target, args.cap_scale)
    if nets == 0:
        print(f"FAIL: no *D_NET in {args.source}")
        sys.exit(1)
    print(f"views: wrote {args.target}, {nets} nets, capacitance times {args.cap_scale}")


if __name__ == "__main__":
    main()
