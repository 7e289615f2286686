# ==========================================================================
# check_floorplan.py -- slice floorplan and scan rules on a placed database
# ==========================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

try:
    import odb
except ImportError:
    # Plain Python has no database access, so run again inside OpenROAD.
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__] + sys.argv[1:])

PLATFORM = "/opt/orfs/flow/platforms/asap7"
DEFAULT_DB = "build/mbx_slice/results/asap7/mbx_slice/base/3_place.odb"
DEFAULT_CONFIG = "flow/mbx_slice/config.mk"

UTILIZATION_TARGET = 52.0
UTILIZATION_LIMIT = 55.0
UTILIZATION_FLOOR = 48.0
NORTH_SPAN_UM = 100.0
TOP_LAYER = "M6"
EDGE_TOLERANCE_UM = 0.5
SOUTH_NEAR_UM = 15.0

NORTH_PORTS = ("req_", "rsp_", "wake_")
SOUTH_GROUPS = {
    "xreq": ("xreq_",),
    "hreq": ("hreq_",),
    "hupd": ("hupd_",),
    "xupd": ("xupd_",),
    "cmd": ("cmd_",),
    "test": ("scan_", "slice_id", "core_rst_n"),
}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|DLH)")
SCAN_FLOP = re.compile(r"^SDF")

findings = []


def fail(message):
    findings.append(message)
    print(f"FAIL  {message}")


def note(message):
    print(f"      {message}")


def flow_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
        for lef in ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
                    "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x64", "fakeram7_128x64",
                    "fakeram7_256x32"):
            odb.read_lef(db, f"{PLATFORM}/lef/{lef}.lef")
        odb.read_def(db.getTech(), path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

def check_utilization(block):
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * used / area_um2(block, core)
    note(f"utilization {utilization:.1f}% of the {area_um2(block, core):.0f} um2 core "
         f"(target {UTILIZATION_TARGET:.0f}%, limit {UTILIZATION_LIMIT:.0f}%)")
    if utilization > UTILIZATION_LIMIT:
        fail(f"utilization {utilization:.1f}% exceeds {UTILIZATION_LIMIT:.0f}%")
    if utilization < UTILIZATION_FLOOR:
        fail(f"utilization {utilization:.1f}% is below {UTILIZATION_FLOOR:.0f}%, so the outline is oversized")


# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

def pin_side(block, inst):
    """Edge of the placed macro that holds its signal pins."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    macro = inst.getBBox()
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {
        "west": x - macro.xMin(),
        "east": macro.xMax() - x,
        "south": y - macro.yMin(),
        "north": macro.yMax() - y,
    }
    return min(distances, key=distances.get)


def check_macros(block, settings):
    core = block.getCoreArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    centre_x = (core.xMin() + core.xMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)

    for name, count in (("fakeram_256x64", 4), ("fakeram7_128x64", 1), ("fakeram7_256x32", 1)):
        if len(by_master.get(name, [])) != count:
            fail(f"{count} {name} expected, {len(by_master.get(name, []))} found")

    columns = {"west": [], "east": []}
    for inst in by_master.get("fakeram_256x64", []) + by_master.get("fakeram7_128x64", []):
        box = inst.getBBox()
        if abs(box.xMin() - core.xMin()) <= tolerance:
            columns["west"].append(inst)
        elif abs(box.xMax() - core.xMax()) <= tolerance:
            columns["east"].append(inst)
        else:
            fail(f"{inst.getName()} stands in neither column (x {um(block, box.xMin()):.2f} um)")

    for side, members in columns.items():
        facing = "east" if side == "west" else "west"
        for inst in members:
            pins = pin_side(block, inst)
            note(f"{inst.getName()}: {side} column, {inst.getOrient()}, pins on the {pins} edge")
            if pins != facing:
                fail(f"{inst.getName()} in the {side} column has its pins on the {pins} edge, not facing the centre")

    data_columns = [sum(1 for inst in members if inst.getMaster().getName() == "fakeram_256x64")
                    for members in columns.values()]
    if data_columns != [2, 2]:
        fail(f"data macros per column (west, east) are {data_columns}, not [2, 2]")

    for inst in by_master.get("fakeram7_128x64", []):
        if abs(inst.getBBox().yMax() - core.yMax()) > tolerance:
            fail(f"watch macro {inst.getName()} is not at the north end of its column")

    for inst in by_master.get("fakeram7_256x32", []):
        box = inst.getBBox()
        pins = pin_side(block, inst)
        facing = "east" if (box.xMin() + box.xMax()) / 2 < centre_x else "west"
        note(f"{inst.getName()}: mask macro, {inst.getOrient()}, "
             f"{um(block, box.yMin() - core.yMin()):.2f} um above the south edge, pins on the {pins} edge")
        if um(block, box.yMin() - core.yMin()) > SOUTH_NEAR_UM:
            fail(f"mask macro {inst.getName()} is {um(block, box.yMin() - core.yMin()):.1f} um from the south edge")
        if pins != facing:
            fail(f"mask macro {inst.getName()} has its pins on the {pins} edge, not facing the centre")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron()
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron()
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            fail(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
        if inst.getHalo() is None:
            fail(f"{inst.getName()} has no halo")
        keep_out = odb.Rect(int(box.xMin() - halo_x) + 1, int(box.yMin() - halo_y) + 1,
                            int(box.xMax() + halo_x) - 1, int(box.yMax() + halo_y) - 1)
        for row in block.getRows():
            if overlaps(row.getBBox(), keep_out):
                fail(f"row {row.getName()} enters the keep-out of {inst.getName()}")
                break
        for other in macros:
            if other is not inst and overlaps(other.getBBox(), box) and inst.getName() < other.getName():
                fail(f"{inst.getName()} overlaps {other.getName()}")


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

def check_pins(block):
    die = block.getDieArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    groups = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        box = bterm.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        if abs(box.yMax() - die.yMax()) <= tolerance:
            edge = "north"
        elif abs(box.yMin() - die.yMin()) <= tolerance:
            edge = "south"
        else:
            edge = "other"
        if name.startswith(NORTH_PORTS):
            if edge != "north":
                fail(f"core port pin {name} is on the {edge} edge")
            elif um(block, x - die.xMin()) > NORTH_SPAN_UM:
                fail(f"core port pin {name} lies {um(block, x - die.xMin()):.1f} um east of the west corner")
        elif name == "core_clk":
            middle = (die.xMin() + die.xMax()) / 2
            if edge != "south" or um(block, abs(x - middle)) > 1.0:
                fail(f"core_clk is not at the middle of the south edge")
        else:
            if edge != "south":
                fail(f"link, command or test pin {name} is on the {edge} edge")
            group = next((key for key, prefixes in SOUTH_GROUPS.items() if name.startswith(prefixes)), None)
            if group is None:
                fail(f"port {name} belongs to no planned group")
            else:
                groups.setdefault(group, []).append(x)

    spans = {group: (min(xs), max(xs)) for group, xs in groups.items()}
    for group, (low, high) in spans.items():
        for other, xs in groups.items():
            if other != group and any(low < x < high for x in xs):
                fail(f"pins of {other} lie among the {group} pins")
                break
    order = sorted(spans, key=lambda group: spans[group][0])
    note("south edge, west to east: " + ", ".join(
        f"{group} {um(block, spans[group][0]):.1f}-{um(block, spans[group][1]):.1f}" for group in order))


# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

def check_layers(block, settings):
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
        wire = net.getWire()
        if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    fail(f"signal net {net.getName()} is routed on {layer.getName()}")
                    break
    if above:
        fail(f"the slice has shapes on {', '.join(sorted(above))}, above {TOP_LAYER}")


# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

def check_scan(block):
    flops = 0
    scan = 0
    spare_flops = 0
    spare_cells = 0
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if spares.unused_in_database(inst):
            spare_cells += 1
            spare_flops += bool(FLOP.match(name))
            continue
        if not FLOP.match(name):
            continue
        flops += 1
        if SCAN_FLOP.match(name):
            scan += 1
            for pin in ("SE", "SI"):
                iterm = inst.findITerm(pin)
                if iterm is None or iterm.getNet() is None:
                    fail(f"scan flop {inst.getName()} has no net on {pin}")
        else:
            plain.append(f"{inst.getName()} ({name})")
    note(f"{scan} of {flops} flops are scan flops")
    note(f"unused spare cells: {spare_cells}, of which {spare_flops} flops, on no chain")
    for entry in plain[:10]:
        fail(f"flop {entry} is not a scan flop")
    if len(plain) > 10:
        fail(f"{len(plain) - 10} more flops are not scan flops")
    if flops == 0:
        fail("the database has no flops")


# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

CHAINS = 4
CHAIN_SPREAD = 0.01
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def reached_pins(net, pin_name):
    """Pins of that name, and scan outputs, that a net reaches through buffers."""
    found, ports = [], []
    nets, seen = [net], set()
    while nets:
        current = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == pin_name:
                found.append(inst)
            elif PASS_THROUGH.match(master):
                output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
                if output is not None:
                    nets.append(output.getNet())
    return found, ports


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if SCAN_FLOP.match(inst.getMaster().getName()) and not spares.unused_in_database(inst)}
    on_chain = {}
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"scan_in[{chain}] has no net")
            continue
        net, length, end = scan_in.getNet(), 0, None
        while True:
            successors, ports = reached_pins(net, "SI")
            if len(successors) + len(ports) != 1:
                names = [inst.getName() for inst in successors] + ports
                fail(f"chain {chain} after {length} flops reaches {len(names)} scan inputs or ports: {names[:4]}")
                break
            if ports:
                end = ports[0]
                break
            inst = successors[0]
            if inst.getName() in on_chain:
                fail(f"chain {chain} reaches {inst.getName()} again, which is on chain {on_chain[inst.getName()]}")
                break
            on_chain[inst.getName()] = chain
            length += 1
            net = inst.findITerm("QN").getNet()
        if end is not None and end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}, not at scan_out[{chain}]")
        lengths.append(length)
    note(f"scan chains of {', '.join(str(length) for length in lengths)} flops")
    off_chain = sorted(set(flops) - set(on_chain))
    for name in off_chain[:10]:
        fail(f"scan flop {name} is on no chain")
    if len(off_chain) > 10:
        fail(f"{len(off_chain) - 10} more scan flops are on no chain")
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > max(1, CHAIN_SPREAD * max(lengths)):
        fail(f"chains are unbalanced: {lengths}")

    scan_en = block.findBTerm("scan_en")
    enabled = set()
    if scan_en is None or scan_en.getNet() is None:
        fail("scan_en has no net")
    else:
        enabled = {inst.getName() for inst in reached_pins(scan_en.getNet(), "SE")[0]}
    for name in sorted(set(flops) - enabled)[:10]:
        fail(f"scan flop {name} does not take scan_en")
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for name in sorted(set(gates) - enabled)[:10]:
        fail(f"clock gate {name} does not take scan_en as its test enable")
    note(f"scan_en reaches {len(enabled & set(flops))} scan flops and {len(enabled & set(gates))} of {len(gates)} clock gates")


def main():
    db_path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_DB
    config_path = sys.argv[2] if len(sys.argv) > 2 else DEFAULT_CONFIG
    if not os.path.exists(db_path):
        print(f"FAIL  {db_path} does not exist")
        sys.exit(1)
    settings = flow_settings(config_path)
    db, block = load(db_path)
    print(f"Floorplan check of {block.getName()} in {db_path}")
    check_utilization(block)
    check_macros(block, settings)
    check_pins(block)
    check_layers(block, settings)
    check_scan(block)
    check_chains(block)
    if findings:
        print(f"FLOORPLAN CHECK FAILED: {len(findings)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
