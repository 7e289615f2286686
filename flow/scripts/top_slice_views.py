#!/usr/bin/env python3
# ==========================================================================
# top_slice_views.py -- provisional slice LEF and Liberty for the top
# ==========================================================================
"""Write a provisional abstract of mbx_slice from its planned outline and pin plan.

The top floorplans and places against these views only until the slice flow
writes its own into build/mbx_slice/views/.
"""

import argparse
from pathlib import Path

# Slice outline: 420 rows, as in the slice's own floorplan
SIDE = 113.40

# Core-port pins run between the two macro columns, within the west 100 um
COLUMN_WIDTH = 16.72
CORE_EDGE = 0.27
NORTH_LOW = CORE_EDGE + COLUMN_WIDTH + 2.0
NORTH_HIGH = min(SIDE - CORE_EDGE - COLUMN_WIDTH - 2.0, 100.0)

# Pin geometry on M5, the slice's upper vertical signal layer
M5_OFFSET = 0.012
M5_PITCH = 0.048
PIN_WIDTH = 0.024
PIN_DEPTH = 0.480

# M6 supply straps, which are the slice's supply pins
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513

# Port table of the slice boundary (name, direction, width), in the order of
# the slice's own pin plan. None opens a gap of four pin pitches.
CORE_PORT = [
    ("wake_valid", "output", 1),
    ("wake_slot", "output", 7),
    ("req_valid", "input", 1),
    ("req_ready", "output", 1),
    ("req_op", "input", 2),
    ("req_addr", "input", 15),
    ("req_cond", "input", 2),
    ("req_mask", "input", 8),
    ("req_data", "input", 64),
    ("rsp_valid", "output", 1),
    ("rsp_status", "output", 2),
    ("rsp_data", "output", 64),
]

SOUTH_WEST = [
    ("xupd_valid", "input", 1),
    ("xupd_flit", "input", 80),
    ("xupd_credit", "output", 1),
    None,
    ("xreq_valid", "output", 1),
    ("xreq_flit", "output", 80),
    ("xreq_credit", "input", 1),
    None,
    ("cmd_valid", "input", 1),
    ("cmd_op", "input", 3),
    ("cmd_target", "input", 3),
    ("cmd_line", "input", 12),
    ("cmd_arg", "input", 3),
    ("cmd_rsp_valid", "output", 1),
    ("cmd_rsp_code", "output", 2),
    ("cmd_rsp_data", "output", 16),
    ("cmd_ready", "output", 1),
]

SOUTH_EAST = [
    ("core_rst_n", "input", 1),
    ("scan_en", "input", 1),
    ("scan_in", "input", 4),
    ("scan_out", "output", 4),
    ("slice_id", "input", 3),
    None,
    ("hreq_valid", "input", 1),
    ("hreq_flit", "input", 80),
    ("hreq_credit", "output", 1),
    None,
    ("hupd_valid", "output", 1),
    ("hupd_dest", "output", 8),
    ("hupd_flit", "output", 80),
    ("hupd_credit", "input", 1),
]

GAP = 4

CLOCK = ("core_clk", "input", 1)

# Ports without a timing arc: the slice number is tied at the top
STATIC_INPUTS = {"slice_id"}

# Inputs that pass through logic before their first register keep 500 ps of
# the cycle inside the slice, which the setup below stands for (less the
# uncertainty that the top applies itself).
CONTROL_INPUTS = {"hreq_valid", "xupd_valid", "xreq_credit", "hupd_credit", "core_rst_n"}

# Register timing at the slice edge, from the slice's own register clock
# pin, per corner: clock-to-output at zero load (ps), its slope (ps/fF),
# output transition at zero load (ps) and its slope, setup and hold (ps).
CORNERS = {
    "slow": {"voltage": 0.63, "temperature": 100, "process": "ss",
           "clk_q": 95.0, "clk_q_slope": 1.8, "slew": 20.0, "slew_slope": 3.0,
           "setup": 25.0, "hold": 8.0, "scan_en_setup": 150.0,
           "control_setup": 460.0},
    "typical": {"voltage": 0.70, "temperature": 25, "process": "tt",
                "clk_q": 65.0, "clk_q_slope": 1.3, "slew": 14.0, "slew_slope": 2.2,
                "setup": 18.0, "hold": 6.0, "scan_en_setup": 105.0,
                "control_setup": 315.0},
    "fast": {"voltage": 0.77, "temperature": 25, "process": "ff",
           "clk_q": 45.0, "clk_q_slope": 0.9, "slew": 10.0, "slew_slope": 1.5,
           "setup": 12.0, "hold": 5.0, "scan_en_setup": 75.0,
           "control_setup": 220.0},
}

INPUT_CAP = 0.6
CLOCK_CAP = 1.0
LOADS = [1.0, 4.0, 16.0, 64.0]


def expand(group):
    """Yield (bit name, base name, direction, bit index or None) in plan order, None for a gap."""
    for port in group:
        if port is None:
            yield None
            continue
        name, direction, width = port
        if width == 1:
            yield name, name, direction, None
        else:
            for bit in range(width):
                yield f"{name}[{bit}]", name, direction, bit


def on_track(x):
    return round(M5_OFFSET + round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH, 3)


def pin_plan():
    """Return [(bit name, direction, use, x, edge)] for every signal pin."""
    pins = []

    # North edge: core port between the macro columns
    north = list(expand(CORE_PORT))
    tracks = int((NORTH_HIGH - NORTH_LOW) / len(north) / M5_PITCH)
    pitch = tracks * M5_PITCH
    start = (NORTH_LOW + NORTH_HIGH - (len(north) - 1) * pitch) / 2
    for index, (bit, _, direction, _) in enumerate(north):
        pins.append((bit, direction, "SIGNAL", on_track(start + index * pitch), "N"))

    # South edge: clock in the middle, update and store links and commands
    # west of it, test pins and the home's two links east of it
    pitch = 5 * M5_PITCH
    middle = on_track(SIDE / 2)
    pins.append((CLOCK[0], "input", "CLOCK", middle, "S"))
    west = list(expand(SOUTH_WEST))[::-1]
    east = list(expand(SOUTH_EAST))
    for bits, step in ((west, -pitch), (east, pitch)):
        x = middle + GAP * step
        for entry in bits:
            if entry is None:
                x += GAP * step
                continue
            bit, _, direction, _ = entry
            pins.append((bit, direction, "SIGNAL", on_track(x), "S"))
            x += step
    return pins


def write_if_changed(path, text):
    """Keep an unchanged view untouched, so that the flow does not rebuild after it."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_lef(path):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO mbx_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {SIDE:.3f} BY {SIDE:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # Signal pins
    for bit, direction, use, x, edge in pin_plan():
        y0, y1 = (SIDE - PIN_DEPTH, SIDE) if edge == "N" else (0.0, PIN_DEPTH)
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
            "    END",
            f"  END {bit}",
        ]

    # Supply straps on M6, alternating VDD and VSS
    straps = {"VDD": [], "VSS": []}
    y = STRAP_OFFSET
    while y + 2 * STRAP_WIDTH + STRAP_SPACING < SIDE:
        straps["VDD"].append(y)
        straps["VSS"].append(y + STRAP_WIDTH + STRAP_SPACING)
        y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {y0:.3f} {SIDE:.3f} {y0 + STRAP_WIDTH:.3f} ;" for y0 in straps[net]]
        lines += ["    END", f"  END {net}"]

    # Obstructions keep the pin stubs free at both routed edges
    keep = PIN_DEPTH + 0.1
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {SIDE:.3f} {SIDE:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {keep:.3f} {SIDE:.3f} {SIDE - keep:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    gaps = sorted(straps["VDD"] + straps["VSS"])
    bottom = 0.0
    for y0 in gaps:
        if y0 - 0.04 > bottom:
            lines.append(f"      RECT 0.000 {bottom:.3f} {SIDE:.3f} {y0 - 0.04:.3f} ;")
        bottom = y0 + STRAP_WIDTH + 0.04
    lines.append(f"      RECT 0.000 {bottom:.3f} {SIDE:.3f} {SIDE:.3f} ;")
    lines += ["  END", "END mbx_slice", "", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(lines))


def table(values):
    return ", ".join(f"{v:.3f}" for v in values)


def write_liberty(path, corner):
    c = CORNERS[corner]
    ports = [port for port in CORE_PORT + SOUTH_WEST + SOUTH_EAST if port is not None]
    widths = sorted({width for _, _, width in ports if width > 1})
    delays = [c["clk_q"] + c["clk_q_slope"] * load for load in LOADS]
    slews = [c["slew"] + c["slew_slope"] * load for load in LOADS]

    lines = [
        f"library (mbx_slice_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        f"  nom_process : 1;",
        f"  nom_voltage : {c['voltage']};",
        f"  nom_temperature : {c['temperature']};",
        f"  operating_conditions ({c['process']}) {{",
        "    process : 1;",
        f"    voltage : {c['voltage']};",
        f"    temperature : {c['temperature']};",
        "  }",
        f"  default_operating_conditions : {c['process']};",
        "  default_max_transition : 320;",
        "  lu_table_template (load_4) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{table(LOADS)}");',
        "  }",
    ]
    for width in widths:
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        "  cell (mbx_slice) {",
        f"    area : {SIDE * SIDE:.2f};",
        "    dont_use : true;",
        "    dont_touch : true;",
        "    interface_timing : true;",
        "    pin (core_clk) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_CAP};",
        "    }",
    ]

    for name, direction, width in ports:
        body = [f"direction : {direction};"]
        if direction == "input":
            body.append(f"capacitance : {INPUT_CAP};")
            if name not in STATIC_INPUTS:
                setup = c["setup"]
                if name == "scan_en":
                    setup = c["scan_en_setup"]
                elif name in CONTROL_INPUTS:
                    setup = c["control_setup"]
                for kind, value in (("setup_rising", setup), ("hold_rising", c["hold"])):
                    body += [
                        "timing () {",
                        '  related_pin : "core_clk";',
                        f"  timing_type : {kind};",
                        f'  rise_constraint (scalar) {{ values ("{value:.3f}"); }}',
                        f'  fall_constraint (scalar) {{ values ("{value:.3f}"); }}',
                        "}",
                    ]
        else:
            body += [
                "max_capacitance : 64;",
                "timing () {",
                '  related_pin : "core_clk";',
                "  timing_type : rising_edge;",
                "  timing_sense : non_unate;",
                f'  cell_rise (load_4) {{ values ("{table(delays)}"); }}',
                f'  cell_fall (load_4) {{ values ("{table(delays)}"); }}',
                f'  rise_transition (load_4) {{ values ("{table(slews)}"); }}',
                f'  fall_transition (load_4) {{ values ("{table(slews)}"); }}',
                "}",
            ]
        if width == 1:
            lines.append(f"    pin ({name}) {{")
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width};"]
        lines += [f"      {line}" for line in body]
        lines.append("    }")
    lines += ["  }", "}", ""]
    write_if_changed(path, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/mbx_top/provisional", help="output folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "mbx_slice.lef")
    for corner in CORNERS:
        write_liberty(out / f"mbx_slice_{corner}.lib", corner)
    print(f"provisional slice views in {out}")


if __name__ == "__main__":
    main()
