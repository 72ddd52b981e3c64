"""Writes the spare cells of a routed DEF as a tab-separated list: instance, cell, x and y of the lower left corner in um, orientation."""

import argparse
import sys

from check_floorplan import SETTINGS, read_def, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    prefix = read_settings(SETTINGS)["spare_prefix"]
    _, _, components, statuses, _, _ = read_def(args.def_file)
    spares = sorted(name for name in components if name.startswith(prefix))
    if not spares:
        sys.exit("spare_list: no instance named %s* in %s" % (prefix, args.def_file))
    unplaced = [name for name in spares if components[name][1] is None]
    if unplaced:
        sys.exit("spare_list: %d spares are not placed, first %s" % (len(unplaced), unplaced[0]))

    with open(args.output, "w") as handle:
        handle.write("# spare cells of %s, written by flow/spare_list.py\n" % args.def_file)
        handle.write("instance\tcell\tx_um\ty_um\torientation\tstatus\n")
        for name in spares:
            master, x, y, orient = components[name]
            handle.write("%s\t%s\t%.3f\t%.3f\t%s\t%s\n" % (name, master, x, y, orient, statuses[name]))
    print("spare_list: %d spares written to %s" % (len(spares), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
