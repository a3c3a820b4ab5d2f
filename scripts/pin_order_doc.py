#!/usr/bin/env python3
"""Pin order section of the integration notes, written from the lane's pin table."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["edge", "order", "pin", "layer", "position_um", "bus", "bit", "symbol", "symbol_bit", "tile"]
EDGES = ("south", "north", "west", "east")
RUN = 8
PROJECT = Path(__file__).resolve().parent.parent

# Bus bits of one symbol, and symbols of one tile
SYMBOL_BITS = {"eq_i": 8, "dec_o": 2, "err_o": 1}
TILE_SYMBOLS = 4


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    rows = []
    for number, row in enumerate(reader, 2):
        if None in row or None in row.values():
            raise ValueError(f"{path}: row {number} has {len(lines[number - 1].split(','))} fields")
        for column in ("order", "bit", "symbol", "symbol_bit", "tile"):
            row[column] = int(row[column]) if row[column] != "" else None
        float(row["position_um"])
        rows.append(row)
    return rows


def check_table(rows):
    """Refuse a table whose symbols, tiles or order disagree with its own pins."""
    names = set()
    for row in rows:
        if row["pin"] in names:
            raise ValueError(f"{row['pin']} is listed twice")
        names.add(row["pin"])
        expected_name = row["bus"] if row["bit"] is None else f"{row['bus']}[{row['bit']}]"
        if row["pin"] != expected_name:
            raise ValueError(f"{row['pin']}: bus and bit give {expected_name}")
        width = SYMBOL_BITS.get(row["bus"])
        if width:
            symbol = row["bit"] // width
            expected = (symbol, row["bit"] % width, symbol // TILE_SYMBOLS)
        else:
            expected = (None, None, None)
        if (row["symbol"], row["symbol_bit"], row["tile"]) != expected:
            raise ValueError(f"{row['pin']}: symbol, symbol bit and tile differ from the packing {expected}")
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        orders = [row["order"] for row in on_edge]
        if orders != list(range(len(on_edge))):
            raise ValueError(f"the {edge} edge's order does not count up from 0")
        positions = [float(row["position_um"]) for row in on_edge]
        if positions != sorted(positions) or len(set(positions)) != len(positions):
            raise ValueError(f"the {edge} edge's positions do not rise with its order")
    unknown = {row["edge"] for row in rows} - set(EDGES)
    if unknown:
        raise ValueError(f"unknown edges {sorted(unknown)}")


def runs(on_edge):
    """Rows of up to RUN pins of one bus and layer with rising bits, cut at multiples of RUN."""
    groups = []
    for row in on_edge:
        if groups:
            last = groups[-1][-1]
            if (row["bit"] is not None and last["bit"] == row["bit"] - 1 and row["bus"] == last["bus"]
                    and row["layer"] == last["layer"] and row["bit"] % RUN and len(groups[-1]) < RUN):
                groups[-1].append(row)
                continue
        groups.append([row])
    return groups


def pins_of(group):
    first = group[0]
    if first["bit"] is None:
        return f"``{first['pin']}``"
    if len(group) == 1:
        return f"``{first['pin']}``"
    return f"``{first['bus']}[{group[-1]['bit']}:{first['bit']}]``"


def span(values):
    values = sorted(set(value for value in values if value is not None))
    if not values:
        return ""
    if len(values) == 1:
        return str(values[0])
    return f"{values[0]} to {values[-1]}"


def table(title, header, body):
    def line(cells):
        return ", ".join(f'"{cell}"' if "," in cell else cell for cell in cells)
    lines = [f".. csv-table:: {title}", f"   :header: {line(header)}", ""]
    lines.extend(f"   {line(cells)}" for cells in body)
    return "\n".join(lines) + "\n"


def edge_table(title, groups, partners=None):
    header = ["Order", "Pins", "Layer", "Symbols", "Tile"] + [f"+{index}" for index in range(RUN)]
    body = []
    for group in groups:
        pins = pins_of(group)
        if partners:
            pins += ", " + pins_of(partners[id(group[0])])
        positions = [row["position_um"] for row in group] + [""] * (RUN - len(group))
        body.append([str(group[0]["order"]), pins, group[0]["layer"], span(row["symbol"] for row in group),
                     span(row["tile"] for row in group)] + positions)

    # Symbol and tile columns only where the edge has symbols
    if not any(cells[3] for cells in body):
        header = header[:3] + header[5:]
        body = [cells[:3] + cells[5:] for cells in body]
    return table(title, header, body)


def mirrored(west, east):
    """East pins matched to the west ones, when every output lies at its input's place."""
    by_name = {row["pin"]: row for row in east}
    if len(west) != len(east):
        return None
    match = {}
    for row in west:
        if not row["bus"].endswith("_i"):
            return None
        name = row["bus"][:-2] + "_o" + row["pin"][len(row["bus"]):]
        partner = by_name.get(name)
        if partner is None or (partner["position_um"], partner["layer"]) != (row["position_um"], row["layer"]):
            return None
        match[row["pin"]] = partner
    return match


def document(rows, table_path):
    if Path(table_path).resolve().is_relative_to(PROJECT):
        table_path = Path(table_path).resolve().relative_to(PROJECT)
    check_table(rows)
    edges = {edge: [row for row in rows if row["edge"] == edge] for edge in EDGES}
    out = [
        f".. Written by scripts/pin_order_doc.py from {table_path} (make pin-order-lane).",
        "   Change the table or its rule, not this file.",
        "",
        "Pin order",
        "---------",
        "",
        "Every signal pin of the lane is placed from the pin table",
        f"``{table_path}``, and the layout check holds the placed lane against",
        "it (target ``lane pin order``). The table has a row for each pin with its",
        "edge, layer, order along the edge and the centre of the pin along the",
        "edge in um. That is x from the die's west edge for pins on the south and",
        "north edges, and y from its south edge for pins on the west and east",
        "edges. Every centre lies on a routing track of its layer, and no M5 pin",
        "is on the track next to one of the top's M5 supply straps.",
        "",
        "The tables below give the same places edge by edge, from west to east or",
        "from south to north. A row holds up to eight pins of one bus with rising",
        "bits, and column +i gives the centre of the row's lowest bit plus i. Order",
        "is the place of the row's first pin along its edge, counted from 0.",
        "",
        "Symbols are packed as in :doc:`interface`, and symbol k belongs to tile",
        f"k/{TILE_SYMBOLS} (rounded down):",
        "",
    ]
    packing = []
    for bus, width in SYMBOL_BITS.items():
        if width == 1:
            packing.append([f"``{bus}``", f"``{bus}[k]``"])
        else:
            last = "or 1" if width == 2 else f"to {width - 1}"
            packing.append([f"``{bus}``", f"``{bus}[{width}k+b]``, b = 0 {last}"])
    out.append(table("Bits of symbol k", ["Bus", "Bit b of symbol k"], packing))
    out.append("The raw word and the ring flit are passed on bit for bit and carry no")
    out.append("symbol columns. The flit's fields are given in :doc:`interface`.")
    out.append("")

    for edge in ("south", "north"):
        out.append(edge_table(f"{edge.capitalize()} edge, centres x (um)", runs(edges[edge])))
    match = mirrored(edges["west"], edges["east"])
    if match:
        groups = runs(edges["west"])
        partners = {id(group[0]): [match[row["pin"]] for row in group] for group in groups}
        out.append("Every output on the east edge lies at the height of its input on the west")
        out.append("edge, so one table gives both.")
        out.append("")
        out.append(edge_table("West and east edges, centres y (um)", groups, partners))
    else:
        for edge in ("west", "east"):
            out.append(edge_table(f"{edge.capitalize()} edge, centres y (um)", runs(edges[edge])))
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("document")
    parser.add_argument("--check", action="store_true", help="compare the document with the table and write nothing")
    arguments = parser.parse_args()
    try:
        text = document(read_table(arguments.table), arguments.table)
    except (OSError, ValueError) as error:
        sys.exit(f"pin order: {error}")
    if arguments.check:
        if not Path(arguments.document).exists() or Path(arguments.document).read_text() != text:
            sys.exit(f"{arguments.document} differs from what {arguments.table} gives")
        print(f"{arguments.document} agrees with {arguments.table}")
        return
    Path(arguments.document).write_text(text)
    print(f"{arguments.document} written from {arguments.table}")


if __name__ == "__main__":
    main()
