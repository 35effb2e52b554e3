#!/usr/bin/env python3
# ============================================================================
# spoil_netlist.py  --  netlist with one scan defect, for the shift check
# ============================================================================
import re
import sys


# cut ties the scan input of one scan flip-flop low, which breaks its chain.
# clock moves one clk flip-flop onto ring_clk, which mixes the domains of its
# chain. Without an instance name the 1000th candidate is taken. Spare
# flip-flops are on no chain, so none is a candidate.
def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("cut", "clock"):
        sys.exit("usage: spoil_netlist.py cut|clock NETLIST OUTPUT [INSTANCE]")
    kind, source, output = sys.argv[1:4]
    wanted = sys.argv[4] if len(sys.argv) == 5 else None
    with open(source) as handle:
        text = handle.read()

    cells = list(re.finditer(r"^(\s*SDFH\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", text, re.M | re.S))
    cells = [cell for cell in cells if not cell.group(2).startswith("spare_")]
    if wanted:
        cells = [cell for cell in cells if cell.group(2).lstrip("\\") == wanted]
    elif kind == "clock":
        cells = [cell for cell in cells if re.search(r"\.CLK\(clk\)", cell.group(4))]
    if not cells:
        sys.exit("spoil_netlist: no scan flip-flop to spoil")
    cell = cells[min(999, len(cells) - 1)] if not wanted else cells[0]

    pins = cell.group(4)
    if kind == "cut":
        pins, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", pins)
    else:
        pins, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(ring_clk)", pins)
    if count != 1:
        sys.exit("spoil_netlist: %s has no pin to change" % cell.group(2))
    text = text[:cell.start(4)] + pins + text[cell.end(4):]
    with open(output, "w") as handle:
        handle.write(text)
    print("spoil_netlist: %s of %s" % (kind, cell.group(2)))


if __name__ == "__main__":
    main()
