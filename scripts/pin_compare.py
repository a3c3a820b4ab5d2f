"""Pin equality of two LEF views: macro name, size, pin order, and each pin's direction, use, layers and rectangles."""

import argparse
import pathlib
import re
import sys


def read_macro(path):
    """(name, size, [(pin, direction, use, [(layer, kind, points), ...]), ...]) of the one macro in a LEF file."""
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text()))
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    names = [tokens[index + 1] for index, word in enumerate(tokens[:-1]) if word == "MACRO"]
    if len(names) != 1:
        raise ValueError(f"{path} holds {len(names)} macros, not one")
    name = names[0]
    position = tokens.index("MACRO") + 2

    size = None
    pins = []
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1] == name:
            break
        if word == "SIZE":
            size = tuple(statement()[1:])
        elif word == "PIN":
            pin = tokens[position + 1]
            position += 2
            direction = use = None
            shapes = []
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == pin):
                if tokens[position] in ("PORT", "END"):
                    position += 1
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    direction = " ".join(words[1:])
                elif words[0] == "USE":
                    use = " ".join(words[1:])
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    if layer is None:
                        raise ValueError(f"{path}: pin {pin} has a shape before any LAYER")
                    shapes.append((layer, words[0], tuple(float(value) for value in words[1:] if value != "MASK")))
            position += 2
            pins.append((pin, direction, use, shapes))
        elif word == "OBS":
            # Blockages are the layout's own and may differ between grades.
            position += 1
            while tokens[position] != "END":
                position += 1
            position += 1
        else:
            statement()
    if size is None:
        raise ValueError(f"{path}: macro {name} has no SIZE")
    return name, size, pins


def first_difference(reference, candidate):
    name, size, pins = reference
    other_name, other_size, other_pins = candidate
    if name != other_name:
        return f"MACRO {name} against {other_name}"
    if size != other_size:
        return f"SIZE {' '.join(size)} against {' '.join(other_size)}"
    for number, (pin, other) in enumerate(zip(pins, other_pins), 1):
        if pin[0] != other[0]:
            return f"pin {number} is {pin[0]} against {other[0]}"
        for index, label in ((1, "direction"), (2, "use")):
            if pin[index] != other[index]:
                return f"pin {pin[0]}: {label} {pin[index]} against {other[index]}"
        if len(pin[3]) != len(other[3]):
            return f"pin {pin[0]}: {len(pin[3])} shapes against {len(other[3])}"
        for shape, other_shape in zip(pin[3], other[3]):
            if shape != other_shape:
                return f"pin {pin[0]}: {shape[0]} {shape[1]} {shape[2]} against {other_shape[0]} {other_shape[1]} {other_shape[2]}"
    if len(pins) != len(other_pins):
        extra = pins[len(other_pins)][0] if len(pins) > len(other_pins) else other_pins[len(pins)][0]
        return f"{len(pins)} pins against {len(other_pins)}, first unmatched {extra}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("candidate", type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        reference = read_macro(arguments.reference)
        candidate = read_macro(arguments.candidate)
    except (OSError, ValueError, IndexError) as error:
        print(f"pins: FAIL, can't read the views: {error}")
        return 2
    difference = first_difference(reference, candidate)
    if difference:
        print(f"pins: FAIL, {arguments.candidate} differs from {arguments.reference}: {difference}")
        return 1
    name, size, pins = reference
    shapes = sum(len(pin[3]) for pin in pins)
    print(f"pins: PASS, {arguments.candidate} equals {arguments.reference}: MACRO {name}, SIZE {' '.join(size)}, "
          f"{len(pins)} pins in the same order, {shapes} shapes on the same layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
