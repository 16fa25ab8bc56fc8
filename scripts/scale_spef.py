#!/usr/bin/env python3
"""Write a copy of a SPEF file with every capacitance scaled by one factor.

The kit's extraction rules are nominal only. The slow and fast hand-off views take the nominal
capacitance times 1.12 and 0.88, the maximum and minimum RC at which the block was signed off.
Each total on a *D_NET line and each ground or coupling capacitance under *CAP is scaled;
resistances and everything else are copied unchanged. A capacitance that is not a number, a
*CAP section outside a net or a file without nets stops the script with an error.
"""
import sys


def scale(source, target, factor):
    nets = 0
    in_cap = False
    with open(source) as src, open(target, "w") as out:
        for number, line in enumerate(src, 1):
            text = line.rstrip("\n")
            fields = text.split()
            if text.startswith("*"):
                keyword = fields[0]
                in_cap = False
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        raise ValueError(f"{source}:{number}: *D_NET line without name and total")
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    text = " ".join(fields)
                    nets += 1
                elif keyword == "*CAP":
                    if nets == 0:
                        raise ValueError(f"{source}:{number}: *CAP outside a net")
                    in_cap = True
            elif in_cap and fields:
                if len(fields) not in (3, 4):
                    raise ValueError(f"{source}:{number}: capacitance line with {len(fields)} fields")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                text = " ".join(fields)
            out.write(text + "\n")
    if nets == 0:
        raise ValueError(f"{source}: no *D_NET in the file")
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py SOURCE TARGET FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        nets = scale(source, target, factor)
    except (OSError, ValueError) as error:
        sys.exit(f"scale_spef: {error}")
    print(f"scale_spef: {nets} nets of {source} scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
