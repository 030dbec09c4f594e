#!/usr/bin/env python3
"""Copy an SDC with one fault, a bad input for flow/check_placed.tcl.

misspelled: the first get_pins pattern names a module that does not exist.
Where a list of several patterns is found, its first is taken, so the
command still runs on the others.
undelayed: every set_output_delay is left out, so the outputs become
unconstrained endpoints.
"""

import re
import sys


def misspell(pattern):
    parts = pattern.split("/")
    parts[0] += "_typo"
    return "/".join(parts)


def misspelled(text):
    def in_list(match):
        patterns = match.group(2).split()
        patterns[0] = misspell(patterns[0])
        return match.group(1) + " ".join(patterns) + "}"

    text, count = re.subn(r"(get_pins \{)(\S+(?: \S+)+)\}", in_list, text, count=1)
    if count:
        return text, count
    return re.subn(r"(get_pins \{?)([^\s{}\]]+)", lambda match: match.group(1) + misspell(match.group(2)),
                   text, count=1)


def undelayed(text):
    return re.subn(r"^[ \t]*set_output_delay .*\n", "", text, flags=re.M)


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
