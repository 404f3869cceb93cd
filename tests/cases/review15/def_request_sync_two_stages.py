#!/usr/bin/env python3
# usage: def_request_sync_two_stages.py IN.def OUT.def
# The grade's DEF with u_regs.u_request_sync cut back to two stages: the third flop goes, and its
# loads move to the second stage's net. The routes of the changed nets are left as they are, since
# only the connectivity is read.
import re
import sys

if len(sys.argv) != 3:
    print("usage: def_request_sync_two_stages.py IN.def OUT.def", file=sys.stderr)
    sys.exit(2)

flop = "u_regs.u_request_sync.stage3$_DFF_PN0_"
second = "u_regs.u_request_sync.stage2"
third = "u_regs.u_request_sync.stage3"
text = open(sys.argv[1]).read()

# the flop
lines = text.split("\n")
component = [i for i, line in enumerate(lines) if line.startswith(f"    - {flop} ")]
if len(component) != 1:
    print(f"def_request_sync_two_stages: FAIL input: {len(component)} components named {flop}")
    sys.exit(2)
del lines[component[0]]

# the third stage's net, whose other pins join the second stage's net
start = [i for i, line in enumerate(lines) if line.startswith(f"    - {third} (")]
if len(start) != 1:
    print(f"def_request_sync_two_stages: FAIL input: no net {third}")
    sys.exit(2)
end = start[0]
while not lines[end].rstrip().endswith(";"):
    end += 1
connections = " ".join(lines[start[0]:end + 1]).split(" + ")[0]
moved = [pin for pin in re.findall(r"\( [A-Za-z_]\S* [A-Za-z]\w* \)", connections) if flop not in pin]
del lines[start[0]:end + 1]

head = [i for i, line in enumerate(lines) if line.startswith(f"    - {second} (")]
if len(head) != 1 or not moved:
    print(f"def_request_sync_two_stages: FAIL input: no net {second} or no load on {third}")
    sys.exit(2)
lines[head[0]] = lines[head[0]].replace(f"    - {second} ", f"    - {second} " + " ".join(moved) + " ", 1)

text = "\n".join(lines)
text = re.sub(r" \( " + re.escape(flop) + r" \S+ \)", "", text)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"removed {flop}, moved {len(moved)} pins to {second}")
