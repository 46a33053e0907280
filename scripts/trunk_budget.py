#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from repeater_plan import LibertyError, Table, parse_liberty  # noqa: E402

LIBRARY_PREFIX = 'sky130_fd_sc_hd__'
CLONE_PIN = 0.0035      # pF, a gate clone's CLK pin at ss
PORT_ARRIVAL = 0.067    # ns, clk_core pin to its buffer, run 46 at ss
PORT_SLEW = 0.092

# STAGES
# Each stage is a cell driving a wire (um) and loads, each a count of another
# stage's input or a fixed pin capacitance (pF). The counts are those of the
# west branch of run 46, the most loaded: five tap drivers for the fe0 and
# fe1 runs, the west tap's driver and the ring feed. A tap driver drives up
# to ten spurs, a spur three clones. The pad chains start as built and are
# tuned in the layout, so the west tap is planned without its pad cell.
BASE_STAGES = {
    'port buffer': ('clkbuf_8', 7, [(1, 'root mux')]),
    'root mux': ('mux2_4', 12, [(1, 'trunk north')]),
    'trunk north': ('clkbuf_16', 715, [(2, 'trunk branch'), (1, 'centre pad 1')]),
    'trunk branch': ('clkbuf_16', 1240, [(5, 'fe driver'), (1, 'side driver'), (1, 'ring feed west')]),
    'fe driver': ('clkbuf_16', 620, [(10, 'spur')]),
    'side driver': ('clkbuf_16', 33, [(9, 'spur')]),
    'centre pad 1': ('clkbuf_4', 5, [(1, 'centre pad 2')]),
    'centre pad 2': ('clkbuf_4', 5, [(1, 'centre pad 3')]),
    'centre pad 3': ('clkbuf_4', 50, [(3, 'centre driver')]),
    'centre driver': ('clkbuf_16', 40, [(9, 'spur')]),
    'spur': ('clkbuf_16', 700, [(3, CLONE_PIN)]),
    'ring feed west': ('clkbuf_16', 1220, [(1, 'ring feed south 1')]),
    'ring feed south 1': ('clkbuf_16', 350, [(1, 'ring feed south 2')]),
    'ring feed south 2': ('clkbuf_16', 350, [(1, 'ring pad')]),
    'ring pad': ('clkbuf_4', 5, [(1, 0.0024)]),
}

# PATHS
# From the clk_core pin to a gate clone, and in test mode from the clk_scan
# pin to the ring mux's scan input. The shift clock takes the same port
# buffer cell and the root mux's other input, so its parity equals clk_core's.
CENTRE_PADS = ['centre pad %d' % number for number in range(1, 4)]
PATHS = {
    'fe tap': ['port buffer', 'root mux', 'trunk north', 'trunk branch', 'fe driver', 'spur'],
    'side tap': ['port buffer', 'root mux', 'trunk north', 'trunk branch', 'side driver', 'spur'],
    'centre tap': ['port buffer', 'root mux', 'trunk north'] + CENTRE_PADS + ['centre driver', 'spur'],
    'ring mux (test)': ['port buffer', 'root mux', 'trunk north', 'trunk branch', 'ring feed west',
                        'ring feed south 1', 'ring feed south 2'] + ['ring pad'] * 8,
}

# PLANS
# Changes against release 1.2's trunk of clkbuf_16 cells. A clkinv_16 has
# about a third of a clkbuf_16's intrinsic delay but five times its input
# capacitance, so it pays where its own load is large and the stage ahead
# drives few of them. Every path keeps an even number of inversions, so a
# tap whose feed is inverted gets an inverting driver, and the centre, fed
# straight from the north run, keeps a buffer.
BUILT_PLAN = 'inverting branch, drivers of 19'
PLANS = {
    'release-1.2': {},
    'inverting branch': {
        'trunk branch': ('clkinv_16', None, None),
        'fe driver': ('clkinv_16', None, None),
        'side driver': ('clkinv_16', None, None),
        'ring feed west': ('clkinv_16', None, None),
    },
    'inverting branch, drivers of 14': {
        'trunk branch': ('clkinv_16', None, [(3, 'fe driver'), (1, 'side driver'), (1, 'ring feed west')]),
        'fe driver': ('clkinv_16', None, [(14, 'spur')]),
        'side driver': ('clkinv_16', None, None),
        'ring feed west': ('clkinv_16', None, None),
    },
    'inverting branch, drivers of 19': {
        'trunk branch': ('clkinv_16', None, [(3, 'fe driver'), (1, 'side driver'), (1, 'ring feed west')]),
        'fe driver': ('clkinv_16', None, [(19, 'spur')]),
        'side driver': ('clkinv_16', None, None),
        'ring feed west': ('clkinv_16', None, None),
    },
    'inverting branch of two': {
        'trunk branch': ('clkinv_16', 620, [(1, 'trunk branch 2')]),
        'trunk branch 2': ('clkinv_16', 620, [(5, 'fe driver'), (1, 'side driver'), (1, 'ring feed west')]),
    },
    'inverting port and north': {
        'port buffer': ('clkinv_8', None, None),
        'trunk north': ('clkinv_16', None, None),
    },
}
EXTRA_PATH_STAGES = {'inverting branch of two': ('trunk branch', 'trunk branch 2')}


class Cell:
    def __init__(self, library, short):
        name = LIBRARY_PREFIX + short
        cell = library.find('cell', name)
        if cell is None:
            raise LibertyError('cell %s not found' % name)
        inputs = [pin for pin in cell.groups if pin.kind == 'pin' and pin.attrs.get('direction') == 'input']
        outputs = [pin for pin in cell.groups if pin.kind == 'pin' and pin.attrs.get('direction') == 'output']
        clock_input = next((pin for pin in inputs if pin.args[0] in ('A', 'A0')), None)
        if clock_input is None or len(outputs) != 1:
            raise LibertyError('cell %s: no input A or A0 with a single output' % name)
        caps = [float(clock_input.attrs[key]) for key in ('capacitance', 'rise_capacitance', 'fall_capacitance')
                if key in clock_input.attrs]
        if not caps:
            raise LibertyError('cell %s: pin %s has no capacitance' % (name, clock_input.args[0]))
        arc = next((group for group in outputs[0].groups
                    if group.kind == 'timing' and group.attrs.get('related_pin') == clock_input.args[0]), None)
        if arc is None:
            raise LibertyError('cell %s: no timing arc from %s' % (name, clock_input.args[0]))
        sense = arc.attrs.get('timing_sense')
        if sense not in ('positive_unate', 'negative_unate'):
            raise LibertyError('cell %s: timing sense %r is not unate' % (name, sense))
        self.tables = {}
        for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
            group = arc.find(kind)
            if group is None:
                raise LibertyError('cell %s: timing arc has no %s table' % (name, kind))
            self.tables[kind] = Table(library, name, group)
        self.name = short
        self.input_cap = max(caps)
        self.inverting = sense == 'negative_unate'

    # The output edge and the delay and slew of that edge.
    def switch(self, edge, slew, load):
        out = ('fall' if edge == 'rise' else 'rise') if self.inverting else edge
        return out, self.tables['cell_' + out](slew, load), self.tables[out + '_transition'](slew, load)


def plan_stages(plan, overrides=()):
    stages = dict(BASE_STAGES)
    for name, (cell, length, loads) in PLANS[plan].items():
        base = stages.get(name, (None, None, None))
        stages[name] = (cell or base[0], length if length is not None else base[1],
                        loads if loads is not None else base[2])
    for name, cell in overrides:
        if name not in stages:
            raise LibertyError('no stage %r in plan %s' % (name, plan))
        stages[name] = (cell,) + stages[name][1:]
    return stages


def plan_paths(plan):
    paths = {}
    for name, path in PATHS.items():
        if plan in EXTRA_PATH_STAGES:
            first, second = EXTRA_PATH_STAGES[plan]
            path = [stage for item in path for stage in ([first, second] if item == first else [item])]
        paths[name] = path
    return paths


def stage_load(stages, cells, name, cap_per_um):
    cell, length, loads = stages[name]
    pins = 0.0
    for count, load in loads:
        pins += count * (load if isinstance(load, float) else cells[stages[load][0]].input_cap)
    return length * cap_per_um, pins


def walk(stages, cells, path, args, slew_factor, res):
    edge, time, slew = 'rise', PORT_ARRIVAL, PORT_SLEW
    rows = []
    for name in path:
        cell = cells[stages[name][0]]
        wire_cap, pins = stage_load(stages, cells, name, args.cap)
        load = wire_cap + pins
        edge, delay, cell_slew = cell.switch(edge, slew, load)
        elmore = res * stages[name][1] * (wire_cap / 2 + pins)
        wire = math.log(2) * elmore
        slew_in = slew
        slew = math.hypot(cell_slew, slew_factor * elmore)
        delay *= args.derate
        wire *= args.derate
        rows.append((name, cell.name, stages[name][1], load, slew_in, delay, wire, slew, edge))
        time += delay + wire
    return rows, time, edge


def main():
    pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', default=pdk + '/sky130A/libs.ref/sky130_fd_sc_hd/lib/'
                        'sky130_fd_sc_hd__ss_100C_1v60.lib')
    # Fitted to run 46's routed trunk at ss, whose fe tap drivers put out the
    # clock at 2.51 to 2.64 ns. The layers' sheet resistance alone gives a
    # fifth of the wire delay measured on the branches (0.14 ns over 1,250 um).
    parser.add_argument('--cap', type=float, default=0.00024, help='pF per um')
    parser.add_argument('--res', type=float, default=0.4, help='ohm per um')
    parser.add_argument('--width-factor', type=float, default=1.0,
                        help='wire width over the minimum; divides the resistance')
    parser.add_argument('--derate', type=float, default=1.05)
    parser.add_argument('--plan', action='append', choices=sorted(PLANS), help='plans to print (default all)')
    parser.add_argument('--stage', action='append', default=[], metavar='STAGE=CELL',
                        help='another cell for a stage of every plan printed')
    args = parser.parse_args()
    overrides = [tuple(item.split('=', 1)) for item in args.stage]
    if any(len(item) != 2 for item in overrides):
        sys.exit('trunk_budget: --stage takes STAGE=CELL')

    try:
        library = parse_liberty(args.liberty)
        low = float(library.attrs.get('slew_lower_threshold_pct_rise', 20)) / 100
        high = float(library.attrs.get('slew_upper_threshold_pct_rise', 80)) / 100
        slew_factor = math.log((1 - low) / (1 - high))
        plans = {plan: plan_stages(plan, overrides) for plan in args.plan or list(PLANS)}
        names = {cell for stages in plans.values() for cell, _, _ in stages.values()}
        cells = {name: Cell(library, name) for name in names}
    except (LibertyError, OSError, ValueError) as error:
        sys.exit('trunk_budget: %s' % error)

    res = args.res / args.width_factor / 1000.0  # kohm per um, with pF giving ns
    odd = []
    summary = []
    for plan, stages in plans.items():
        print('plan %s' % plan)
        drivers = {}
        clones = {}
        for path_name, path in plan_paths(plan).items():
            rows, time, edge = walk(stages, cells, path, args, slew_factor, res)
            inversions = sum(cells[stages[name][0]].inverting for name in path)
            print('  %s: %d inversions, %s edge at the end, %.3f ns' % (path_name, inversions, edge, time))
            print('    %-18s %-10s %7s %8s %8s %8s %8s %8s' % ('stage', 'cell', 'wire um', 'load pF', 'slew in',
                                                            'cell ns', 'wire ns', 'slew out'))
            elapsed = PORT_ARRIVAL
            for name, cell, length, load, slew_in, delay, wire, slew_out, _ in rows:
                elapsed += delay + wire
                print('    %-18s %-10s %7d %8.3f %8.3f %8.3f %8.3f %8.3f' % (name, cell, length, load, slew_in,
                                                                           delay, wire, slew_out))
                if name.endswith('driver'):
                    drivers[path_name] = elapsed
            if inversions % 2:
                odd.append('%s: %s' % (plan, path_name))
            if path_name != 'ring mux (test)':
                clones[path_name] = time
        summary.append((plan, drivers['fe tap'], drivers['side tap'], clones['fe tap'], clones['side tap']))
        print()
    print('%-34s %10s %10s %10s %10s' % ('plan', 'fe driver', 'side drv', 'fe clone', 'side clone'))
    for plan, fe_driver, side_driver, fe_clone, side_clone in summary:
        print('%-34s %10.3f %10.3f %10.3f %10.3f' % (plan + (' *' if plan == BUILT_PLAN else ''), fe_driver,
                                                     side_driver, fe_clone, side_clone))
    print('tap driver outputs and clone inputs in ns at ss from the clk_core pin, before pad tuning; * is built')
    if odd:
        print('ODD PARITY: ' + '; '.join(odd))
        sys.exit(2)


if __name__ == '__main__':
    main()
