"""Die, rows and placed components of a DEF, in um."""

import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []          # (site, x, y, count in x, count in y, step x, step y) in DEF units
        self.components = []    # (name, master, x um, y um, orientation)
        section = []
        in_components = False
        with open(path, errors="replace") as layout:
            for line in layout:
                stripped = line.strip()
                if in_components:
                    if stripped.startswith("END COMPONENTS"):
                        break
                    section.append(stripped)
                    continue
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    self.die = tuple(n / self.units for n in numbers[:4])
                elif stripped.startswith("ROW "):
                    match = ROW.match(stripped)
                    if match:
                        site = match.group(1)
                        values = [int(v) for v in match.groups()[1:]]
                        self.rows.append((site, *values))
                elif stripped.startswith("COMPONENTS"):
                    in_components = True
        for statement in " ".join(section).split(";"):
            match = COMPONENT.search(statement)
            if match:
                name, master, _, x, y, orientation = match.groups()
                self.components.append((name, master, int(x) / self.units, int(y) / self.units, orientation))
        if self.die is None:
            raise ValueError(f"{path}: no DIEAREA")

    def core(self, row_height_um):
        """Box of all rows in um."""
        if not self.rows:
            raise ValueError("the layout has no rows")
        x0 = min(row[1] for row in self.rows) / self.units
        y0 = min(row[2] for row in self.rows) / self.units
        x1 = max(row[1] + row[3] * row[5] for row in self.rows) / self.units
        y1 = max(row[2] for row in self.rows) / self.units + row_height_um
        return x0, y0, x1, y1
