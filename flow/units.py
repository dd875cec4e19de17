"""fulmar_rzf cells by unit, from the hierarchical statistics"""

import json
import sys


def count(modules, name, multiplier, rows, depth):
    module = modules[name]
    own = sum(n for cell, n in module["num_cells_by_type"].items() if cell not in modules)
    flops = sum(n for cell, n in module["num_cells_by_type"].items() if cell.startswith("DFF"))
    rows.append((depth, name, multiplier, own, flops))
    for cell, n in sorted(module["num_cells_by_type"].items()):
        if cell in modules:
            count(modules, cell, multiplier * n, rows, depth + 1)


def main(stat_path, table_path):
    with open(stat_path) as stat:
        text = stat.read()
    modules = json.loads(text[text.index("{"):])["modules"]
    modules = {name.lstrip("\\"): value for name, value in modules.items()}
    for module in modules.values():
        module["num_cells_by_type"] = {
            cell.lstrip("\\"): n for cell, n in module["num_cells_by_type"].items()
        }
    rows = []
    count(modules, "fulmar_rzf", 1, rows, 0)

    # Fold the rows into one line for each module; the frontend names each
    # elaborated copy MODULE$PATH
    totals = {}
    for depth, name, multiplier, own, flops in rows:
        unit = name.split("$")[0]
        instances, cells, registers = totals.get(unit, (0, 0, 0))
        totals[unit] = (instances + multiplier, cells + multiplier * own, registers + multiplier * flops)
    lines = ["| unit | instances | cells each | cells | flops |", "|---|---:|---:|---:|---:|"]
    for name, (instances, cells, registers) in sorted(totals.items(), key=lambda item: -item[1][1]):
        if cells:
            lines.append(f"| {name} | {instances} | {cells // instances} | {cells} | {registers} |")
    total_cells = sum(value[1] for value in totals.values())
    total_flops = sum(value[2] for value in totals.values())
    lines.append(f"| total | | | {total_cells} | {total_flops} |")
    with open(table_path, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
