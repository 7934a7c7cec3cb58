#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization_repair_over.py   Final layout with too many repair buffers
# ----------------------------------------------------------------------------

# usage: utilization_repair_over.py GOOD.def GOOD_origins.txt FOLDER
# Copies of a final DEF and its origins file gain 1,300 buffers that the
# placement repair would have added, each beside the first placed buffer.
# They are written as FOLDER/6_final.def and FOLDER/6_final_origins.txt, and
# make utilization with UTILIZATION_DEFS naming that DEF must fail on the
# target of repair cells.

import re
import sys

good_def, good_origins, folder = sys.argv[1:4]
bad_def = f"{folder}/6_final.def"
added = 1300

with open(good_def) as handle:
    text = handle.read()

components = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
buffer = re.search(r"^    - \S+ sg13g2_buf_1 \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", text, re.M)
if not components or not buffer:
    sys.exit(f"{good_def} has no COMPONENTS section or no placed sg13g2_buf_1")

x, y, orient = buffer.groups()
new = "".join(f"    - fanout_extra{index} sg13g2_buf_1 + PLACED ( {x} {y} ) {orient} ;\n"
              for index in range(added))
count = int(components.group(1)) + added
text = text[:components.start()] + f"COMPONENTS {count} ;\n" + new + text[components.end():]
with open(bad_def, "w") as handle:
    handle.write(text)

with open(good_origins) as handle:
    origins = handle.read()
origins += "".join(f"fanout_extra{index} place_design\n" for index in range(added))
with open(f"{folder}/6_final_origins.txt", "w") as handle:
    handle.write(origins)
print(f"{added} buffers added")
