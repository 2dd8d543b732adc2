# nextpnr pre-place script: each core's block RAMs and multipliers are fixed
# in a vertical band of its own, and the placer pulls the rest of the core
# after them. Region constraints would do the same, but the static placer
# ignores them until legalization and then spends hours moving cells in.

BANDS = {0: (0, 41), 1: (42, 83), 2: (84, 126)}
KINDS = ("DP16KD", "MULT18X18D")

# Free sites of each band, row by row
free = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in KINDS:
        continue
    loc = ctx.getBelLocation(bel)
    for core, (first, last) in BANDS.items():
        if first <= loc.x <= last:
            free.setdefault((core, kind), []).append((loc.y, loc.x, loc.z, str(bel)))
for sites in free.values():
    sites.sort()

# Cells in name order, so the banks of one table store sit side by side
fixed = {}
for name, cell in sorted(ctx.cells, key=lambda item: item[0]):
    if cell.type not in KINDS:
        continue
    for core in BANDS:
        if name.startswith("g_core[%d]." % core):
            sites = free.get((core, cell.type), [])
            if not sites:
                raise RuntimeError("no %s left in the band of core %d" % (cell.type, core))
            cell.setAttr("BEL", sites.pop(0)[3])
            fixed[(core, cell.type)] = fixed.get((core, cell.type), 0) + 1

for (core, kind), count in sorted(fixed.items()):
    print("anchors: core %d, %d %s fixed, %d left in its band" % (core, count, kind, len(free[(core, kind)])))
