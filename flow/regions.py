# nextpnr pre-place script: keep each link receiver beside its bank
#
# The lanes fill most of the fabric, and without a region the placer spreads a link's
# 120 MHz logic towards the middle of the die, far from its IDDRX2F cells in the
# bank. The regions cover the receiver and its bridge, not the corner turn's own
# per-link logic, whose instance names also contain g_link.

# Device grid is X 0..126, Y 0..95; banks 6 and 3 sit at mid height on the left and right
REGIONS = {
    "link_left": (1, 28, 30, 64),
    "link_right": (98, 28, 125, 64),
}

LINK_REGION = {0: "link_left", 1: "link_left", 2: "link_right", 3: "link_right"}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    for link, region in LINK_REGION.items():
        if cell_name.startswith("u_chip.g_link[%d].u_link." % link):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print("region %s: %d cells" % (region, count))
    if count == 0:
        raise RuntimeError("no cell matched region %s" % region)
