#!/usr/bin/env python3
"""Copy an SDC with one fault, a bad input for flow/check_placed.tcl.

misspelled: the first pattern of a get_pins list of several patterns names a
module that does not exist, so the command still runs on the others.
undelayed: the output delays of chan_idle are left out.
"""

import re
import sys


def misspelled(text):
    def rename(match):
        patterns = match.group(2).split()
        first = patterns[0].split("/")
        first[0] += "_typo"
        patterns[0] = "/".join(first)
        return match.group(1) + " ".join(patterns) + "}"
    return re.subn(r"(get_pins \{)(\S+(?: \S+)+)\}", rename, text, count=1)


def undelayed(text):
    return re.subn(r"^set_output_delay .*\[get_ports chan_idle\]\n", "", text, flags=re.M)


def main():
    case, source, target = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    text, count = {"misspelled": misspelled, "undelayed": undelayed}[case](text)
    if count == 0:
        sys.exit(f"{source}: nothing to change for {case}")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
