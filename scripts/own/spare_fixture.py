#!/usr/bin/env python3
# ==========================================================================
# spare_fixture.py : small placed DEF with spare groups
# ==========================================================================
import argparse
import math
import pathlib
import sys

SCALE = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
LOGIC = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
         "TIELOx1_ASAP7_75t_R"]

# Outlines in um: die, core, macros as (name, master, x, y, width, height),
# and the band that holds the logic and the spare groups
SHAPES = {
    "slice": {
        "die": (0, 0, 181.764, 97.2),
        "core": (1.08, 1.08, 180.684, 96.12),
        "macros": [("u_key_ram", "fakeram_256x128", 1.08, 6.48, 16.72, 84.0),
                   ("u_record_ram", "fakeram_256x128", 18.9, 6.48, 16.72, 84.0)],
        "band": (36.72, 1.08, 180.684, 96.12),
    },
    "top": {
        "die": (0, 0, 481.14, 240.57),
        "core": (1.296, 1.08, 479.844, 239.49),
        "macros": [("u_slice0", "fmc_slice", 1.296, 142.29, 181.764, 97.2),
                   ("u_slice1", "fmc_slice", 187.488, 142.29, 181.764, 97.2)],
        "band": (1.296, 1.08, 479.844, 138.24),
    },
}


def read_roles(path):
    roles = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if len(fields) == 4 and fields[0] == "cell":
            roles.append((fields[1], fields[2], int(fields[3])))
    return roles


def units(value):
    return int(round(value * SCALE))


def snap(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--shape", choices=sorted(SHAPES), required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--groups", type=int, help="default: the plan's groups for the design")
    parser.add_argument("--no-spares", action="store_true")
    parser.add_argument("--drop", action="append", default=[], help="GROUP:ROLE left out")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    shape = SHAPES[options.shape]
    if options.groups is None:
        for line in open(options.plan):
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "level" and fields[1] == options.design:
                options.groups = int(fields[2])
        if options.groups is None:
            print(f"{options.plan} has no level line for {options.design}")
            return 1
    roles = read_roles(options.plan)
    if not roles:
        print(f"{options.plan} has no cell lines")
        return 1
    core_left, core_bottom, core_right, core_top = shape["core"]
    band_left, band_bottom, band_right, band_top = shape["band"]
    components = []

    for name, master, x, y, _, _ in shape["macros"]:
        components.append(f"- {name} {master} + FIXED ( {units(x)} {units(y)} ) N")

    # Logic on a plain grid over the band, with a tap at each row start
    index = 0
    y = band_bottom
    while y + ROW_HEIGHT <= band_top:
        row = round((y - core_bottom) / ROW_HEIGHT)
        orient = "N" if row % 2 == 0 else "FS"
        components.append(f"- TAP_{row} TAPCELL_ASAP7_75t_R + FIXED ( {units(band_left)} {units(y)} ) {orient}")
        x = band_left + 1.08
        while x + 1.5 <= band_right:
            master = LOGIC[index % len(LOGIC)]
            components.append(f"- u_logic_{index} {master} + PLACED ( {units(x)} {units(y)} ) {orient}")
            index += 1
            x += 2.7
        components.append(f"- FILLER_{row} FILLERxp5_ASAP7_75t_R + PLACED ( {units(x)} {units(y)} ) {orient}")
        y += 2.16
    components.append(f"- u_unplaced {LOGIC[0]}")

    # Groups at the centres of a grid of cells over the band
    if not options.no_spares:
        dropped = {tuple(item.split(":", 1)) for item in options.drop}
        ratio = (band_right - band_left) / (band_top - band_bottom)
        columns = min((count for count in range(1, options.groups + 1) if options.groups % count == 0),
                      key=lambda count: abs(math.log(count * count / options.groups / ratio)))
        lines = options.groups // columns
        for group in range(options.groups):
            column, line = group % columns, group // columns
            centre_x = band_left + (column + 0.5) * (band_right - band_left) / columns
            centre_y = band_bottom + (line + 0.5) * (band_top - band_bottom) / lines
            y = snap(centre_y, core_bottom, ROW_HEIGHT)
            orient = "N" if round((y - core_bottom) / ROW_HEIGHT) % 2 == 0 else "FS"
            cells = [(role, cell, number) for role, cell, count in roles for number in range(count)]
            x = snap(centre_x - 0.5 * len(cells), core_left, SITE_WIDTH)
            for role, cell, number in cells:
                if (f"{group:02d}", role) not in dropped:
                    components.append(f"- spare_g{group:02d}_{role}{number} {cell} + PLACED "
                                      f"( {units(x)} {units(y)} ) {orient}")
                x += 1.026

    rows = []
    count = round((core_top - core_bottom) / ROW_HEIGHT)
    sites = round((core_right - core_left) / SITE_WIDTH)
    for row in range(count):
        rows.append(f"ROW ROW_{row} asap7sc7p5t {units(core_left)} {units(core_bottom + row * ROW_HEIGHT)} "
                    f"{'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {units(SITE_WIDTH)} 0 ;")

    die = shape["die"]
    text = ["# Generated by scripts/own/spare_fixture.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;', f"DESIGN {options.design} ;", f"UNITS DISTANCE MICRONS {SCALE} ;",
            f"DIEAREA ( {units(die[0])} {units(die[1])} ) ( {units(die[2])} {units(die[3])} ) ;"]
    text += rows
    text.append(f"COMPONENTS {len(components)} ;")
    text += [f"    {component} ;" for component in components]
    text += ["END COMPONENTS", "END DESIGN"]
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.out).write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
