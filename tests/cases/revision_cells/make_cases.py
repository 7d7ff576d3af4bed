#!/usr/bin/env python3
import sys
from pathlib import Path

PREFIX = "u_core.u_register_file.u_revision.u_bit"
ROW = 3780
SITE = 480


def layout(revision, missing=None, moved=None, both=None, far=None):
    """Eight pairs in one column with a read gate beside each, as DEF text."""
    components = []
    nets = []
    for bit in range(8):
        x = 100 * SITE
        y = (10 + 4 * bit) * ROW
        high = f"{PREFIX}{bit}.u_high"
        low = f"{PREFIX}{bit}.u_low"
        low_y = y + ROW if moved != bit else y + 40 * ROW
        low_x = x + 10 * SITE
        # The far pair stays within 3 rows and 20 um, but its low half is 36 um from the read gate.
        if far == bit:
            low_x, low_y = x - 40 * SITE, y + 2 * ROW
        places = {high: ("sg13g2_tiehi", x, y), low: ("sg13g2_tielo", low_x, low_y),
                  f"read_{bit}": ("sg13g2_a22oi_1", x + 20 * SITE, y)}
        for name, (master, px, py) in places.items():
            if name != (low if missing == bit else None):
                components.append(f"    - {name} {master} + PLACED ( {px} {py} ) N ;")
        driver, open_half, pin = (high, low, "L_HI") if revision >> bit & 1 else (low, high, "L_LO")
        nets.append(f"    - bit_{bit} ( {driver} {pin} ) ( read_{bit} B1 ) + USE SIGNAL ;")
        if both == bit:
            components.append(f"    - extra_{bit} sg13g2_a22oi_1 + PLACED ( {x + 30 * SITE} {y} ) N ;")
            open_pin = "L_LO" if pin == "L_HI" else "L_HI"
            nets.append(f"    - open_{bit} ( {open_half} {open_pin} ) ( extra_{bit} B1 ) + USE SIGNAL ;")
    rows = [f"ROW ROW_{index} CoreSite 0 {index * ROW} {'N' if index % 2 == 0 else 'FS'} DO 200 BY 1 STEP {SITE} 0 ;"
            for index in range(80)]
    return "\n".join(["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN revision ;",
                      "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {200 * SITE} {80 * ROW} ) ;", *rows,
                      f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                      f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = {
        "good": layout(0x03),
        "missing": layout(0x03, missing=5),
        "split": layout(0x03, moved=2),
        "both": layout(0x03, both=4),
        "pattern": layout(0x07),
        "moved": layout(0x04),
        "far": layout(0x03, far=1),
    }
    for name, text in cases.items():
        (folder / f"{name}.def").write_text(text)


if __name__ == "__main__":
    main()
