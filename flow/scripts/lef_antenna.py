"""Add antenna areas to the signal pins of the block's abstract LEF.

write_abstract_lef gives the block's pins no antenna values, so a top that
routes to an input pin sees no gate behind it: its antenna check passes and its
repair adds no diode, while the wire charges the gates inside the block. This
script reads the final database and, for each signal and clock pin, writes

* ANTENNAGATEAREA: the sum of the gate areas (technology LEF values of the cell
  pins) of the cell inputs that the pin's net reaches inside the block, and
* ANTENNADIFFAREA: the sum of the diffusion areas of the cell outputs that
  drive the pin's net inside the block,

on the layer of the pin's shape, with ANTENNAMODEL OXIDE1 as in the cell LEF.
Metal inside the block is not given (no ANTENNAPARTIALMETALAREA). An input pin
whose net reaches no cell input with a gate area, or an output pin whose net has
no driver, stops the script with an error.

Run inside OpenROAD's Python:
    openroad -python -exit flow/scripts/lef_antenna.py ODB LEF_IN LEF_OUT
"""

import re
import sys

import odb


def pin_areas(block):
    """Return {pin name: (direction, gate um2, diff um2)} for the signal pins."""
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        gate = 0.0
        diff = 0.0
        inputs = 0
        drivers = 0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            io = iterm.getIoType()
            if io == "INPUT":
                model = mterm.getDefaultAntennaModel()
                if model is not None:
                    for area, _layer in model.getGateArea():
                        gate += area
                        inputs += 1
            elif io == "OUTPUT":
                drivers += 1
                for area, _layer in mterm.getDiffArea():
                    diff += area
        direction = bterm.getIoType()
        name = bterm.getName()
        if direction == "INPUT" and inputs == 0:
            sys.exit(f"lef_antenna: input pin {name} reaches no cell input with a gate area")
        if direction == "OUTPUT" and drivers == 0:
            sys.exit(f"lef_antenna: output pin {name} has no driver inside the block")
        areas[name] = (direction, gate, diff)
    return areas


def annotate(lef_text, areas):
    """Insert the antenna lines after each signal or clock pin's USE statement."""
    out = []
    pin = None
    layer_of = {}
    # First pass: the layer of each pin's first port shape
    current = None
    for line in lef_text.splitlines():
        m = re.match(r"\s*PIN\s+(\S+)", line)
        if m:
            current = m.group(1)
            continue
        m = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if current is not None and m and current not in layer_of:
            layer_of[current] = m.group(1)
        if re.match(r"\s*END\s+" + re.escape(current or "\0") + r"\s*$", line):
            current = None
    done = set()
    for line in lef_text.splitlines():
        out.append(line)
        m = re.match(r"\s*PIN\s+(\S+)", line)
        if m:
            pin = m.group(1)
            continue
        if pin is not None and re.match(r"\s*USE\s+(SIGNAL|CLOCK)\s*;", line) and pin in areas:
            direction, gate, diff = areas[pin]
            layer = layer_of.get(pin)
            if layer is None:
                sys.exit(f"lef_antenna: pin {pin} has no port shape in the LEF")
            if diff > 0:
                out.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
            if gate > 0:
                out.append("    ANTENNAMODEL OXIDE1 ;")
                out.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
            done.add(pin)
            pin = None
    missing = sorted(set(areas) - done)
    if missing:
        sys.exit(f"lef_antenna: {len(missing)} signal pins not found in the LEF, first {missing[0]}")
    return "\n".join(out) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_antenna.py ODB LEF_IN LEF_OUT")
    odb_path, lef_in, lef_out = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    areas = pin_areas(db.getChip().getBlock())
    with open(lef_in) as f:
        text = annotate(f.read(), areas)
    with open(lef_out, "w") as f:
        f.write(text)
    inputs = [a for a in areas.values() if a[0] == "INPUT"]
    outputs = [a for a in areas.values() if a[0] == "OUTPUT"]
    print(f"lef_antenna: {len(inputs)} input pins, gate area {min(a[1] for a in inputs):.4f} "
          f"to {max(a[1] for a in inputs):.4f} um2; {len(outputs)} output pins, diffusion area "
          f"{min(a[2] for a in outputs):.4f} to {max(a[2] for a in outputs):.4f} um2")
    print(f"lef_antenna: wrote {lef_out}")


main()
