"""Netlist for placement and routing: DCCAs in front of the widest resets.

nextpnr promotes clocks to the primary clock lines but never a reset, so each
solver reset would otherwise reach its thousands of flip-flops through the fabric.
A DCCA is put in front of their LSR pins. Logic inputs stay on the fabric net,
so the global network feeds only flip-flop pins.
"""
import argparse
import json
import sys


def insert_buffers(module, minimum):
    cells = module["cells"]
    lsr_users = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bits = cell["connections"].get("LSR", [])
        if len(bits) == 1 and isinstance(bits[0], int):
            lsr_users.setdefault(bits[0], []).append(name)

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = name

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    inserted = []
    for bit, users in sorted(lsr_users.items()):
        if len(users) < minimum:
            continue
        driver = drivers.get(bit)
        if driver is None:
            raise SystemExit(f"pnr_netlist: net {bit} with {len(users)} LSR users has no driver")
        name = f"global_reset_{len(inserted)}"
        cells[name] = {
            "hide_name": 0, "type": "DCCA", "parameters": {}, "attributes": {},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [next_bit]},
        }
        for user in users:
            cells[user]["connections"]["LSR"] = [next_bit]
        module["netnames"][name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        inserted.append((name, driver, len(users)))
        next_bit += 1
    return inserted


def main(argv=None):
    parser = argparse.ArgumentParser(prog="flow/pnr_netlist.py")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="kinglet_top")
    parser.add_argument("--min-lsr", type=int, default=2000)
    parser.add_argument("--expect", type=int, required=True, help="number of nets that must be buffered")
    args = parser.parse_args(argv)

    design = json.load(open(args.netlist))
    module = design["modules"].get(args.top)
    if module is None:
        raise SystemExit(f"pnr_netlist: no module {args.top} in {args.netlist}")
    inserted = insert_buffers(module, args.min_lsr)
    for name, driver, count in inserted:
        print(f"pnr_netlist: {name} drives {count} LSR pins of the net from {driver}")
    if len(inserted) != args.expect:
        raise SystemExit(f"pnr_netlist: FAIL, {len(inserted)} nets with {args.min_lsr} or more LSR pins, "
                         f"expected {args.expect}")
    with open(args.output, "w") as out:
        json.dump(design, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
