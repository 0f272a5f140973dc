#!/usr/bin/env python3
"""Scale the capacitance of an extraction rules file for one timing corner."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_rules.py RULES FACTOR OUTPUT")
    source, factor, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]

    # Scale the two capacitance columns of each table row; resistance tables and the last column stay
    section = ""
    scaled = 0
    lines = []
    with open(source) as rules:
        for line in rules:
            fields = line.split()
            if fields[:1] == ["Metal"]:
                section = fields[2] if len(fields) > 2 else ""
            elif len(fields) == 4 and section != "RESOVER" and all(is_number(field) for field in fields):
                fields[1] = f"{float(fields[1]) * factor:g}"
                fields[2] = f"{float(fields[2]) * factor:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            lines.append(line)
    if scaled == 0:
        sys.exit(f"scale_rules: no capacitance row found in {source}")

    with open(output, "w") as rules:
        rules.writelines(lines)
    print(f"scale_rules: {scaled} rows of {source} scaled by {factor} into {output}")


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


if __name__ == "__main__":
    main()
