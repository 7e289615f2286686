# ==========================================================================
# slvt_share.py -- SLVT share of a level's standard cells
# ==========================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

LIMIT_PCT = 35.0

# Cells without logic, which the share leaves out
PHYSICAL_ONLY = {"taps": re.compile(r"^TAPCELL"), "fill and decap": re.compile(r"^(FILLER|DECAP)")}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MACROS = ("mbx_slice", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},.:;=#+\-])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            yield value, line
        line += value.count("\n")
        position = match.end()


def statements(text, path):
    statement = []
    for value, line in tokens(text, path):
        if not statement and value == "endmodule":
            yield ["endmodule"], line
            continue
        statement.append(value)
        if value == ";":
            yield statement, line
            statement = []
    if statement:
        raise Unreadable(f"{path}: the netlist ends inside a statement ({' '.join(statement[:4])} ...)")


def netlist_masters(path):
    """Leaf masters of the netlist's top module, with the counts of every copy."""
    with open(path) as stream:
        text = stream.read()
    modules = {}
    spare_counts = {}
    module = None
    for statement, line in statements(text, path):
        first = statement[0]
        if first == "module":
            module = statement[1]
            modules[module] = collections.Counter()
            spare_counts[module] = collections.Counter()
        elif module is None:
            raise Unreadable(f"{path}:{line}: '{first}' outside a module")
        elif first == "endmodule":
            module = None
        elif first in DECLARATIONS or first == "assign":
            continue
        elif (re.match(r"[A-Za-z_\\]", first) and len(statement) >= 4
              and re.match(r"[A-Za-z_\\]", statement[1]) and statement[2] == "("):
            modules[module][first] += 1
            if spares.cluster_of(statement[1]):
                spare_counts[module][first] += 1
        else:
            raise Unreadable(f"{path}:{line}: cannot read the statement '{' '.join(statement[:6])} ...'")
    if not modules:
        raise Unreadable(f"{path}: no module")

    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top modules ({', '.join(tops)})")

    def flatten(name, factor, found, spare_found):
        for master, count in modules[name].items():
            if master in modules:
                flatten(master, factor * count, found, spare_found)
            else:
                found[master] += factor * count
                spare_found[master] += factor * spare_counts[name][master]
        return found

    found, spare_found = collections.Counter(), collections.Counter()
    flatten(tops[0], 1, found, spare_found)
    return tops[0], found, spare_found


# --------------------------------------------------------------------------
# OpenROAD database
# --------------------------------------------------------------------------

def database_masters(path):
    try:
        import odb
    except ImportError:
        raise Unreadable(f"{path}: a database needs OpenROAD's Python (openroad -python)")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise Unreadable(f"{path}: no design in the database")
    block = db.getChip().getBlock()
    found = collections.Counter()
    spare_found = collections.Counter()
    for inst in block.getInsts():
        found[inst.getMaster().getName()] += 1
        if spares.cluster_of(inst.getName()):
            spare_found[inst.getMaster().getName()] += 1
    return block.getName(), found, spare_found


# --------------------------------------------------------------------------
# Share
# --------------------------------------------------------------------------

def share(path):
    if path.endswith(".odb"):
        design, masters, spare_masters = database_masters(path)
    elif path.endswith(".v"):
        design, masters, spare_masters = netlist_masters(path)
    else:
        raise Unreadable(f"{path}: neither a netlist (.v) nor a database (.odb)")

    flavours = collections.Counter()
    left_out = collections.Counter()
    for master, count in masters.items():
        physical = [kind for kind, pattern in PHYSICAL_ONLY.items() if pattern.match(master)]
        if physical:
            left_out[physical[0]] += count
        elif master in MACROS:
            left_out[f"{master} (macro)"] += count
        else:
            match = STANDARD_CELL.match(master)
            if not match:
                raise Unreadable(f"{path}: unknown master {master}")
            flavours[FLAVOURS[match.group(1)]] += count

    total = sum(flavours.values())
    if total == 0:
        raise Unreadable(f"{path}: no standard cell")
    print(f"{design}: {path}")
    print(f"  {'Flavour':<12} {'Cells':>8} {'Share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"  {flavour:<12} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>6.1f}%")
    print(f"  {'Total':<12} {total:>8}")
    for what, count in sorted(left_out.items()):
        print(f"  left out: {count} {what}")
    spare_flavours = collections.Counter()
    for master, count in spare_masters.items():
        match = STANDARD_CELL.match(master)
        spare_flavours[FLAVOURS[match.group(1)] if match else master] += count
    listed = ", ".join(f"{count} {flavour}" for flavour, count in sorted(spare_flavours.items()))
    print(f"  spare cells, in the total: {sum(spare_flavours.values())} ({listed or 'none'})")
    return design, 100.0 * flavours["SLVT"] / total, total


def main():
    # A database is read with OpenROAD's Python, so run again inside it.
    if any(path.endswith(".odb") for path in sys.argv[1:]) and "odb" not in sys.modules:
        try:
            import odb  # noqa: F401
        except ImportError:
            os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__] + sys.argv[1:])

    parser = argparse.ArgumentParser(description="SLVT share of each level's standard cells")
    parser.add_argument("designs", nargs="+", help="netlist (.v) or database (.odb) of each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    failures = []
    for path in arguments.designs:
        if not os.path.isfile(path):
            failures.append(f"{path} does not exist")
            print(f"FAIL  {path} does not exist")
            continue
        try:
            design, percent, total = share(path)
        except Unreadable as problem:
            failures.append(str(problem))
            print(f"FAIL  {problem}")
            continue
        verdict = "over" if percent > arguments.limit else "within"
        print(f"  SLVT share {percent:.1f}% of {total} standard cells, {verdict} the {arguments.limit:.0f}% limit")
        if percent > arguments.limit:
            failures.append(f"{design} SLVT share {percent:.1f}% exceeds {arguments.limit:.0f}%")

    if failures:
        print(f"SLVT FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print(f"SLVT PASS: {len(arguments.designs)} level(s) within {arguments.limit:.0f}%")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as problem:
        print(f"SLVT FAIL: {type(problem).__name__}: {problem}")
        sys.exit(1)
