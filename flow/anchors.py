# nextpnr pre-place script: each core's block RAMs and multipliers are fixed
# in a vertical band of its own, and the placer pulls the rest of the core
# after them. Region constraints would do the same, but the static placer
# ignores them until legalization and then spends hours moving cells in.
# With KH_ANCHOR_MAP set, the sites come from flow/anchor_refine.py instead.
import json
import os

BANDS = {0: (0, 41), 1: (42, 83), 2: (84, 126)}
KINDS = ("DP16KD", "MULT18X18D")

# Sites chosen from a first placement
anchor_map = os.environ.get("KH_ANCHOR_MAP", "")
if anchor_map:
    sites = json.load(open(anchor_map))
    fixed = 0
    missing = 0
    for name, cell in ctx.cells:
        if name in sites:
            cell.setAttr("BEL", sites[name])
            fixed += 1
        elif cell.type in KINDS:
            missing += 1
    if missing:
        raise RuntimeError("%d hard blocks have no site in %s" % (missing, anchor_map))
    print("anchors: %d block RAMs and multipliers fixed from %s" % (fixed, anchor_map))
else:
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
    for band_sites in free.values():
        band_sites.sort()

    # Cells in name order, so the banks of one table store sit side by side
    fixed = {}
    for name, cell in sorted(ctx.cells, key=lambda item: item[0]):
        if cell.type not in KINDS:
            continue
        for core in BANDS:
            if name.startswith("g_core[%d]." % core):
                band_sites = free.get((core, cell.type), [])
                if not band_sites:
                    raise RuntimeError("no %s left in the band of core %d" % (cell.type, core))
                cell.setAttr("BEL", band_sites.pop(0)[3])
                fixed[(core, cell.type)] = fixed.get((core, cell.type), 0) + 1

    for (core, kind), count in sorted(fixed.items()):
        print("anchors: core %d, %d %s fixed, %d left in its band" % (core, count, kind, len(free[(core, kind)])))
