# deliberate test bug: makes the ECO's cone list name a changed register that the routed database lacks, as a
# patch that renames a register would, so the edit step must refuse it.
import json
import sys

path = sys.argv[1]
with open(path) as stream:
    cones = json.load(stream)
cones["changed_roots"].append(["register", "\\u_seq.error_slot_renamed[0]", "D"])
with open(path, "w") as stream:
    json.dump(cones, stream, indent=1)
