# -----------------------------------------------------------------------------
# def_writer.py : small placed DEF layouts for the check cases
# -----------------------------------------------------------------------------

import os

UNITS = 1000
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_MARGIN_X = 4.80
CORE_MARGIN_Y = 7.56


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    """Rows of the kit's core site, placed components and connected nets."""

    def __init__(self, design, sites, rows):
        self.design = design
        self.sites = sites
        self.rows = rows
        self.components = []
        self.nets = []

    def core(self):
        return (CORE_MARGIN_X, CORE_MARGIN_Y,
                CORE_MARGIN_X + self.sites * SITE_WIDTH, CORE_MARGIN_Y + self.rows * ROW_HEIGHT)

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append((name, master, x, y, orient, status))

    def fill_rows(self, prefix, master, width, count):
        """Cells side by side from the core's lower left corner, row by row."""
        lx, ly, ux, _ = self.core()
        per_row = int((ux - lx + 1e-6) // width)
        for index in range(count):
            row, slot = divmod(index, per_row)
            self.place(f"{prefix}{index}", master, lx + slot * width, ly + row * ROW_HEIGHT,
                       "N" if row % 2 == 0 else "FS")

    def connect(self, name, pins, use="SIGNAL"):
        self.nets.append((name, pins, use))

    def write(self, path, die=None):
        lx, ly, ux, uy = self.core()
        if die is None:
            die = (0, 0, ux + CORE_MARGIN_X, uy + CORE_MARGIN_Y)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n"
                      f"DESIGN {self.design} ;\nUNITS DISTANCE MICRONS {UNITS} ;\n")
            out.write(f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;\n")
            for row in range(self.rows):
                out.write(f"ROW ROW_{row} CoreSite {dbu(lx)} {dbu(ly + row * ROW_HEIGHT)} "
                          f"{'N' if row % 2 == 0 else 'FS'} DO {self.sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;\n")
            out.write(f"COMPONENTS {len(self.components)} ;\n")
            for name, master, x, y, orient, status in self.components:
                out.write(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
            out.write("END COMPONENTS\n")
            out.write(f"NETS {len(self.nets)} ;\n")
            for name, pins, use in self.nets:
                connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
                out.write(f"    - {name} {connections} + USE {use} ;\n")
            out.write("END NETS\nEND DESIGN\n")
