from pathlib import Path

case = Path(__file__).resolve().parent


def pin(name, direction, rect):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER M1 ;\n"
            f"        RECT {rect} ;\n    END\n  END {name}\n")


def macro(name, kind, size, pins):
    return f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {size} ;\n" + "".join(pin(*p) for p in pins) + f"END {name}\n\n"


def layout(components, nets):
    text = ('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN pair ;\nUNITS DISTANCE MICRONS 1000 ;\n'
            "DIEAREA ( 0 0 ) ( 40000 40000 ) ;\n")
    text += f"COMPONENTS {len(components)} ;\n" + "".join(f"    - {c} ;\n" for c in components) + "END COMPONENTS\n"
    text += ("PINS 4 ;\n"
             "    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL\n"
             "      + PORT\n        + LAYER M4 ( -24 0 ) ( 24 96 )\n        + PLACED ( 0 5000 ) N ;\n"
             "    - rst_lite_n + NET rst_lite_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 6000 ) N ;\n"
             "    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 40000 10000 ) N ;\n"
             "    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 30000 ) N ;\n"
             "END PINS\n")
    text += f"NETS {len(nets)} ;\n" + "".join(f"    - {n} ;\n" for n in nets) + "END NETS\nEND DESIGN\n"
    return text


cells = 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n'
cells += macro("BUFx2", "CORE", "0.27 BY 0.27",
               [("A", "INPUT", "0.018 0.063 0.036 0.207"), ("Y", "OUTPUT", "0.234 0.063 0.252 0.207")])
cells += macro("DFFR", "CORE", "1.08 BY 0.27",
               [("D", "INPUT", "0.1 0.1 0.12 0.2"), ("CLK", "INPUT", "0.2 0.1 0.22 0.2"),
                ("RESETN", "INPUT", "0.3 0.1 0.32 0.2"), ("QN", "OUTPUT", "1.0 0.1 1.02 0.2")])
cells += macro("kvpu_cluster", "BLOCK", "18 BY 10",
               [("op_data[0]", "INPUT", "9 9.9 9.02 10"), ("rst_n", "INPUT", "10 9.9 10.02 10"),
                ("op_ready", "OUTPUT", "11 9.9 11.02 10")])
cells += macro("fakeram_256x128", "BLOCK", "8 BY 6",
               [("addr_in[0]", "INPUT", "0 1 0.1 1.02"), ("rd_out[0]", "OUTPUT", "0 2 0.1 2.02")])
cells += "END LIBRARY\n"
(case / "cells.lef").write_text(cells)

components = ["u_cluster0 kvpu_cluster + FIXED ( 0 30000 ) FS", "u_bank fakeram_256x128 + FIXED ( 20000 0 ) N",
              "u_sync DFFR + PLACED ( 10000 10000 ) N", "u_sync_lite DFFR + PLACED ( 11000 10000 ) N",
              "u_drv BUFx2 + PLACED ( 30000 10000 ) N"]
nets = ["rst_n ( PIN rst_n ) ( u_sync RESETN ) + USE SIGNAL",
        "rst_lite_n ( PIN rst_lite_n ) ( u_sync_lite RESETN ) + USE SIGNAL",
        "data_in ( PIN data_in ) ( u_drv A ) + USE SIGNAL",
        "to_blocks ( u_drv Y ) ( u_cluster0 op_data[0] ) ( u_bank addr_in[0] ) + USE SIGNAL",
        "block_reset ( u_sync QN ) ( u_cluster0 rst_n ) + USE SIGNAL",
        "ready ( u_cluster0 op_ready ) ( PIN ready ) + USE SIGNAL"]
(case / "before.def").write_text(layout(components, nets))

# the cures buffer the nets into the blocks, and data_in loses its pin
on_nets = list(nets)
on_nets[2] = "data_in ( PIN data_in ) ( u_drv ) + USE SIGNAL"
on_nets[3] = "to_blocks ( u_drv Y ) ( u_cure A ) + USE SIGNAL"
on_nets.insert(4, "net_cure ( u_cure Y ) ( u_cluster0 op_data[0] ) ( u_bank addr_in[0] ) + USE SIGNAL")
(case / "on.def").write_text(layout(components + ["u_cure BUFx2 + SOURCE TIMING + PLACED ( 25000 15000 ) N"], on_nets))

# the driver is resized to a cell that no LEF gives
off_components = components[:4] + ["u_drv BUFx9_UNKNOWN + PLACED ( 30000 10000 ) N"]
(case / "off.def").write_text(layout(off_components, nets))

(case / "empty.def").write_text(layout(components, []))
