import re

from brotula.errors import PlanError

# Keywords whose statement ends with a semicolon. Anything else inside a MACRO is skipped to its semicolon.
BLOCK_KEYWORDS = ("MACRO", "PIN", "PORT", "OBS", "END")


def _tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def _statement(tokens, index):
    words = []
    while index < len(tokens) and tokens[index] != ";":
        words.append(tokens[index])
        index += 1
    return words, index + 1


def _rect(words, dbu):
    numbers = [word for word in words if word != "MASK"]
    if len(numbers) == 5:
        numbers = numbers[1:]
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in numbers[:4])
    return [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]


def read_lef_masters(path, dbu):
    """Macros of a LEF file as snapshot masters, lengths in database units.

    Only SIZE, SYMMETRY, PIN (DIRECTION, USE, PORT LAYER RECT) and OBS are read. Polygons and vias are
    skipped, which is enough for pin edges and origin grids.
    """
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            tokens = _tokens(stream.read())
    except OSError as error:
        raise PlanError(f"cannot read LEF {path}: {error.strerror}") from None

    masters = {}
    macro = pin = layer = None
    in_obs = False
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "PROPERTYDEFINITIONS":
            while index < len(tokens) and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            index += 2
        elif word == "MACRO":
            macro = {"name": tokens[index + 1], "width": 0, "height": 0, "symmetry": [], "pins": [], "obs": []}
            masters[macro["name"]] = macro
            index += 2
        elif word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if pin is not None and following == pin["name"]:
                pin = None
                index += 2
            elif macro is not None and following == macro["name"]:
                macro = None
                index += 2
            else:
                in_obs = False
                layer = None
                index += 1
        elif macro is None:
            index += 1
        elif word == "PIN":
            pin = {"name": tokens[index + 1], "direction": None, "use": None, "layer": None, "rects": []}
            macro["pins"].append(pin)
            index += 2
        elif word == "PORT":
            layer = None
            index += 1
        elif word == "OBS":
            in_obs = True
            pin = None
            layer = None
            index += 1
        else:
            words, index = _statement(tokens, index)
            if word == "SIZE":
                macro["width"] = round(float(words[1]) * dbu)
                macro["height"] = round(float(words[3]) * dbu)
            elif word == "SYMMETRY":
                macro["symmetry"] = sorted(words[1:])
            elif word == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif word == "USE" and pin is not None:
                pin["use"] = words[1]
            elif word == "LAYER":
                layer = words[1]
            elif word == "RECT" and layer is not None:
                rect = _rect(words[1:], dbu)
                if in_obs:
                    macro["obs"].append({"layer": layer, "rect": rect})
                elif pin is not None:
                    pin["rects"].append(rect)
                    if pin["layer"] is None:
                        pin["layer"] = layer
    if not masters:
        raise PlanError(f"LEF {path} holds no MACRO")
    return masters
