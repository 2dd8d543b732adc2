#!/usr/bin/env python3
"""Print a block's longest acknowledge wait from the Register bus table of the units page."""
import re
import sys


def ack_table(path):
    rows = {}
    block = None
    section = None
    previous = ""
    for line in open(path, encoding="utf-8"):
        if re.match(r"^-{4,}\s*$", line) and previous.strip():
            section = previous.strip()
        previous = line
        if section != "Register bus":
            continue
        head = re.match(r"\s*\* - .*\(``(\w+)``\)\s*$", line)
        if head:
            block = head.group(1)
            continue
        cell = re.match(r"\s*- (\d+)\s*$", line)
        if block and cell:
            rows[block] = int(cell.group(1))
        block = None
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: doc_ack.py UNITS_RST MODULE")
    rows = ack_table(sys.argv[1])
    if sys.argv[2] not in rows:
        sys.exit(f"doc_ack.py: {sys.argv[2]} not found in the Register bus table of {sys.argv[1]}")
    print(rows[sys.argv[2]])


if __name__ == "__main__":
    main()
