import re
import sys

lef_in, lef_out = sys.argv[1:3]

# The die is 2.84 um taller than drawn, and pkt_valid sits one track (0.46 um) east of its shape.
lef = open(lef_in).read()
lef, resized = re.subn(r"SIZE 3120\.585 BY 2087\.16 ;", "SIZE 3120.585 BY 2090 ;", lef)


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x0 + 0.46:g} {y0:g} {x1 + 0.46:g} {y1:g} ;"


lef, moved = re.subn(r"(  PIN pkt_valid\n(?:.*\n)*?\s+RECT  )([-0-9. ]+?) ;", shift, lef)
if (resized, moved) != (1, 1):
    sys.exit(f"{lef_in}: bad case not planted ({resized}, {moved})")
open(lef_out, "w").write(lef)
