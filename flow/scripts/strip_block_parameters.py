#!/usr/bin/env python3
import re
import sys

# The slang frontend gives a blackboxed partition's instance its module's
# local parameters, which the OpenROAD netlist reader rejects. A hardened
# partition takes no parameters, so they are dropped.
netlist, blocks = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
pattern = re.compile(r"\b(%s)\s*#\((?:[^()]|\([^()]*\))*\)\s*" % "|".join(map(re.escape, blocks)))
text, count = pattern.subn(lambda match: match.group(1) + " ", text)
open(netlist, "w").write(text)
print(f"{netlist}: parameters dropped from {count} partition instances")
