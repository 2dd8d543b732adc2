#!/usr/bin/env python3
"""Copy of the elaborated RTL in which every memory starts at zero, as the EBRs and LUT RAMs do."""
import argparse
import re
import sys

# yosys write_verilog declares a memory as "reg [m:n] name [p:q];"
MEMORY = re.compile(r"^(\s*)reg \[\d+:\d+\] (\S+) \[(\d+):(\d+)\];\s*$")
IMAGE = re.compile(r"(?m)^\s+(\S+)\[\d+\] = \d+'h")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/fourstate/zero_memories.py")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args(argv)

    # A memory with an image of its own keeps it
    text = open(args.source).read()
    lines = []
    count = 0
    for module in re.split(r"(?m)^(?=module )", text):
        imaged = set(IMAGE.findall(module))
        for line in module.splitlines(keepends=True):
            lines.append(line)
            match = MEMORY.match(line)
            if not match or match.group(2) in imaged:
                continue
            indent, name, first, last = match.groups()
            low, high = sorted((int(first), int(last)))
            count += 1
            lines.append(f"{indent}initial begin : zero_memory_{count}\n"
                         f"{indent}  integer i;\n"
                         f"{indent}  for (i = {low}; i <= {high}; i = i + 1) {name}[i] = 0;\n"
                         f"{indent}end\n")
    if count == 0:
        sys.exit(f"zero_memories: FAIL, no memory in {args.source}")
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"zero_memories: {count} memories start at zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
