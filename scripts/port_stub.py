#!/usr/bin/env python3
# ============================================================================
# port_stub.py : a module's header alone, as a black box for synthesis
# ============================================================================
#
# usage: port_stub.py RTL_FILE > STUB_FILE
#
# Copies the module declaration up to the end of its port list and closes
# it, so that a level can be synthesized around a block that is hardened
# separately.

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()

text = re.sub(r"//[^\n]*", "", text)
match = re.search(r"\bmodule\b.*?\)\s*;", text, re.S)
if not match:
    sys.exit(f"port_stub.py: no module header in {sys.argv[1]}")

print(match.group(0))
print()
print("endmodule")
