# Spare cell clusters for metal-only fixes, placed over the logic after global placement
import math
import re
import sys

import numpy
import odb

sys.path.insert(0, "flow")
from common import env, open_design, write_stage, microns, dbu

tech, design = open_design("3_1_global.odb")
block = design.getBlock()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()

reach = env("SPARE_REACH", float)
edge_keepout = env("SPARE_EDGE_KEEPOUT", float)
halo = env("MACRO_HALO", float)
cluster_cells = [item.split("=") for item in env("SPARE_CLUSTER").split()]
region_gate = env("SPARE_REGION_GATE")
high_tied = set(env("SPARE_TIED_HIGH").split())
tie_loads = env("SPARE_TIE_LOADS", int)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def master(name):
    found = tech.getDB().findMaster(name)
    if found is None:
        sys.exit(f"ERROR: no cell {name}")
    return found


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"ERROR: port {name} is missing or unconnected")
    return bterm.getNet()


# Regions by unit, from the flops that keep their hierarchical names. The bus side is split by
# clock, so that a fix on either side finds a flop of its own domain.
REGIONS = {
    "timebase": r"u_timebase\.", "req_buffer": r"u_req_buffer\.", "allocator": r"u_allocator\.",
    "phase_restore": r"u_phase_restore\.", "slot0": r"g_slot\[0\]\.", "slot1": r"g_slot\[1\]\.",
    "slot2": r"g_slot\[2\]\.", "slot3": r"g_slot\[3\]\.", "envelope0": r"g_bank\[0\]\.",
    "envelope1": r"g_bank\[1\]\.", "combiner": r"u_combiner\.", "bus": r"u_config_regs\.",
    "bus_hclk": r"u_(ahb_slave|bus_bridge)\.",
}
def clock_port(inst):
    """The clock port behind a flop, through the design's clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(4):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or drivers[0].getInst().getMaster().getName() != "sg13g2_slgcp_1":
            return None
        net = drivers[0].getInst().findITerm("CLK").getNet()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
members = {region: [] for region in REGIONS}
for inst in flops:
    name = inst.getName().replace("\\", "")
    for region, pattern in REGIONS.items():
        if re.match(pattern, name):
            # The bridge's clk half stays with the configuration registers
            if region == "bus_hclk" and clock_port(inst) != "hclk":
                region = "bus"
            members[region].append(inst)
            break
for region, insts in members.items():
    if not insts:
        sys.exit(f"ERROR: region {region} has no flops")

# Free area: the core less its pin edges and the macros with their halos, with a small margin
legal_margin = dbu(design, 5.0)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        margin = dbu(design, halo) + legal_margin
        keepouts.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

cluster_width = sum(master(cell).getWidth() for _, cell in cluster_cells) + master(region_gate).getWidth()
cluster_rows = 2
row_width = int(math.ceil(cluster_width / cluster_rows / site_width) + 4) * site_width
span_x = row_width
span_y = cluster_rows * row_height


def allowed(x, y):
    """A cluster with its lower left corner at x, y stays off the pin edges and the macro halos."""
    x_low = core.xMin() + dbu(design, edge_keepout) + legal_margin
    x_high = core.xMax() - dbu(design, edge_keepout) - legal_margin - span_x
    if not (x_low <= x <= x_high and core.yMin() <= y <= core.yMax() - span_y):
        return False
    for box in keepouts:
        if x < box[2] and x + span_x > box[0] and y < box[3] and y + span_y > box[1]:
            return False
    return True


def snap(x, y):
    column = core.xMin() + round((x - core.xMin()) / site_width) * site_width
    row = core.yMin() + round((y - core.yMin()) / row_height) * row_height
    return int(column), int(row)


# Clusters on a lattice of diamonds whose corners touch, so that each covers the cells within reach
# of its centre. The lattice's phase is chosen for the fewest clusters over the logic, and a cluster
# pushed off a pin edge or a halo may leave cells that another cluster then takes.
logic = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and not inst.getMaster().isBlock()]
points = numpy.array([centre(inst) for inst in logic], dtype=float)
reach_dbu = dbu(design, reach)


def cluster_centre(corner):
    return corner[0] + span_x / 2, corner[1] + span_y / 2


def covered_by(corner):
    x, y = cluster_centre(corner)
    return numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) <= reach_dbu


def lattice(phase_x, phase_y):
    """Centres (i, j) * reach with i + j even, shifted by the phase, that have logic within reach."""
    i = numpy.floor((points[:, 0] - phase_x) / reach_dbu)
    j = numpy.floor((points[:, 1] - phase_y) / reach_dbu)
    centres = set()
    for di in (0, 1):
        for dj in (0, 1):
            for a, b in zip((i + di).astype(int), (j + dj).astype(int)):
                if (a + b) % 2 == 0:
                    centres.add((a, b))
    found = []
    for a, b in sorted(centres):
        x, y = phase_x + a * reach_dbu, phase_y + b * reach_dbu
        if numpy.any(numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) <= reach_dbu):
            found.append((x, y))
    return found


# Allowed cluster places on a fine grid. A lattice centre that falls off them takes the nearest one,
# and cells left out of reach then go to the places that take the most of them.
step = dbu(design, 7.56)
candidates = [snap(x, y) for x in range(core.xMin(), core.xMax(), step) for y in range(core.yMin(), core.yMax(), step)]
candidates = [corner for corner in candidates if allowed(*corner)]
candidate_centres = numpy.array([cluster_centre(corner) for corner in candidates], dtype=float)
candidate_corners = numpy.array(candidates, dtype=float)


def clear_of(chosen):
    """Candidates that keep a row's gap to every chosen cluster, since the clusters are fixed."""
    free = numpy.ones(len(candidates), dtype=bool)
    for x, y in chosen:
        free &= ((candidate_corners[:, 0] >= x + span_x + row_height) | (candidate_corners[:, 0] + span_x + row_height <= x)
                 | (candidate_corners[:, 1] >= y + span_y + row_height) | (candidate_corners[:, 1] + span_y + row_height <= y))
    return free


def place(centres):
    chosen = []
    for x, y in centres:
        distance = numpy.abs(candidate_centres[:, 0] - x) + numpy.abs(candidate_centres[:, 1] - y)
        distance[~clear_of(chosen)] = numpy.inf
        if numpy.isinf(distance.min()):
            sys.exit(f"ERROR: no free place for a cluster near {microns(design, x):.1f}, {microns(design, y):.1f}")
        chosen.append(candidates[int(numpy.argmin(distance))])
    uncovered = numpy.ones(len(points), dtype=bool)
    for corner in chosen:
        uncovered &= ~covered_by(corner)
    while uncovered.any():
        remaining = points[uncovered]
        gains = numpy.zeros(len(candidates), dtype=int)
        for start in range(0, len(remaining), 256):
            block_points = remaining[start:start + 256]
            distance = (numpy.abs(candidate_centres[:, 0:1] - block_points[None, :, 0])
                        + numpy.abs(candidate_centres[:, 1:2] - block_points[None, :, 1]))
            gains += numpy.count_nonzero(distance <= reach_dbu, axis=1)
        gains[~clear_of(chosen)] = 0
        if gains.max() == 0:
            sys.exit(f"ERROR: {int(uncovered.sum())} logic cells lie out of reach of every allowed cluster place")
        corner = candidates[int(numpy.argmax(gains))]
        chosen.append(corner)
        uncovered &= ~covered_by(corner)
    return chosen


phase_step = reach_dbu // 6
corners = None
for phase_x in range(0, 2 * reach_dbu, phase_step):
    for phase_y in range(0, reach_dbu, phase_step):
        trial = place(lattice(phase_x, phase_y))
        if corners is None or len(trial) < len(corners):
            corners = trial

# A cluster belongs to the region of its nearest flop. Each region takes the cluster in it nearest to
# its flops' median, or gets one there.
region_of_flop = {inst.getName(): region for region, insts in members.items() for inst in insts}
named_flops = [inst for inst in flops if inst.getName() in region_of_flop]
flop_points = numpy.array([centre(inst) for inst in named_flops], dtype=float)


def region_at(corner):
    x, y = cluster_centre(corner)
    nearest = int(numpy.argmin(numpy.abs(flop_points[:, 0] - x) + numpy.abs(flop_points[:, 1] - y)))
    return region_of_flop[named_flops[nearest].getName()]


sites = [[None, region_at(corner), corner] for corner in corners]
for region, insts in members.items():
    xs = sorted(centre(inst)[0] for inst in insts)
    ys = sorted(centre(inst)[1] for inst in insts)
    middle = (xs[len(xs) // 2], ys[len(ys) // 2])
    own = [site for site in sites if site[1] == region and site[0] is None]
    if own:
        site = min(own, key=lambda site: abs(cluster_centre(site[2])[0] - middle[0])
                   + abs(cluster_centre(site[2])[1] - middle[1]))
        site[0] = region
    else:
        taken = clear_of([site[2] for site in sites])
        distance = numpy.abs(candidate_centres[:, 0] - middle[0]) + numpy.abs(candidate_centres[:, 1] - middle[1])
        distance[~taken] = numpy.inf
        if numpy.isinf(distance.min()):
            sys.exit(f"ERROR: no free place for the cluster of region {region}")
        sites.append([region, region, candidates[int(numpy.argmin(distance))]])
grid_count = 0
for site in sites:
    if site[0] is None:
        site[0] = f"grid{grid_count:02d}"
        grid_count += 1

# Cells of a cluster in two rows, flipped to the rails of their row
core_reset = block.findNet("core_rst_n")
if core_reset is None:
    sys.exit("ERROR: net core_rst_n is missing")
test_mode = port_net("test_mode")
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if None in supplies.values():
    sys.exit("ERROR: the supply nets VDD and VSS are missing")
# A region's own cluster also holds the clock gate of all the region's spare flops. With the gate's
# enable tied low the flops stay off in functional mode, and test_mode opens the gate for shift.
area = 0.0
gated = {}
flops_of = {}
for cluster, region, (x, y) in sites:
    hclk = region == "bus_hclk"
    insts = {}
    offset = [0] * cluster_rows
    for role, cell in cluster_cells + ([("clock_gate", region_gate)] if cluster == region else []):
        inst = odb.dbInst_create(block, master(cell), f"spare_{cluster}_{role}")
        row = min(range(cluster_rows), key=lambda index: offset[index])
        row_y = y + row * row_height
        orient = "R0" if ((row_y - core.yMin()) // row_height) % 2 == 0 else "MX"
        inst.setOrient(orient)
        inst.setLocation(x + offset[row], row_y)
        # Legalisation moved clusters by up to 11 um, onto a pin edge, so they are fixed where placed
        inst.setPlacementStatus("FIRM")
        odb.dbStringProperty_create(inst, "spare_region", region)
        offset[row] += inst.getMaster().getWidth()
        insts[role] = inst
        area += microns(design, inst.getMaster().getWidth()) * microns(design, inst.getMaster().getHeight())

    # Ties: the high one for the listed inputs, the low ones for the rest, a few loads each
    ties = {"high": [inst for role, inst in insts.items() if inst.getMaster().getName() == "sg13g2_tiehi"],
            "low": [inst for role, inst in insts.items() if inst.getMaster().getName() == "sg13g2_tielo"]}
    tie_nets = {}
    for level, cells in ties.items():
        tie_nets[level] = []
        for tie in cells:
            net = odb.dbNet_create(block, f"{tie.getName()}_net")
            tie.findITerm("L_HI" if level == "high" else "L_LO").connect(net)
            tie_nets[level].append([net, 0])

    def tie(iterm, level):
        for entry in tie_nets[level]:
            if entry[1] < tie_loads:
                iterm.connect(entry[0])
                entry[1] += 1
                return
        sys.exit(f"ERROR: cluster {cluster} has too few {level} ties")

    for role, inst in insts.items():
        kind = inst.getMaster().getName()
        if kind.startswith("sg13g2_tie"):
            continue
        if role == "clock_gate":
            gated[region] = odb.dbNet_create(block, f"{inst.getName()}_clock")
            inst.findITerm("GCLK").connect(gated[region])
            inst.findITerm("CLK").connect(port_net("hclk" if hclk else "clk"))
            inst.findITerm("SCE").connect(test_mode)
            tie(inst.findITerm("GATE"), "low")
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin_name = iterm.getMTerm().getName()
            if kind.startswith("sg13g2_sdf"):
                if pin_name == "D":
                    tie(iterm, "low")
                elif pin_name == "RESET_B":
                    iterm.connect(port_net("hresetn") if hclk else core_reset)
                continue
            tie(iterm, "high" if f"{role}.{pin_name}" in high_tied else "low")
    flops_of.setdefault(region, []).extend(inst for inst in insts.values()
                                            if inst.getMaster().getName().startswith("sg13g2_sdf"))

    # Supplies now, because global_connect skips a cell marked do-not-touch. The resizer keeps off the
    # logic and the ties. Flops and the gate stay free for the tree builder.
    for inst in insts.values():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                iterm.connect(supplies[iterm.getSigType()])
                iterm.setSpecial()
        if not inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_slgcp")):
            inst.setDoNotTouch(True)
    print(f"cluster {cluster:14s} region {region:14s} at {microns(design, x):8.2f} {microns(design, y):8.2f}")

for region, insts in flops_of.items():
    for inst in insts:
        inst.findITerm("CLK").connect(gated[region])

print(f"Spares: {len(sites)} clusters, {len(gated)} clock gates, {area:.1f} um2, "
      f"reach {reach} um over {len(logic)} logic cells")
write_stage(design, "3_1_spares.odb")
