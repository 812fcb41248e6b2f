#!/usr/bin/env python3
"""Drop nets from a SPEF file"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    # Arguments: input SPEF, output SPEF, file of net names (one a line)
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt")
    source, target, listing = sys.argv[1:4]
    with open(listing) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = 0
    kept = True
    in_map = False
    found = set()
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1].strip())
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                name = names.get(key, plain(key))
                kept = name not in drop
                if not kept:
                    dropped += 1
                    found.add(name)
            if kept:
                out.write(line)
            if line.startswith("*END"):
                kept = True
    missing = drop - found
    if missing:
        sys.exit("spef_drop_nets: not in %s: %s" % (source, " ".join(sorted(missing))))
    print("spef_drop_nets: %d nets left out of %s" % (dropped, target))


if __name__ == "__main__":
    main()
