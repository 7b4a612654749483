#!/usr/bin/env python3
# usage: scripts/saif_window.py TO.saif FROM.saif OUT.saif
# Both inputs run from time 0 on the same model. The output holds the activity between their ends.

import re
import sys

TIMES = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: saif_window.py TO.saif FROM.saif OUT.saif")
    with open(sys.argv[1]) as later, open(sys.argv[2]) as earlier:
        later_lines = later.read().splitlines()
        earlier_lines = earlier.read().splitlines()
    if len(later_lines) != len(earlier_lines):
        sys.exit("the two SAIF files differ in structure")

    lines = []
    for number, (late, early) in enumerate(zip(later_lines, earlier_lines), 1):
        if DURATION.match(late.strip()):
            span = int(DURATION.match(late.strip()).group(1)) - int(DURATION.match(early.strip()).group(1))
            if span <= 0:
                sys.exit("the window is empty")
            lines.append(f"(DURATION {span})")
            continue
        if TIMES.sub("", late) != TIMES.sub("", early):
            sys.exit(f"the two SAIF files differ at line {number}")
        early_values = iter(int(value) for _, value in TIMES.findall(early))
        line = TIMES.sub(lambda match: f"({match.group(1)} {int(match.group(2)) - next(early_values)})", late)
        if re.search(r"\(\w+ -\d", line):
            sys.exit(f"activity runs backwards at line {number}")
        lines.append(line)

    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
