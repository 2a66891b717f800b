#!/usr/bin/env python3
# ----------------------------------------------------------------------
# parasitic_correlation.py
# Global-route against extracted wire delay, by net class
# ----------------------------------------------------------------------

# Reads the two tables that parasitic_correlation.tcl writes (class, net,
# span in um, wire delay in ps) and prints, for each class, the nets
# found in both, their mean span, mean delay on each kind of
# parasitics, the mean gap, the ratio of the means and the net with the
# largest gap. A table that is missing, empty or holds a line it cannot
# parse stops the script with an error.

import statistics
import sys


def read(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("CHECK correlation FAIL: %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 4:
                    raise ValueError
                table[words[1]] = (words[0], float(words[2]), float(words[3]))
            except ValueError:
                sys.exit("CHECK correlation FAIL: unparsed line %d in %s: %r" % (number, path, line))
    if not table:
        sys.exit("CHECK correlation FAIL: %s is empty" % path)
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: parasitic_correlation.py GRT_TABLE EXTRACTED_TABLE")
    grt = read(sys.argv[1])
    extracted = read(sys.argv[2])
    classes = {}
    for name, (kind, span, delay) in grt.items():
        if name in extracted:
            classes.setdefault(kind, []).append((span, delay, extracted[name][2], name))
    if not classes:
        sys.exit("CHECK correlation FAIL: no net in both tables")
    print("%-12s %6s %8s %8s %8s %8s %7s  %s" % ("class", "nets", "span_um", "grt_ps", "ext_ps", "gap_ps",
                                                "ratio", "largest gap"))
    for kind in sorted(classes):
        rows = classes[kind]
        grt_mean = statistics.mean(row[1] for row in rows)
        ext_mean = statistics.mean(row[2] for row in rows)
        worst = max(rows, key=lambda row: row[2] - row[1])
        print("%-12s %6d %8.1f %8.2f %8.2f %8.2f %7.3f  %s %+.1f ps over %.0f um" % (
            kind, len(rows), statistics.mean(row[0] for row in rows), grt_mean, ext_mean,
            ext_mean - grt_mean, ext_mean / grt_mean if grt_mean else float("nan"),
            worst[3], worst[2] - worst[1], worst[0]))
    print("%d of %d global-route nets found in the extracted table" % (
        sum(len(rows) for rows in classes.values()), len(grt)))


if __name__ == "__main__":
    main()
