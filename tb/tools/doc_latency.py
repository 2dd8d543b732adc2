#!/usr/bin/env python3
"""Print the cycles of one symbol of the latency table in the core page."""
import re
import sys


def latency_table(path):
    rows = {}
    symbol = None
    inside = False
    for line in open(path, encoding="utf-8"):
        if line.startswith("Latency and admission"):
            inside = True
        if line.startswith("Latency budget"):
            break
        if not inside:
            continue
        head = re.match(r"\s*\* - ``([^`]+)``\s*$", line)
        if head:
            symbol = head.group(1)
            continue
        cell = re.match(r"\s*- (\d+)(?: or (\d+))?\s*$", line)
        if symbol and cell:
            rows[symbol] = [int(x) for x in cell.groups() if x]
        symbol = None
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: doc_latency.py CORE_RST SYMBOL")
    rows = latency_table(sys.argv[1])
    if sys.argv[2] not in rows:
        sys.exit(f"doc_latency.py: {sys.argv[2]} not found in the latency table of {sys.argv[1]}")
    print(rows[sys.argv[2]][0])


if __name__ == "__main__":
    main()
