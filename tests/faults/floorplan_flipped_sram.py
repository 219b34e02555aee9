# deliberate test bug
# Turns the first SRAM of the north row to MX in a placed partition DEF, so
# its pins face the die edge. The floorplan check must fail on it.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, encoding="utf-8") as handle:
    text = handle.read()
pattern = r"(u_sram\.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist \+ (?:FIXED|PLACED) \( \d+ \d+ \)) N ;"
text, count = re.subn(pattern, r"\1 FS ;", text, count=1)
if count != 1:
    sys.exit("no north-row SRAM found to turn")
with open(target, "w", encoding="utf-8") as handle:
    handle.write(text)
print(f"wrote {target} with one SRAM turned to MX")
