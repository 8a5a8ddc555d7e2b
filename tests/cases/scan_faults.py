#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

source, target, kind = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
cells, driver = scan_chains.parse(source)


def chain(index):
    flops, _, error = scan_chains.trace(index, cells, driver, {})
    if flops is None:
        sys.exit(f"scan_faults: chain {index} of {source} is already broken, {error}")
    return flops


def instance(text, name):
    found = re.search(r"^ *\S+ +\\?" + re.escape(name) + r" +\(.*?\);", text, re.M | re.S)
    if found is None:
        sys.exit(f"scan_faults: no instance {name}")
    return found


def connection(text, name, pin):
    found = re.search(r"\." + pin + r"\((\\\S+ |[^()]*)\)", instance(text, name).group(0))
    if found is None:
        sys.exit(f"scan_faults: {name} has no pin {pin}")
    return found.group(1)


def connect(text, name, pin, net):
    found = instance(text, name)
    changed, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]*)\)", lambda _: f".{pin}({net})", found.group(0))
    if count != 1:
        sys.exit(f"scan_faults: {name} has {count} {pin} pins")
    return text[:found.start()] + changed + text[found.end():]


# Two neighbours on chain 2 swap their SCD nets. The first then shifts its own Q back in and drops
# off the chain, which is one flop shorter.
if kind == "swap":
    flops = chain(2)
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    first_scd = connection(text, first, "SCD")
    second_scd = connection(text, second, "SCD")
    text = connect(text, first, "SCD", second_scd)
    text = connect(text, second, "SCD", first_scd)
    print(f"scan_faults: SCD of {first} and {second} swapped")

# One flop in the middle of chain 3 loses its scan enable and keeps loading D while shifting.
elif kind == "enable":
    flops = chain(3)
    middle = len(flops) // 2
    victim = next(name for name in flops[middle:] if cells[name][1]["D"] != cells[name][1]["SCD"])
    text = connect(text, victim, "SCE", "1'b0")
    print(f"scan_faults: SCE of {victim} tied low")

else:
    sys.exit(f"scan_faults: unknown fault {kind}, expected swap or enable")

with open(target, "w") as handle:
    handle.write(text)
