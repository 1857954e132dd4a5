# nextpnr-ecp5 --pre-place script: the monitor region at the upper left of the die
import os

# tiles x 0 to 34 and y 0 to 23 hold the multipliers of row 10 from column 4 to 32 and the
# EBR of row 22 from column 4 to 33
REGION = tuple(int(v) for v in os.environ.get("MONITOR_REGION", "0,0,34,23").split(","))
PREFIX = os.environ.get("MONITOR_PREFIX", "g_monitor.monitor.")
# the other cells may be kept out as well, which HeAP did not finish on the shipping image in full run 14
KEEP_OUT = os.environ.get("MONITOR_KEEP_OUT", "0") == "1"
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_SLICE", "DP16KD", "MULT18X18D", "ALU54B"}

# the front ends stay free, because their lane capture is fixed at the bank 6 and 7 pins
FREE = ("front_end_a.", "front_end_b.")

x0, y0, x1, y1 = REGION
ctx.createRectangularRegion("monitor", x0, y0, x1, y1)

width = height = 0
outside = []
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x)
    height = max(height, location.y)
    if location.x <= x1 and location.y > y1:
        outside.append(bel)

ctx.createRectangularRegion("modem", x1 + 1, 0, width, height)
for bel in outside:
    ctx.addBelToRegion("modem", bel)

def own_region(name, cell):
    source = str(cell.attrs["src"]) if "src" in cell.attrs else ""
    if name.startswith(PREFIX) or "rtl/spectrum_monitor/" in source:
        return "monitor"
    if PREFIX and not name.startswith(FREE) and not name.startswith("$"):
        return "modem"
    return None


# the cells of one carry chain are placed together, so they must share one region; the packer's own
# chain cells carry no design name
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    parent[root(first)] = root(second)


for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    if "$CCU2_COMB" in name:
        join(name, name.rsplit("$CCU2_COMB", 1)[0])
    if "FCO" in cell.ports and cell.ports["FCO"].net is not None:
        for user in cell.ports["FCO"].net.users:
            if user.port == "FCI":
                join(user.cell.name, name)

chains = {}
for name, cell in ctx.cells:
    if cell.type in PLACEABLE and "BEL" not in cell.attrs:
        region = own_region(name, cell)
        if region is not None:
            chains.setdefault(root(name), set()).add(region)

counts = {"monitor": 0, "modem": 0}
mixed = sum(len(found) > 1 for found in chains.values())
for name, cell in ctx.cells:
    if cell.type not in PLACEABLE or "BEL" in cell.attrs:
        continue
    found = chains.get(root(name))
    if not found:
        continue
    region = "monitor" if "monitor" in found else "modem"
    if region == "modem" and not KEEP_OUT:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1
joined = sum(1 for name in parent if root(name) != name)

print(f"monitor_region: {counts['monitor']} cells in x {x0}-{x1}, y {y0}-{y1}, {counts['modem']} cells kept out, "
      f"{joined} cells joined to a carry chain, {mixed} chains with cells of both")
# a netlist without monitor cells is an error unless MONITOR_IMAGE=shipping says it is expected
if counts["monitor"] == 0 and os.environ.get("MONITOR_IMAGE", "upgrade") != "shipping":
    raise SystemExit("monitor_region: no cell matches the monitor prefix " + repr(PREFIX))
