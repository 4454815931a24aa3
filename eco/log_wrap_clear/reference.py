#!/usr/bin/env python3
"""usage: reference.py PATCHED_SYNTH SPARE_FLOP OUTPUT

The equivalence reference of the metal-only change: the patched RTL's synthesis with its wrap
flag register named as the spare flop that carries it. Matched by name, the flag would pair
with release 2.0's flop, which stays in place and never clears."""

import re
import sys

synth, spare, output = sys.argv[1:4]
text = open(synth).read()
pattern = re.compile(r"^(\s*\S+\s+)\\u_event_log\.wrapped_q\$\S+(\s+\()", flags=re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit("reference: %d wrap flag registers in %s, expected one" % (len(found), synth))
if re.search(r"^\s*\S+\s+\\?%s\s+\(" % re.escape(spare), text, flags=re.M):
    sys.exit("reference: %s is already an instance of %s" % (spare, synth))
text = pattern.sub(lambda match: "%s%s%s" % (match.group(1), spare, match.group(2)), text)
with open(output, "w") as handle:
    handle.write(text)
print("reference: u_event_log.wrapped_q is %s in %s" % (spare, output))
