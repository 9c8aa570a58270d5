# DEF and LEF reading for the project checks

import re


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets=True):
    """Die, rows, components (master, status, x, y, orient) and net connections of a DEF."""
    layout = Layout()
    section = None
    statement = []
    ended = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    if len(numbers) != 4:
                        raise ValueError("only a rectangular die is read")
                    layout.die = tuple(numbers)
                elif words[0] == "ROW":
                    layout.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                        "count_x": int(words[7]), "count_y": int(words[9]),
                                        "step_x": int(words[11]), "step_y": int(words[12])})
                elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and with_nets):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place:
                    entry = (fields[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
                else:
                    entry = (fields[2], "UNPLACED", 0, 0, "N")
                layout.components[unescape(fields[1])] = entry
            elif section == "PINS":
                layout.pins[text.split()[1]] = text
            elif section == "NETS":
                head = text.split(" + ")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                layout.nets[unescape(text.split()[1])] = [(unescape(inst), pin) for inst, pin in pins]
    if not ended:
        raise ValueError(f"{path} ends before END DESIGN")
    return layout


def read_lef_macros(paths):
    return read_lef(paths)[0]


def read_lef(paths):
    """Size, class and pins (direction, use) of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[:2] == ["END", site]:
                        site = None
                elif words[0] == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] in macros and macros[words[1]] is macro:
                        macro = None
    return macros, sites
