#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from repeater_plan import LibertyError, parse_liberty  # noqa: E402
from trunk_budget import Cell  # noqa: E402

DRIVERS = ['clkbuf_16', 'clkbuf_8', 'clkbuf_4', 'clkbuf_2']
TRIMS = ['clkbuf_1', 'clkinv_1', 'clkinv_2', 'clkinv_4', 'clkinv_8', 'clkinv_16']
ROW = re.compile(r'^(spur_\S+)\s+(clkbuf_\d+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)'
                 r'\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([+-][\d.]+)')


def read_spurs(path):
    spurs = []
    latest = None
    with open(path) as table:
        for line in table:
            match = re.match(r'^\d+ clones from ([\d.]+) to ([\d.]+) ns', line)
            if match:
                latest = float(match.group(2))
            match = ROW.match(line)
            if match:
                fields = match.groups()
                spurs.append({'name': fields[0], 'cell': fields[1], 'input_slew': float(fields[5]),
                              'load': float(fields[6]) + float(fields[7]), 'length': float(fields[8]),
                              'earliest': float(fields[9]), 'slew': float(fields[11])})
    if latest is None or not spurs:
        raise LibertyError('%s: no clone range or no spur rows' % path)
    return spurs, latest


def main():
    pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
    parser = argparse.ArgumentParser(description='Delay steps of an early spur from the Liberty tables')
    parser.add_argument('spurs', help='table written by scripts/spur_report.tcl')
    parser.add_argument('--liberty', default=pdk + '/sky130A/libs.ref/sky130_fd_sc_hd/lib/'
                        'sky130_fd_sc_hd__ss_100C_1v60.lib')
    parser.add_argument('--below', type=float, default=0.15,
                        help='spurs whose earliest clone is this far before the latest, ns')
    parser.add_argument('--slew-limit', type=float, default=0.75)
    args = parser.parse_args()

    try:
        library = parse_liberty(args.liberty)
        cells = {name: Cell(library, name) for name in DRIVERS + TRIMS}
        spurs, latest = read_spurs(args.spurs)
    except (LibertyError, OSError) as error:
        print('spur_steps: %s' % error, file=sys.stderr)
        return 1

    # LUMPED LOAD
    # The spur net is one load at the driver, so the wire's own delay and
    # its shielding are left out. The steps are differences at one load,
    # where both mostly cancel.
    print('Rising edge at the spur driver, ss Liberty, load = pin + wire capacitance of the spur net.')
    print('Driver rows give the driver delay and output slew and the change against the present driver;')
    print('trim rows give the change that one trim cell input adds at the present driver.')
    chosen = [spur for spur in spurs if spur['earliest'] < latest - args.below]
    for spur in chosen:
        present = cells[spur['cell']]
        slew_in = spur['input_slew']
        load = spur['load']
        _, base_delay, base_slew = present.switch('rise', slew_in, load)
        print()
        print('%s: %s, %.1f fF, %.0f um, input slew %.3f ns, earliest clone %.3f ns (%.3f below the latest)'
              % (spur['name'], spur['cell'], load * 1000.0, spur['length'], slew_in, spur['earliest'],
                 latest - spur['earliest']))
        print('  %-10s %8s %8s %8s %8s' % ('step', 'cap fF', 'delay', 'slew', 'change'))
        for name in DRIVERS:
            _, delay, slew = cells[name].switch('rise', slew_in, load)
            note = '' if slew <= args.slew_limit else '  over the slew limit'
            print('  %-10s %8s %8.3f %8.3f %+8.3f%s' % (name, '', delay, slew, delay - base_delay, note))
        for name in TRIMS:
            cap = cells[name].input_cap
            _, delay, slew = present.switch('rise', slew_in, load + cap)
            print('  +%-9s %8.1f %8.3f %8.3f %+8.3f' % (name, cap * 1000.0, delay, slew, delay - base_delay))
        print('  driver at this load: %.2f ps per fF, present output slew %.3f ns, at the clones %.3f ns'
              % (1000.0 * (present.switch('rise', slew_in, load + 0.001)[1] - base_delay), base_slew, spur['slew']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
