#!/usr/bin/env python3
"""Copy of the packed netlist for simulation, with the nets that the wrapper probes checked."""
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"probe_netlist: FAIL, {message}")


def mark_power_on(module, listing, top):
    names = [line.strip().split("/", 1)[-1] for line in open(listing) if line.startswith(top + "/")]
    if not names:
        fail(f"no signals of {top} in {listing}")
    power_on = set()
    missing = []
    for name in names:
        net = module["netnames"].get(name)
        if net is None:
            missing.append(name)
        else:
            power_on.update(bit for bit in net["bits"] if isinstance(bit, int))
    count = 0
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            cell["type"] = "TRELLIS_FF_FOURSTATE"
            known = cell["connections"]["Q"][0] in power_on
            cell["parameters"]["POWER_ON"] = format(int(known), "032b")
            count += known
    print(f"probe_netlist: {count} flip-flops keep a power-on value from {len(names) - len(missing)} RTL signals")
    # A signal missing here only makes the run stricter, since its flip-flops start unknown
    if missing:
        print("probe_netlist: not in the netlist: " + ", ".join(missing))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/netlist_top/probe_netlist.py")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bench", required=True, help="testbench file whose <prefix>.<name> references are probes")
    parser.add_argument("--prefix", default="netlist", help="instance name of the netlist in that file")
    parser.add_argument("--fourstate", metavar="LIST",
                        help="make every flip-flop a TRELLIS_FF_FOURSTATE, with POWER_ON set where its output "
                             "is one of the RTL signals in LIST (yosys select -list of the flattened RTL)")
    parser.add_argument("--top", default="kinglet_top")
    args = parser.parse_args(argv)

    design = json.load(open(args.netlist))
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")
    cells, nets = module["cells"], module["netnames"]

    # Yosys refuses a net and a cell of one name, which the DCCAs of
    # flow/pnr_netlist.py have
    for name in [name for name in nets if name in cells]:
        nets[name + "_net"] = nets.pop(name)

    # The bus response flags lose their names in synthesis. They are the two
    # one-bit flip-flops of the response stage beside m_rdata, and m_err is
    # the one that takes err_merged.
    merged = nets.get("regbus.err_merged")
    if merged is None:
        fail("no net regbus.err_merged")
    error_flops = [name for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_FF" and cell["connections"]["DI"] == merged["bits"]]
    if len(error_flops) != 1:
        fail(f"{len(error_flops)} flip-flops take regbus.err_merged, expected 1")
    source = cells[error_flops[0]]["attributes"].get("src")
    rdata_bits = set(nets["regbus.m_rdata"]["bits"]) if "regbus.m_rdata" in nets else set()
    stage = [name for name, cell in cells.items()
             if cell["type"] == "TRELLIS_FF" and cell["attributes"].get("src") == source
             and cell["connections"]["Q"][0] not in rdata_bits]
    ack_flops = [name for name in stage if name != error_flops[0]]
    if len(ack_flops) != 1:
        fail(f"response stage of {len(stage)} flip-flops besides m_rdata, expected m_ack and m_err")
    for name, flop in (("regbus.m_err", error_flops[0]), ("regbus.m_ack", ack_flops[0])):
        nets[name] = {"hide_name": 0, "bits": cells[flop]["connections"]["Q"], "attributes": {}}
        print(f"probe_netlist: {name} is the output of {flop}")

    # Every probe must be driven by a cell or an input, since a net that
    # synthesis left dangling reads as a constant in simulation. A bit that
    # synthesis tied to 0 or 1 is driven and is only reported.
    driven = set()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    text = open(args.bench).read()
    pattern = r"\b" + re.escape(args.prefix) + r"\.(?:\\(\S+)\s|([A-Za-z_][A-Za-z_0-9]*))"
    probes = sorted(set(re.findall(pattern, text)))
    probes = sorted({escaped or plain for escaped, plain in probes})
    if not probes:
        fail(f"no probes in {args.bench}")
    bad = []
    tied = []
    for name in probes:
        net = nets.get(name)
        if net is None:
            bad.append(f"{name} (missing)")
        elif not all(bit in ("0", "1") or (isinstance(bit, int) and bit in driven) for bit in net["bits"]):
            bad.append(f"{name} (not driven)")
        elif not all(isinstance(bit, int) for bit in net["bits"]):
            tied.append(f"{name} ({sum(not isinstance(bit, int) for bit in net['bits'])} of {len(net['bits'])})")
    if bad:
        fail("probes without a driver in the netlist: " + ", ".join(bad))
    print(f"probe_netlist: {len(probes)} probes driven in the netlist")
    if tied:
        print("probe_netlist: bits tied to a constant: " + ", ".join(tied))

    if args.fourstate:
        mark_power_on(module, args.fourstate, args.top)

    with open(args.output, "w") as out:
        json.dump(design, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
