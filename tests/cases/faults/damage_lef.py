# deliberate test bug: damages a copy of the abstract LEF in place for the fault of the LEF check.
# "move" shifts cmd_req_data[0] one M4 track north, "rename" gives it another name.
import re
import sys

mode, path = sys.argv[1], sys.argv[2]
text = open(path).read()
block = re.search(r"  PIN cmd_req_data\[0\]\n.*?  END cmd_req_data\[0\]\n", text, re.S)
if not block:
    sys.exit(f"{path}: no pin cmd_req_data[0]")

if mode == "move":
    def shifted(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"
    damaged = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", shifted, block.group(0))
elif mode == "rename":
    damaged = block.group(0).replace("cmd_req_data[0]", "cmd_req_data_0")
else:
    sys.exit(f"unknown damage {mode}")

open(path, "w").write(text[:block.start()] + damaged + text[block.end():])
print(f"{path}: {mode} cmd_req_data[0]")
