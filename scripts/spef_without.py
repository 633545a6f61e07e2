#!/usr/bin/env python3
"""SPEF without the named nets, so that their parasitics can be estimated again"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="nets to leave out, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
    names = {}
    dropped = 0
    skipping = False
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                index = line.split()[1]
                name = names.get(index, index).replace("\\", "")
                skipping = name in wanted
                dropped += skipping
            elif section == "map" and line.startswith("*"):
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without: {dropped} of {len(wanted)} nets left out")


if __name__ == "__main__":
    main()
