#!/usr/bin/env python3
"""Fails unless every SDRAM pin of a packed nextpnr-ecp5 netlist is driven and sampled by its own I/O cell."""
import argparse
import json
import re
import sys


def bel_tile(bel):
    return bel.rsplit("/", 1)[0] if bel else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed", help="netlist written by nextpnr-ecp5 --write")
    parser.add_argument("--pins", type=int, required=True, help="number of SDRAM pins expected")
    args = parser.parse_args()

    try:
        with open(args.packed) as handle:
            modules = json.load(handle)["modules"]
        top = modules["top"] if "top" in modules else next(iter(modules.values()))
        ports, cells = top["ports"], top["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"check_sdram_io: FAIL, cannot read {args.packed}: {error}")

    # Port bits by net
    pin_of = {}
    for name, port in ports.items():
        if not name.startswith("sdram_"):
            continue
        for index, bit in enumerate(port["bits"]):
            pin_of[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    # Pads and I/O logic by the nets on their ports
    pad_of = {}
    logic_by_net = {}
    for name, cell in cells.items():
        connections = cell["connections"]
        if cell["type"] == "TRELLIS_IO":
            for bit in connections.get("B", []):
                if bit in pin_of:
                    pad_of[pin_of[bit]] = (name, cell)
        elif cell["type"] == "IOLOGIC":
            for port in ("IOLDO", "IOLTO"):
                for bit in connections.get(port, []):
                    logic_by_net[bit] = (name, cell)

    faults = []
    register_clocks = set()
    clock_pin_clocks = set()

    def fault(pin, text):
        faults.append(f"{pin}: {text}")

    for pin in sorted(pin_of.values(), key=lambda p: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", p)]):
        if pin not in pad_of:
            fault(pin, "no pad cell on the pin")
            continue
        pad_name, pad = pad_of[pin]
        params = pad["parameters"]
        pad_bel = pad["attributes"].get("BEL")
        ioldo = pad["connections"].get("IOLDO", [])
        if not ioldo or ioldo[0] not in logic_by_net:
            fault(pin, f"pad {pad_name} is driven from the fabric, not from its I/O logic")
            continue
        logic_name, logic = logic_by_net[ioldo[0]]
        logic_params = logic["parameters"]
        logic_bel = logic["attributes"].get("BEL")
        if pad_bel is None or bel_tile(logic_bel) != bel_tile(pad_bel):
            fault(pin, f"I/O logic {logic_name} at {logic_bel} is not in the tile of pad {pad_bel}")
        clock = tuple(logic["connections"].get("CLK", []))

        # Clock pin from an output DDR register, every other output from an output register
        if pin == "sdram_clk":
            if params.get("DATAMUX_ODDR") != "IOLDO" or "ODDRX1" not in logic_params.get("MODE", ""):
                fault(pin, f"not driven by an ODDRX1F ({logic_params.get('MODE')})")
            clock_pin_clocks.add(clock)
            continue
        register_clocks.add(clock)
        if params.get("DATAMUX_OREG") != "IOLDO" or logic_params.get("OUTREG.OUTREGMODE") != "FF":
            fault(pin, "not driven by the output register of its I/O cell")
        if pad["connections"].get("T"):
            fault(pin, "output enable comes from the fabric")

        # Data lines also need the tristate and input registers
        if pin.startswith("sdram_dq["):
            if params.get("TRIMUX_TSREG") != "IOLTO" or logic_params.get("TSREG.OUTREGMODE") != "FF":
                fault(pin, "output enable is not the tristate register of its I/O cell")
            pad_out = pad["connections"].get("O", [])
            if logic_params.get("FF.INREGMODE") != "FF" or not logic["connections"].get("INFF"):
                fault(pin, "not sampled by the input register of its I/O cell")
            elif not pad_out or logic["connections"].get("PADDI") != pad_out:
                fault(pin, "input register does not take the pad directly")

    if len(pin_of) != args.pins:
        faults.append(f"{len(pin_of)} SDRAM pins in the netlist, {args.pins} expected")
    if len(register_clocks) > 1:
        faults.append(f"the pin registers use {len(register_clocks)} clocks")
    if register_clocks and clock_pin_clocks & register_clocks:
        faults.append("the SDRAM clock pin runs from the register clock, not the shifted one")

    for text in faults:
        print(f"check_sdram_io: FAIL, {text}")
    if faults:
        sys.exit(1)
    print(f"check_sdram_io: {len(pin_of)} SDRAM pins, each driven and sampled by the registers of its own I/O cell")


if __name__ == "__main__":
    main()
