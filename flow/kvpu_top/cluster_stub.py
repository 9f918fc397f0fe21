#!/usr/bin/env python3
"""Write a stand-in abstract and timing view of kvpu_cluster for the top floorplan.

The stand-in is used only until the cluster flow writes its real abstract. Its
outline is the planned one, its pins sit on the north edge in the cluster's own
coordinates, and its timing arcs are the cluster port budgets (50% of the clk
period inside the cluster, both directions). Every figure that rests on it is an
estimate.
"""

import argparse

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
DBU = 1000

# port order along the north edge, west to east, following the data flow
PORTS = [
    ("clk", "input", 1),
    ("rst_n", "input", 1),
    ("op_valid", "input", 1),
    ("op_ready", "output", 1),
    ("op_data", "input", 128),
    ("smem_req_valid", "output", 1),
    ("smem_req_ready", "input", 1),
    ("smem_req_write", "output", 1),
    ("smem_req_addr", "output", 11),
    ("smem_req_data", "output", 128),
    ("smem_rsp_valid", "input", 1),
    ("smem_rsp_ready", "output", 1),
    ("smem_rsp_data", "input", 128),
    ("status_busy", "output", 1),
    ("status_error", "output", 1),
    ("scan_en", "input", 1),
    ("test_mode", "input", 1),
    ("scan_in", "input", 8),
    ("scan_out", "output", 8),
]


# budgeted in shift only, at 10 ns, where they cannot bind: no arcs, so that
# the func-period flow does not hold the scan path between clusters to them
SHIFT_ONLY = {"scan_en", "test_mode", "scan_in", "scan_out"}


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def write_lef(path, width, height, pin_layer, strap_pitch):
    pins = [(bit, direction) for name, direction, width_bits in PORTS for bit in bits(name, width_bits)]
    # pins on the M5 track grid (0.048), spread over the edge less a 2 um margin at each corner
    pitch = snap((width - 4.0) / len(pins), 0.048)
    start = snap((width - pitch * (len(pins) - 1)) / 2, 0.048) + 0.012
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO kvpu_cluster",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN kvpu_cluster 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for index, (bit, direction) in enumerate(pins):
        x = start + index * pitch
        use = "CLOCK" if bit == "clk" else "SIGNAL"
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {pin_layer} ;",
            f"        RECT {x - 0.012:.3f} {height - 0.6:.3f} {x + 0.012:.3f} {height:.3f} ;",
            "    END",
            f"  END {bit}",
        ]
    # supply pins as horizontal M6 straps across the outline, nets alternating
    for net, use, offset in (("VDD", "POWER", 0.0), ("VSS", "GROUND", strap_pitch / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = 2.0 + offset
        while y + 0.288 < height - 2.0:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + 0.288:.3f} ;")
            y += strap_pitch
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        # the pin layer is kept clear along the edge so that the top can reach the pins
        top = height - 0.7 if layer == pin_layer else height
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {top:.3f} ;"]
    lines += ["  END", "END kvpu_cluster", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_liberty(path, width, height, period_ps, corner):
    inside = 0.5 * period_ps
    lines = [
        f"library (kvpu_cluster_estimate_{corner}) {{",
        '  delay_model : table_lookup ;',
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        '  capacitive_load_unit (1, ff) ;',
        '  nom_process : 1 ;',
        '  nom_voltage : 0.7 ;',
        '  nom_temperature : 25 ;',
        '  input_threshold_pct_rise : 50 ;',
        '  input_threshold_pct_fall : 50 ;',
        '  output_threshold_pct_rise : 50 ;',
        '  output_threshold_pct_fall : 50 ;',
        '  slew_lower_threshold_pct_rise : 10 ;',
        '  slew_lower_threshold_pct_fall : 10 ;',
        '  slew_upper_threshold_pct_rise : 90 ;',
        '  slew_upper_threshold_pct_fall : 90 ;',
        '  default_max_transition : 320 ;',
        "  cell (kvpu_cluster) {",
        f"    area : {width * height:.3f} ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        "    interface_timing : true ;",
        "    pin (clk) {",
        "      direction : input ;",
        "      clock : true ;",
        "      capacitance : 2.0 ;",
        "    }",
    ]

    def check(kind, value):
        return [
            "      timing () {",
            '        related_pin : "clk" ;',
            f"        timing_type : {kind} ;",
            f'        rise_constraint (scalar) {{ values ("{value:.1f}") ; }}',
            f'        fall_constraint (scalar) {{ values ("{value:.1f}") ; }}',
            "      }",
        ]

    def launch(value):
        return [
            "      timing () {",
            '        related_pin : "clk" ;',
            "        timing_type : rising_edge ;",
            f'        cell_rise (scalar) {{ values ("{value:.1f}") ; }}',
            f'        cell_fall (scalar) {{ values ("{value:.1f}") ; }}',
            '        rise_transition (scalar) { values ("20.0") ; }',
            '        fall_transition (scalar) { values ("20.0") ; }',
            "      }",
        ]

    for name, direction, width_bits in PORTS:
        if name == "clk":
            continue
        for bit in bits(name, width_bits):
            lines += [f"    pin ({bit}) {{", f"      direction : {direction} ;"]
            if name in SHIFT_ONLY:
                lines += ["      capacitance : 1.0 ;" if direction == "input" else "      max_capacitance : 40.0 ;"]
            elif direction == "input":
                lines += ["      capacitance : 1.0 ;"]
                lines += check("setup_rising", inside)
                lines += check("hold_rising", 0.0)
            else:
                lines += ["      max_capacitance : 40.0 ;"]
                lines += launch(inside)
            lines += ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, default=172.0)
    parser.add_argument("--height", type=float, default=107.0)
    parser.add_argument("--period", type=float, default=847.0, help="clk period in ps")
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="*", default=[], help="CORNER=PATH")
    args = parser.parse_args()

    width = snap(args.width, SITE_WIDTH)
    height = snap(args.height, ROW_HEIGHT)
    write_lef(args.lef, width, height, args.pin_layer, strap_pitch=4.32)
    for item in args.lib:
        corner, path = item.split("=", 1)
        write_liberty(path, width, height, args.period, corner)


if __name__ == "__main__":
    main()
