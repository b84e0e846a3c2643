#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, so that a session can time those nets on estimates."""

import sys


def main():
    source, names_file, target = sys.argv[1:4]
    dropped_names = {line.strip() for line in open(names_file) if line.strip()}
    indices = set()
    dropped = 0
    skipping = False
    with open(source) as stream, open(target, "w") as output:
        in_map = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                if name.strip() in dropped_names:
                    indices.add(index)
            elif in_map and line.strip() == "":
                pass
            if line.startswith("*D_NET"):
                in_map = False
                skipping = line.split()[1] in indices
                dropped += skipping
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"nets left out of the SPEF {dropped} of {len(dropped_names)} named")
    return 0


if __name__ == "__main__":
    sys.exit(main())
