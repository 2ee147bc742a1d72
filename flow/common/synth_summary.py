"""Cell and area summary of a Yosys netlist: all cells, standard cells, and standard cells
without the mapper's buffers."""
import json
import sys


def design(path):
    with open(path) as stream:
        report = json.load(stream)
    if "design" in report:
        return report["design"]
    (top,) = report["modules"].values()
    return top


def count(cells, test):
    return sum(number for name, number in cells.items() if test(name))


def main():
    full, cells, unbuffered = (design(path) for path in sys.argv[1:4])
    types = full["num_cells_by_type"]

    rows = [
        ("cells", full["num_cells"]),
        ("macros", count(types, lambda name: name.startswith("RM_"))),
        ("macro_area_um2", round(full["area"] - cells["area"], 1)),
        ("standard_cells", cells["num_cells"]),
        ("standard_cell_area_um2", round(cells["area"], 1)),
        ("buffers", count(types, lambda name: name.startswith("sg13g2_buf_"))),
        ("cells_without_buffers", unbuffered["num_cells"]),
        ("area_without_buffers_um2", round(unbuffered["area"], 1)),
        ("flops", count(types, lambda name: "dfrbp" in name or "sdf" in name or "dfbbp" in name)),
        ("clock_gates", count(types, lambda name: "lgcp" in name)),
        ("sequential_area_um2", round(full["sequential_area"], 1)),
    ]
    for name, value in rows:
        print(f"{name:26} {value}")


if __name__ == "__main__":
    main()
