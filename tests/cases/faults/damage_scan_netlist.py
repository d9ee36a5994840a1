# deliberate test bug: damages a stitched netlist in place for the faults of the scan shift check.
# "swap" exchanges the SI nets of two scan flops that lie far apart, "enable" ties one scan flop's SE low.
import re
import sys

mode, path = sys.argv[1], sys.argv[2]
text = open(path).read()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 16:
    sys.exit(f"{path}: only {len(flops)} scan flops")


def replace_pin(instance, pin, value):
    body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({value})", instance.group(0), count=1)
    if count != 1:
        sys.exit(f"{instance.group(1)} has no {pin} pin")
    return body


def net_of(instance, pin):
    return re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", instance.group(0)).group(1)


if mode == "swap":
    first = flops[len(flops) // 16]
    second = flops[len(flops) * 9 // 16]
    edits = [(first, replace_pin(first, "SI", net_of(second, "SI"))),
             (second, replace_pin(second, "SI", net_of(first, "SI")))]
elif mode == "enable":
    victim = flops[len(flops) // 3]
    edits = [(victim, replace_pin(victim, "SE", "1'b0"))]
else:
    sys.exit(f"unknown damage {mode}")

for instance, body in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    text = text[:instance.start()] + body + text[instance.end():]
open(path, "w").write(text)
print(f"{path}: {mode} at " + ", ".join(instance.group(1) for instance, _ in edits))
