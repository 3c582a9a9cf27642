#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count_cells(def_path):
    in_components = False
    total = 0
    slvt = 0
    seen_end = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                continue
            if in_components and words[:2] == ["END", "COMPONENTS"]:
                seen_end = True
                break
            if in_components and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                master = words[2]
                if "ASAP7_75t" not in master or PHYSICAL.match(master):
                    continue
                total += 1
                if master.endswith("_SL"):
                    slvt += 1
    if not seen_end:
        raise ValueError(f"{def_path}: no complete COMPONENTS section")
    return total, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        total, slvt = count_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"SLVT FAIL: {error}")
        return 1
    if total == 0:
        print("SLVT FAIL: no standard cells found")
        return 1

    share = 100.0 * slvt / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: {slvt} of {total} cells, {share:.1f}% (limit {args.limit:.0f}%)")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
