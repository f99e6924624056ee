# Spare clusters of a stage database against the settings that placed them, and their list
import argparse
import collections
import os
import sys
import traceback

import odb

failures = []


def result(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source(net):
    """The port or the cell output behind a net, through buffers, clock buffers and hold delay cells."""
    for _ in range(64):
        if net is None:
            return None
        found = driver(net)
        if found is None or isinstance(found, odb.dbBTerm):
            return found
        if not found.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return found
        net = found.getInst().findITerm("A").getNet()
    return None


def name_of(found):
    if found is None:
        return "nothing"
    if isinstance(found, odb.dbBTerm):
        return found.getName()
    return f"{found.getInst().getName()}/{found.getMTerm().getName()}"


def check(block, args):
    cluster_cells = dict(item.split("=") for item in args.cluster.split())
    roles = dict(cluster_cells, clock_gate=args.gate)
    high_tied = set(args.tied_high.split())
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    result(bool(spares), "spares present", f"{len(spares)} spare cells")

    # Clusters and their regions
    clusters = collections.defaultdict(dict)
    region_of = {}
    for inst in spares:
        rest = inst.getName()[len("spare_"):]
        role = next((role for role in roles if rest.endswith("_" + role)), None)
        if role is None:
            result(False, f"spare {inst.getName()}", "its role is none of the cluster's")
            continue
        cluster = rest[:-len(role) - 1]
        clusters[cluster][role] = inst
        prop = odb.dbStringProperty_find(inst, "spare_region")
        region_of.setdefault(cluster, prop.getValue() if prop else None)

    for cluster, members in sorted(clusters.items()):
        missing = sorted(set(cluster_cells) - set(members))
        wrong = sorted(f"{role} is {inst.getMaster().getName()}" for role, inst in members.items()
                       if inst.getMaster().getName() != roles[role])
        unplaced = sorted(role for role, inst in members.items() if not inst.isPlaced())
        result(not missing and not wrong and not unplaced, f"cluster {cluster} cells",
               f"{len(members)} of {len(cluster_cells)} roles"
               + (f", missing {missing}" if missing else "") + (f", {wrong}" if wrong else "")
               + (f", unplaced {unplaced}" if unplaced else ""))

    # Amount
    area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight()) for inst in spares)
    result(area >= args.min_area, "spare area", f"{area:.1f} um2 in {len(clusters)} clusters, at least {args.min_area}")

    # Every region has a cluster of its own, which holds the clock gate of the region's spare flops
    regions = set(args.regions.split())
    held = collections.Counter(region for region in region_of.values() if region)
    gates = {cluster: members["clock_gate"] for cluster, members in clusters.items() if "clock_gate" in members}
    ungated = sorted(region for region in regions if region not in gates or region_of.get(region) != region)
    result(not (regions - set(held)) and not ungated, "regions",
           ", ".join(f"{region} {held[region]}" for region in sorted(regions))
           + (f"; none in {sorted(regions - set(held))}" if regions - set(held) else "")
           + (f"; no own cluster with a clock gate in {ungated}" if ungated else ""))

    # Connections: inputs on the cluster's ties, outputs free, flops on a chain behind the cluster's gate
    for cluster, members in sorted(clusters.items()):
        problems = []
        gate = gates.get(region_of.get(cluster))
        for role, inst in sorted(members.items()):
            kind = inst.getMaster().getName()
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                found = driver(net) if net else None
                if iterm.isOutputSignal():
                    if kind.startswith("sg13g2_tie"):
                        continue
                    if kind.startswith("sg13g2_sdf") and pin == "Q":
                        loads = [other for other in (net.getITerms() if net else []) if other.isInputSignal()]
                        if not loads and not (net and net.getBTerms()):
                            problems.append(f"{role}/Q leads no chain")
                        continue
                    if kind == "sg13g2_slgcp_1":
                        continue
                    if net is not None and (net.getBTerms() or any(other.isInputSignal() for other in net.getITerms())):
                        problems.append(f"{role}/{pin} drives {net.getName()}")
                    continue
                if not iterm.isInputSignal():
                    continue
                if kind.startswith("sg13g2_sdf"):
                    expected = {"D": "tie_low", "SCE": "scan_en", "RESET_B": ("core_rst_n", "hresetn"), "CLK": "gate",
                                "SCD": "chain"}[pin]
                elif kind == "sg13g2_slgcp_1":
                    expected = {"GATE": "tie_low", "SCE": "test_mode", "CLK": ("clk", "hclk")}[pin]
                else:
                    expected = "tie_high" if f"{role}.{pin}" in high_tied else "tie_low"
                if expected == "gate":
                    origin = source(net)
                    if gate is None or not isinstance(origin, odb.dbITerm) or origin.getInst() != gate:
                        problems.append(f"{role}/CLK comes from {name_of(origin)}, not the gate of region "
                                        f"{region_of.get(cluster)}")
                elif expected == "chain":
                    if found is None:
                        problems.append(f"{role}/SCD is undriven")
                elif expected in ("tie_low", "tie_high"):
                    tie = found.getInst() if isinstance(found, odb.dbITerm) else None
                    level = "sg13g2_tiehi" if expected == "tie_high" else "sg13g2_tielo"
                    if tie is None or tie.getMaster().getName() != level or tie not in members.values():
                        problems.append(f"{role}/{pin} is on {name_of(found)}, not the cluster's {expected}")
                else:
                    names = set(expected) if isinstance(expected, tuple) else {expected}
                    origin = source(net)
                    origin_names = {name_of(origin)}
                    if isinstance(origin, odb.dbITerm) and origin.getNet() is not None:
                        origin_names.add(origin.getNet().getName())
                    if not origin_names & names:
                        problems.append(f"{role}/{pin} comes from {name_of(origin)}, not {'/'.join(sorted(names))}")
        result(not problems, f"cluster {cluster} connections", "; ".join(problems[:4]) or "inputs tied, outputs free, flops chained")

    # Reach: every logic cell within reach of a cluster's outline. Cells of the clock network (each of
    # whose outputs drives a clock net) are not logic: a metal-only fix reconnects logic, and the tree
    # places its buffers at the sinks that they serve, an SRAM's clock pin among them.
    boxes = []
    for cluster, members in clusters.items():
        box = [min(inst.getBBox().xMin() for inst in members.values()), min(inst.getBBox().yMin() for inst in members.values()),
               max(inst.getBBox().xMax() for inst in members.values()), max(inst.getBBox().yMax() for inst in members.values())]
        boxes.append((cluster, box))
    reach = args.reach * block.getDbUnitsPerMicron()
    worst, worst_cell, counted, clock_cells = 0.0, None, 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or inst.getName().startswith("spare_") \
                or master.getName().startswith("sg13g2_fill"):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if outputs and all(net.getSigType() == "CLOCK" for net in outputs):
            clock_cells += 1
            continue
        counted += 1
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        nearest = min(max(outline[0] - x, 0, x - outline[2]) + max(outline[1] - y, 0, y - outline[3]) for _, outline in boxes)
        if nearest > worst:
            worst, worst_cell = nearest, inst.getName()
    if counted == 0:
        result(False, "reach", "no logic cells found")
    else:
        result(worst <= reach, "reach", f"{counted} logic cells ({clock_cells} clock cells not counted), farthest {um(block, worst):.1f} um from a cluster ({worst_cell}), "
               f"at most {args.reach} um")

    # Keep-outs: macro halos and the pin edges
    core = block.getCoreArea()
    halo = args.halo * block.getDbUnitsPerMicron()
    edge = args.edge * block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruding = []
    for cluster, box in boxes:
        if box[0] < core.xMin() + edge or box[2] > core.xMax() - edge:
            intruding.append(f"{cluster} on a pin edge")
        for macro in macros:
            if box[0] < macro.xMax() + halo and box[2] > macro.xMin() - halo and box[1] < macro.yMax() + halo \
                    and box[3] > macro.yMin() - halo:
                intruding.append(f"{cluster} in a macro halo")
    result(not intruding, "keep-outs", ", ".join(intruding[:4]) or f"no cluster within {args.halo} um of a macro "
           f"or {args.edge} um of the pin edges")

    # The list for the hand-off
    if args.list:
        with open(args.list, "w") as out:
            out.write("# Spare cells, written by scripts/check_spares.py\n")
            out.write("instance\tcell\tx_um\ty_um\torient\tcluster\tregion\n")
            for cluster, members in sorted(clusters.items()):
                for role, inst in sorted(members.items()):
                    x, y = inst.getLocation()
                    out.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{um(block, x):.2f}\t{um(block, y):.2f}\t"
                              f"{inst.getOrient()}\t{cluster}\t{region_of.get(cluster)}\n")
        print(f"Wrote {args.list}")


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--cluster", default=os.environ.get("SPARE_CLUSTER", ""))
parser.add_argument("--tied-high", default=os.environ.get("SPARE_TIED_HIGH", ""))
parser.add_argument("--gate", default=os.environ.get("SPARE_REGION_GATE", ""))
parser.add_argument("--regions", required=True)
parser.add_argument("--min-area", type=float, required=True)
parser.add_argument("--reach", type=float, required=True)
parser.add_argument("--halo", type=float, required=True)
parser.add_argument("--edge", type=float, required=True)
parser.add_argument("--list")
args = parser.parse_args()
try:
    if not args.cluster:
        raise ValueError("no cluster composition given (SPARE_CLUSTER)")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None or db.getChip() is None:
        raise ValueError(f"cannot read {args.db}")
    check(db.getChip().getBlock(), args)
except Exception:
    traceback.print_exc()
    result(False, "spares", "the check stopped")
if failures:
    print(f"FAIL spares: {len(failures)} items failed")
    sys.exit(1)
print("PASS spares")
