# deliberate test bug: damages a placed DEF in place for the faults of the floorplan and Vt-mix checks.
# "flip" turns lane 3's restore macro from mirrored to upright, "slvt" makes every LVT and RVT cell SLVT.
import re
import sys

mode, path = sys.argv[1], sys.argv[2]
text = open(path).read()

if mode == "flip":
    pattern = r"(- g_lane\\\[3\\\]\.u_lane\.u_restore_ram\.u_macro fakeregfile_128x64 \+ \w+ \( -?\d+ -?\d+ \)) FN"
    text, count = re.subn(pattern, r"\1 N", text, count=1)
elif mode == "slvt":
    text, count = re.subn(r"(- \S+ \w+_ASAP7_75t_)(L|R)\b", r"\1SL", text)
else:
    sys.exit(f"unknown damage {mode}")

if count == 0:
    sys.exit(f"{path}: nothing to damage for {mode}")
open(path, "w").write(text)
print(f"{path}: {mode}, {count} edits")
