"""Kit cell ports and threshold-voltage variants"""

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)R$")


def read_ports(folder):
    """Return {cell: [(port, direction), ...]} for every model file of the folder."""
    cells = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_*.v"))
    if not files or not (Path(folder) / "empty.v").exists():
        raise SystemExit(f"no cell models in {folder}")
    for path in files + [Path(folder) / "empty.v"]:
        text = path.read_text()
        starts = [match for match in MODULE.finditer(text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():text.find("endmodule", match.end(), end)]
            order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in order if port not in directions]
            if missing:
                raise SystemExit(f"{path.name}: {match.group(1)} has no direction for {missing}")
            cells[match.group(1)] = [(port, directions[port]) for port in order]
    return cells


def output_pins(folder):
    """Return {cell: set of output pins}, for every Vt of the kit."""
    outputs = {}
    for cell, ports in read_ports(folder).items():
        names = {port for port, direction in ports if direction == "output"}
        outputs[cell] = names
        match = SUFFIX.match(cell)
        if match:
            for vt in ("L", "SL"):
                outputs[match.group(1) + vt] = names
    return outputs


def write_variants(folder, target):
    """Write an L and an SL module for each RVT model, each instantiating the RVT cell."""
    cells = read_ports(folder)
    lines = ["// Low and super-low threshold cells as their regular-threshold models", "",
             "`timescale 1ns/10ps", ""]
    count = 0
    for cell, ports in sorted(cells.items()):
        match = SUFFIX.match(cell)
        if not match:
            continue

        # Physical-only cells have no ports and no function
        if not ports:
            for vt in ("L", "SL"):
                lines.append(f"module {match.group(1)}{vt};")
                lines.append("endmodule")
                lines.append("")
                count += 1
            continue

        names = ", ".join(port for port, _ in ports)
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        for vt in ("L", "SL"):
            lines.append(f"module {match.group(1)}{vt} ({names});")
            for port, direction in ports:
                lines.append(f"  {direction} {port};")
            lines.append(f"  {cell} base ({connections});")
            lines.append("endmodule")
            lines.append("")
            count += 1
    Path(target).write_text("\n".join(lines))
    print(f"kit_cells: wrote {count} variant modules to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: kit_cells.py MODEL_FOLDER OUTPUT.v")
    write_variants(sys.argv[1], sys.argv[2])
