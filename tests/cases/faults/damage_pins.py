# deliberate test bug: swaps the places of two pins in a placed DEF, in place, for the fault of the pin check.
# rf_rdata_data[0] and rf_wreq_data[0] share a bank column, so only their order along the north edge changes.
import re
import sys

path = sys.argv[1]
first, second = "rf_rdata_data[0]", "rf_wreq_data[0]"
text = open(path).read()


def placement(pin):
    pattern = r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) )(\( -?\d+ -?\d+ \))" % re.escape(pin)
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"{path}: no placed pin {pin}")
    return match


one, other = placement(first), placement(second)
spans = sorted([(one.span(2), other.group(2)), (other.span(2), one.group(2))], reverse=True)
for (start, end), location in spans:
    text = text[:start] + location + text[end:]
open(path, "w").write(text)
print(f"{path}: swapped {first} and {second}")
