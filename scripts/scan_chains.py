#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCK = ["clk_core"] * 7 + ["hclk"]

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s[a-z]*df[a-z]*_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|lpflow_clkinvkapwr)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def parse(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\S+)", text, re.M)
    if header is None:
        raise SystemExit(f"scan_chains: no module in {path}")
    body = text[header.end():]
    body = body[body.index(";") + 1:]

    cells = {}
    driver = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        cells[net_name(name)] = (master, connections)
        for pin, net in connections.items():
            if net and (pin in OUTPUT_PINS or pin.startswith("dout")):
                driver[net] = (net_name(name), pin)
    for target, source in ASSIGN.findall(body):
        driver[net_name(target)] = ("assign", net_name(source))
    return cells, driver


def clock_port(net, cells, driver, cache):
    seen = []
    while net not in cache:
        seen.append(net)
        if net in ("clk_core", "hclk"):
            cache[net] = net
            break
        if net not in driver:
            cache[net] = f"undriven net {net}"
            break
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        else:
            cache[net] = f"{master} {name}"
            break
    for visited in seen:
        cache[visited] = cache[net]
    return cache[net]


def trace(index, cells, driver, clock_cache):
    net = f"scan_out[{index}]"
    flops = []
    inverted = False
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            return None, inverted, f"loop at net {net}"
        seen.add(net)
        if net not in driver:
            return None, inverted, f"net {net} has no driver"
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = pins.get("SCD", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inverted = not inverted
            net = pins.get("A", "")
        else:
            return None, inverted, f"link through {master} {name} pin {pin}"
    flops.reverse()
    return flops, inverted, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths")
    args = parser.parse_args()

    cells, driver = parse(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    print(f"scan_chains: {len(cells)} cells, {len(scan_flops)} scan flops in {args.netlist}")

    clock_cache = {}
    placed = {}
    failures = 0
    plusargs = []
    for index in range(CHAINS):
        flops, inverted, error = trace(index, cells, driver, clock_cache)
        if flops is None:
            print(f"chain {index}: broken, {error}")
            failures += 1
            continue
        if not flops:
            print(f"chain {index}: no flops between scan_in[{index}] and scan_out[{index}]")
            failures += 1
            continue
        clocks = {}
        for name in flops:
            port = clock_port(cells[name][1].get("CLK", ""), cells, driver, clock_cache)
            clocks.setdefault(port, []).append(name)
            if name in placed:
                print(f"chain {index}: {name} also sits on chain {placed[name]}")
                failures += 1
            placed[name] = index
        foreign = {port: names for port, names in clocks.items() if port != CHAIN_CLOCK[index]}
        for port, names in foreign.items():
            print(f"chain {index}: {len(names)} flops clocked from {port}, first {names[0]}")
            failures += 1
        print(f"chain {index}: {len(flops)} flops, clock {CHAIN_CLOCK[index]}, "
              f"{'inverted' if inverted else 'true'} polarity, {flops[0]} to {flops[-1]}")
        plusargs.append(f"+length{index}={len(flops)}")
        plusargs.append(f"+inverted{index}={int(inverted)}")

    # The ECO spare flops of the placement stage (spare_*) stay off the chains, with tied inputs.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    unplaced = sorted(scan_flops - spares - placed.keys())
    if spares:
        print(f"scan_chains: {len(spares)} spare flops left off the chains")
    if unplaced:
        print(f"scan_chains: {len(unplaced)} scan flops on no chain, first {unplaced[0]}")
        failures += 1

    if failures:
        print("SCAN CHAINS FAIL")
        return 1
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"SCAN CHAINS PASS: {len(placed)} flops on {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
