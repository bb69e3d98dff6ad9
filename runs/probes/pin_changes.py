"""Pins whose driver differs between two flat netlists of one design.

Reads two Verilog netlists as OpenROAD writes them (one instance a
statement, named pin connections) and follows every net back through
buffers (BUF*, HB*) to the first cell that is not a buffer, or to a port.
For each instance that both netlists hold and that is not a buffer, it
prints each input pin whose driver so found differs, as

    INSTANCE CELL PIN OLD_DRIVER -> NEW_DRIVER

and then the number of such pins. Cells that only the second netlist holds
(new buffers, gate clones) are counted by kind. With --exchanges FILE, the
instances on which exactly two pins exchanged their drivers are written to
FILE, one "INSTANCE PIN PIN" a line, for undo_pin_changes.tcl.

    python3 runs/probes/pin_changes.py OLD.v NEW.v [--exchanges FILE]
"""
import collections
import re
import sys

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN', 'rd_out'}
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\((.*?)\)\s*(?:,|$)', re.S)
NOT_CELLS = {'module', 'input', 'output', 'wire', 'assign'}


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and drivers as {net: (name, pin)}."""
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.group(1), match.group(2).lstrip('\\'), match.group(3)
        if cell in NOT_CELLS:
            continue
        pins = {}
        for connection in CONNECTION.finditer(body):
            pin = connection.group(1)
            nets = [net.strip().lstrip('\\').strip() for net in connection.group(2).strip().strip('{}').split(',')]
            for index, net in enumerate(nets):
                key = pin if len(nets) == 1 else f'{pin}[{len(nets) - 1 - index}]'
                pins[key] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, key)
        cells[name] = (cell, pins)
    return cells, drivers


def source(net, cells, drivers):
    """The first driver of a net that is not a buffer, as INSTANCE/PIN, or port:NET."""
    for _ in range(1000):
        if net not in drivers:
            return f'port:{net}'
        name, pin = drivers[net]
        cell, pins = cells[name]
        if not cell.startswith(('BUF', 'HB')):
            return f'{name}/{pin}'
        net = pins['A']
    raise RuntimeError(f'buffer chain from {net} does not end')


def main():
    arguments = sys.argv[1:]
    exchanges_path = None
    if len(arguments) == 4 and arguments[2] == '--exchanges':
        exchanges_path = arguments[3]
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    sys.argv[1:] = arguments
    old_cells, old_drivers = read_netlist(sys.argv[1])
    new_cells, new_drivers = read_netlist(sys.argv[2])
    if not old_cells or not new_cells:
        sys.exit('pin_changes: a netlist holds no instance')
    changed = 0
    changes = collections.defaultdict(list)
    for name, (cell, pins) in sorted(old_cells.items()):
        if cell.startswith(('BUF', 'HB')) or name not in new_cells:
            continue
        new_pins = new_cells[name][1]
        for pin, net in sorted(pins.items()):
            if pin.split('[')[0] in OUTPUT_PINS:
                continue
            if pin not in new_pins:
                sys.exit(f'pin_changes: {name}/{pin} is not connected in {sys.argv[2]}')
            old = source(net, old_cells, old_drivers)
            new = source(new_pins[pin], new_cells, new_drivers)
            if old != new:
                changed += 1
                changes[name].append((pin, old, new))
                print(name, cell, pin, old, '->', new)
    added = collections.Counter(re.sub(r'x\d\w*$', '', new_cells[name][0]) for name in new_cells if name not in old_cells)
    removed = [name for name in old_cells if name not in new_cells]
    print('pins with another driver:', changed)
    print('cells only in the second netlist:', dict(sorted(added.items())))
    print('cells only in the first netlist:', len(removed))
    if exchanges_path:
        with open(exchanges_path, 'w') as exchanges:
            count = 0
            for name, pins in changes.items():
                if len(pins) == 2 and pins[0][1] == pins[1][2] and pins[1][1] == pins[0][2]:
                    exchanges.write(f'{name} {pins[0][0]} {pins[1][0]}\n')
                    count += 1
        print('exchanges written:', count)


if __name__ == '__main__':
    main()
