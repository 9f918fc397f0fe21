import json
from pathlib import Path

import klayout.db as db

run = Path(__file__).resolve().parent / "run"
(run / "drc").mkdir(parents=True, exist_ok=True)


def window(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("bad_block")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 20))
    via = layout.layer(21, 0)
    for box in boxes:
        top.shapes(via).insert(box)
    layout.write(str(run / "drc" / name))


# a 20 um die: two columns and two rows of 10 um windows

# window0 straddles the line between columns 0 and 1, so either could hold it
window("window0.gds", [db.DBox(x, y, x + 0.1, y + 0.1)
                       for x in (9.2, 9.5, 9.8, 10.1, 10.4) for y in range(2, 9)])

# window1 lies in column 0, row 1
window("window1.gds", [db.DBox(x, y, x + 0.1, y + 0.1)
                       for x in range(1, 9) for y in range(11, 19)])

# one marker in window1 and one in column 1, row 1, which no run covered
(run / "drc" / "violations.txt").write_text("M1.S.2 5.0 15.0 5.05 15.05\n"
                                            "V1.S.4 15.0 15.0 15.05 15.05\n")

report = {
    "name": "bad_block",
    "figures": {"die_width_um": 20.0, "die_height_um": 20.0},
    "checks": {"drc": {
        "status": "pass",
        "figures": {"drc_violations": {"value": 0}},
        "notes": ["the deck ran on 2 of the die's 4 windows"],
    }},
}
(run / "report.json").write_text(json.dumps(report, indent=1) + "\n")
