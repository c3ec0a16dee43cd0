# Pin directions and functions from Liberty

import gzip
import re

GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.clocked_on = None
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def single_input_function(self):
        """'buffer' or 'inverter' for a one-input, one-output combinational cell."""
        if self.sequential or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"!({source})", f"({source})'", f"{source}'"):
            return "inverter"
        return None


def read(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path, "rt") as stream:
            for line in stream:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = Cell(name.strip())
                        cells[cell.name] = cell
                        cell_depth = depth
                    elif kind == "pin" and cell is not None:
                        pin = name.strip()
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "direction" and pin is not None and depth == pin_depth + 1:
                            cell.directions[pin] = value.strip()
                        elif key == "function" and pin is not None and depth == pin_depth + 1:
                            cell.functions[pin] = value.strip()
                        elif key == "next_state":
                            cell.next_state = value.strip()
                        elif key == "clocked_on":
                            cell.clocked_on = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells
