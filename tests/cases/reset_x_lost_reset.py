#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# The ray-start flag holds its value while no gate arrives, so without its set pin the flag
# stays unknown and est_ready with it.
flop = re.search(r"^ *sky130_fd_sc_hd__\w+ +\\?(u_est_in\.port_first\S*) +\(.*?\);", text, re.M | re.S)
if flop is None:
    sys.exit(f"reset_x_lost_reset: no flop u_est_in.port_first in {source}")
cell, count = re.subn(r"\.(SET_B|RESET_B)\([^()]*\)", r".\1(1'b1)", flop.group(0))
if count != 1:
    sys.exit(f"reset_x_lost_reset: {flop.group(1)} has {count} set or reset pins")

with open(target, "w") as handle:
    handle.write(text[:flop.start()] + cell + text[flop.end():])
print(f"reset_x_lost_reset: {flop.group(1)} has its set or reset pin tied high in {target}")
