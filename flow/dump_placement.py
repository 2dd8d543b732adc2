# nextpnr pre-route script: writes every placed cell's tile, the block RAM and
# multiplier sites and each net's cells to $KH_PLACEMENT, then ends the run
# without routing when $KH_PLACE_ONLY is set
import json
import os

KINDS = ("DP16KD", "MULT18X18D")

cells = {}
hard = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    cells[name] = (loc.x, loc.y)
    if cell.type in KINDS:
        hard[name] = cell.type

sites = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in KINDS:
        loc = ctx.getBelLocation(bel)
        sites.append((str(bel), kind, loc.x, loc.y))

nets = {}
for name, net in ctx.nets:
    members = []
    if net.driver.cell is not None:
        members.append(net.driver.cell.name)
    for user in net.users:
        members.append(user.cell.name)
    if len(members) > 1:
        nets[name] = members

with open(os.environ["KH_PLACEMENT"], "w") as out:
    json.dump({"cells": cells, "hard": hard, "sites": sites, "nets": nets}, out)
print("dump_placement: %d cells, %d nets" % (len(cells), len(nets)))

if os.environ.get("KH_PLACE_ONLY"):
    os._exit(0)
