# ==========================================================================
# slice_utilization.py -- slice utilization and the top's channel widths
# ==========================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

try:
    import odb
except ImportError:
    # Plain Python has no database access, so run again inside OpenROAD.
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__] + sys.argv[1:])

PLATFORM = "/opt/orfs/flow/platforms/asap7"
PLATFORM_LEFS = ("asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
                 "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")

UTILIZATION_LIMIT_PCT = 55.0
CHANNEL_LIMIT_UM = 12.0
SLICE_MASTER = "mbx_slice"

# Fill, which the flow inserts from these masters after routing
FILL_PREFIXES = ("FILLER", "DECAP")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def load(path, lefs):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        for name in PLATFORM_LEFS:
            odb.read_lef(db, f"{PLATFORM}/lef/{name}.lef")
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        raise ValueError(f"{path}: neither a database (.odb) nor a DEF (.def)")
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path}: no design was read")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area_um2(block, box):
    return um(block, box.dx()) * um(block, box.dy())


# --------------------------------------------------------------------------
# Slice utilization
# --------------------------------------------------------------------------

def check_utilization(block, limit):
    core = block.getCoreArea()
    core_area = box_area_um2(block, core)
    if core_area <= 0:
        fail(f"{block.getName()} has no core area (no rows)")
        return

    areas = collections.Counter()
    counts = collections.Counter()
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(FILL_PREFIXES):
            kind = "fill and decap (left out)"
        elif master.isBlock():
            kind = "macros"
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        elif spares.cluster_of(inst.getName()):
            kind = "spare cells"
        elif name.startswith("SDF"):
            kind = "scan flops"
        else:
            kind = "other standard cells"
        if not inst.isPlaced():
            unplaced += 1
        counts[kind] += 1
        areas[kind] += um(block, master.getWidth()) * um(block, master.getHeight())

    used = sum(area for kind, area in areas.items() if not kind.endswith("(left out)"))
    utilization = 100.0 * used / core_area
    print(f"{block.getName()}: core {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um, {core_area:.1f} um2")
    print(f"  {'Item':<28} {'Count':>7} {'Area (um2)':>11} {'Share':>7}")
    for kind in ("scan flops", "other standard cells", "spare cells", "taps", "macros", "fill and decap (left out)"):
        print(f"  {kind:<28} {counts[kind]:>7} {areas[kind]:>11.1f} {100.0 * areas[kind] / core_area:>6.1f}%")
    print(f"  {'Utilization':<28} {'':>7} {used:>11.1f} {utilization:>6.1f}%")

    if unplaced:
        fail(f"{block.getName()}: {unplaced} instances are not placed")
    if utilization > limit:
        fail(f"{block.getName()} utilization {utilization:.1f}% exceeds {limit:.0f}%")
    else:
        print(f"  utilization {utilization:.1f}%, within the {limit:.0f}% limit")


# --------------------------------------------------------------------------
# Channels between slices
# --------------------------------------------------------------------------

def spans_overlap(low_a, high_a, low_b, high_b):
    return low_a < high_b and low_b < high_a


def rows_between(block, x_low, x_high, y_low, y_high):
    found = []
    for row in block.getRows():
        box = row.getBBox()
        if spans_overlap(box.xMin(), box.xMax(), x_low, x_high) and spans_overlap(box.yMin(), box.yMax(), y_low, y_high):
            found.append(row.getName())
    return found


def check_channels(block, limit):
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
    if len(slices) < 2:
        fail(f"{block.getName()}: {len(slices)} {SLICE_MASTER} instances, so no channel to measure")
        return

    # Slices whose outlines share a height stand in one row.
    rows = []
    for inst in sorted(slices, key=lambda inst: inst.getBBox().yMin()):
        box = inst.getBBox()
        for row in rows:
            first = row[0].getBBox()
            if spans_overlap(first.yMin(), first.yMax(), box.yMin(), box.yMax()):
                row.append(inst)
                break
        else:
            rows.append([inst])

    print(f"{block.getName()}: {len(slices)} slices in {len(rows)} rows")
    print(f"  {'Channel':<24} {'x (um)':>9} {'Width (um)':>11}  Rows")
    channels = 0
    for row in rows:
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            a, b = west.getBBox(), east.getBBox()
            width = um(block, b.xMin() - a.xMax())
            y_low, y_high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
            inside = rows_between(block, a.xMax(), b.xMin(), y_low, y_high)
            name = f"{west.getName()} | {east.getName()}"
            channels += 1
            print(f"  {name:<24} {um(block, a.xMax()):>9.3f} {width:>11.3f}  {len(inside)}")
            if width < 0:
                fail(f"channel {name}: the slices overlap by {-width:.3f} um")
            elif width > limit:
                fail(f"channel {name} is {width:.3f} um wide, over {limit:.0f} um")
            if inside:
                fail(f"channel {name} is not plain: {len(inside)} rows cross it ({inside[0]} ...)")
    if channels == 0:
        fail(f"{block.getName()}: no two slices side by side, so no channel to measure")

    # The band between two rows of slices holds the top's logic and is not
    # a plain channel, so its height is only reported.
    for lower, upper in zip(rows, rows[1:]):
        low = max(inst.getBBox().yMax() for inst in lower)
        high = min(inst.getBBox().yMin() for inst in upper)
        print(f"  band between slice rows: {um(block, high - low):.3f} um high (not a plain channel)")


def main():
    parser = argparse.ArgumentParser(description="slice utilization and the top's channel widths")
    parser.add_argument("--slice", dest="slice_design", help="placed or routed slice (.odb, or .def)")
    parser.add_argument("--top", dest="top_design", help="top floorplan or later (.odb, or .def)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a DEF, such as the slice's")
    parser.add_argument("--utilization-limit", type=float, default=UTILIZATION_LIMIT_PCT)
    parser.add_argument("--channel-limit", type=float, default=CHANNEL_LIMIT_UM)
    arguments = parser.parse_args()
    if not arguments.slice_design and not arguments.top_design:
        parser.error("give --slice, --top or both")

    if arguments.slice_design:
        check_utilization(load(arguments.slice_design, arguments.lef), arguments.utilization_limit)
    if arguments.top_design:
        check_channels(load(arguments.top_design, arguments.lef), arguments.channel_limit)

    if failures:
        print(f"UTILIZATION FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as problem:
        print(f"UTILIZATION FAIL: {type(problem).__name__}: {problem}")
        sys.exit(1)
