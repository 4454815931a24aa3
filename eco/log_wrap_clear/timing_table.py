#!/usr/bin/env python3
"""usage: timing_table.py WORK TABLE [STATE]: the slacks before the change and after it (STATE
"after", the pre-route estimate, or "final", the routed change), and a failure where a path of
the change loses its margin"""

import os
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
work, table = sys.argv[1:3]
state = sys.argv[3] if len(sys.argv) > 3 else "after"


def read(state, corner, mode):
    path = os.path.join(work, "%s_%s_%s.txt" % (state, corner, mode))
    if not os.path.exists(path):
        sys.exit("timing: no %s" % path)
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            sys.exit("timing: line not understood in %s: %s" % (path, line.strip()))
        rows[words[0]] = [None if word == "-" else float(word) for word in words[1:]]
    return rows


results = {(name, corner, mode): read(name, corner, mode)
           for name in ("before", state) for corner in CORNERS for mode in MODES}
names = []
for key in ((state, "slow", "func"), ("before", "slow", "func")):
    for name in results[key]:
        if name not in names:
            names.append(name)

misses = []
with open(table, "w") as output:
    output.write("worst setup and hold slack in ps through each changed net and of each path of the\n")
    if state == "after":
        output.write("change, before (release 2.0, extracted) and after (patched, changed nets estimated\n")
        output.write("from placement); '-' where the net or path does not exist\n\n")
    else:
        output.write("change, before (release 2.0) and after (the routed change), each with its own sign-off\n")
        output.write("extraction; '-' where the net or path does not exist\n\n")
    header = "%-46s" % "net or path"
    for corner in CORNERS:
        for mode in MODES:
            header += " %-27s" % ("%s %s setup / hold" % (corner, mode))
    output.write(header + "\n")
    for name in names:
        line = "%-46s" % name
        for corner in CORNERS:
            for mode in MODES:
                cells = []
                for index in range(2):
                    before = results[("before", corner, mode)].get(name, [None, None])[index]
                    after = results[(state, corner, mode)].get(name, [None, None])[index]
                    cells.append("%s>%s" % ("-" if before is None else "%.1f" % before,
                                            "-" if after is None else "%.1f" % after))
                    if after is not None and after < 0:
                        misses.append("%s %s %s %s %.1f ps" % (name, corner, mode, ("setup", "hold")[index], after))
                line += " %-27s" % " / ".join(cells)
        output.write(line.rstrip() + "\n")
    output.write("\n%s\n" % ("misses: " + "; ".join(misses) if misses else "no path of the change misses"))
print(open(table).read(), end="")
if misses:
    sys.exit(1)
