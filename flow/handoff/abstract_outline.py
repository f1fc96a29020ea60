import argparse
import os
import sys

# Pin statements without geometry
PIN_PROPERTIES = {
    "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR",
    "ANTENNAMAXSIDEAREACAR", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA",
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "PROPERTY",
    "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
}
MACRO_PROPERTIES = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "DENSITY"}


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                for word in line.split("#", 1)[0].split():
                    # A semicolon may touch the word before it
                    if word.endswith(";") and word != ";":
                        self.words += [(word[:-1], number), (";", number)]
                    else:
                        self.words.append((word, number))
        self.position = 0

    def fail(self, message):
        number = self.words[min(max(self.position - 1, 0), len(self.words) - 1)][1] if self.words else 0
        raise ValueError(f"{self.path}:{number}: {message}")

    # Blocks open and close without a semicolon, other statements end with one
    def statement(self, closing):
        if self.position >= len(self.words):
            self.fail("the file ends inside a block")
        head = self.words[self.position][0]
        if head in ("PORT", "OBS"):
            self.position += 1
            return [head]
        if head == "END":
            following = self.words[self.position + 1][0] if self.position + 1 < len(self.words) else None
            if closing is not None and following == closing:
                self.position += 2
                return ["END", closing]
            self.position += 1
            return ["END"]
        if head in ("MACRO", "PIN") and self.position + 1 < len(self.words):
            self.position += 2
            return [head, self.words[self.position - 1][0]]
        words = []
        while self.position < len(self.words):
            word = self.words[self.position][0]
            self.position += 1
            if word == ";":
                return words
            words.append(word)
        self.fail(f"statement without a semicolon: {' '.join(words[:8])}")


def microns(word):
    return f"{float(word):.3f}"


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        statement = tokens.statement(name)
        head = statement[0]
        if statement == ["END", name]:
            break
        if head == "DIRECTION":
            pin["direction"] = " ".join(statement[1:])
        elif head == "USE":
            pin["use"] = statement[1]
        elif head == "SHAPE" or head in PIN_PROPERTIES:
            continue
        elif head == "PORT":
            layer = None
            while True:
                statement = tokens.statement(None)
                head = statement[0]
                if statement == ["END"]:
                    break
                if head == "CLASS":
                    continue
                if head == "LAYER":
                    layer = statement[1]
                    continue
                if layer is None or head not in ("RECT", "POLYGON"):
                    tokens.fail(f"unread statement in a port of {name}: {' '.join(statement)}")
                values = statement[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if head == "RECT":
                    if len(values) != 4:
                        tokens.fail(f"rectangle of {name} without four values")
                    left, bottom, right, top = (float(value) for value in values)
                    values = [min(left, right), min(bottom, top), max(left, right), max(bottom, top)]
                pin["shapes"].append(f"{layer} {head} " + " ".join(microns(value) for value in values))
        else:
            tokens.fail(f"unread statement in pin {name}: {' '.join(statement)}")
    if pin["direction"] is None or not pin["shapes"]:
        tokens.fail(f"pin {name} without a direction or a shape")
    return pin


def read_macro(path, name):
    tokens = Tokens(path)

    # Skip to the macro, whatever comes before it
    while tokens.position < len(tokens.words) - 1:
        if tokens.words[tokens.position][0] == "MACRO" and tokens.words[tokens.position + 1][0] == name:
            break
        tokens.position += 1
    else:
        raise ValueError(f"{path}: no macro {name}")
    tokens.statement(None)

    macro = {"CLASS": None, "SIZE": None, "ORIGIN": "0.000 0.000"}
    pins = {}
    while True:
        statement = tokens.statement(name)
        head = statement[0]
        if statement == ["END", name]:
            break
        if head == "CLASS":
            macro["CLASS"] = " ".join(statement[1:])
        elif head == "SIZE" and len(statement) == 4 and statement[2] == "BY":
            macro["SIZE"] = f"{microns(statement[1])} BY {microns(statement[3])}"
        elif head == "ORIGIN" and len(statement) == 3:
            macro["ORIGIN"] = f"{microns(statement[1])} {microns(statement[2])}"
        elif head == "PIN":
            if statement[1] in pins:
                tokens.fail(f"pin {statement[1]} given twice")
            pins[statement[1]] = read_pin(tokens, statement[1])
        elif head == "OBS":
            while tokens.statement(None) != ["END"]:
                pass
        elif head not in MACRO_PROPERTIES:
            tokens.fail(f"unread statement in macro {name}: {' '.join(statement)}")
    if macro["SIZE"] is None or macro["CLASS"] is None:
        raise ValueError(f"{path}: macro {name} without a size or a class")
    if not pins:
        raise ValueError(f"{path}: macro {name} without pins")
    return macro, pins


def shape_key(shape):
    layer, kind, *values = shape.split()
    return layer, kind, [float(value) for value in values]


def edge(box, width, height):
    left, bottom, right, top = box
    sides = []
    if left <= 0:
        sides.append("west")
    if right >= width:
        sides.append("east")
    if bottom <= 0:
        sides.append("south")
    if top >= height:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def summary(path, name):
    macro, pins = read_macro(path, name)
    lines = [f"MACRO {name}"] + [f"{key} {value}" for key, value in macro.items()]

    # PINS
    # One line a shape, sorted by pin name and then by shape
    for pin_name in sorted(pins):
        pin = pins[pin_name]
        for shape in sorted(pin["shapes"], key=shape_key):
            lines.append(f"PIN {pin_name} {pin['direction']} {pin['use']} {shape}")

    # PIN ORDER
    # Signal pins along each edge, west and east from south to north, south
    # and north from west to east, so a swap of two pins reads as such.
    width, height = (float(value) for value in macro["SIZE"].split(" BY "))
    sides = {"west": [], "east": [], "south": [], "north": []}
    for pin_name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            words = shape.split()
            if words[1] != "RECT":
                continue
            box = [float(value) for value in words[2:]]
            side = edge(box, width, height)
            if side is None:
                raise ValueError(f"{path}: pin {pin_name} has a shape on no single edge")
            along = box[1] if side in ("west", "east") else box[0]
            sides[side].append((along, pin_name))
    for side, placed in sides.items():
        for index, (along, pin_name) in enumerate(sorted(placed), 1):
            lines.append(f"ORDER {side} {index} {pin_name} {along:.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a block abstract, one line each")
    parser.add_argument("lef")
    parser.add_argument("--macro", default=os.environ.get("DESIGN_NAME", "marietta_hpp"))
    parser.add_argument("--run", help="the run whose hand-off LEF this is, for the title line")
    parser.add_argument("--release", help="the release of that run, for the title line")
    args = parser.parse_args()

    try:
        lines = summary(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"abstract_outline: {error}", file=sys.stderr)
        return 1
    if args.run:
        options = f"--run {args.run}" + (f" --release {args.release}" if args.release else "")
        command = f"python3 {os.path.relpath(__file__)} {options} {args.lef}"
        release = f" (release {args.release})" if args.release else ""
        print(f"# Generated by `{command}` from the hand-off LEF of run {args.run}{release}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
