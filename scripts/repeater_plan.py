#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys

SIGNAL_CELLS = ['sky130_fd_sc_hd__buf_4', 'sky130_fd_sc_hd__buf_6', 'sky130_fd_sc_hd__buf_8',
                'sky130_fd_sc_hd__buf_12', 'sky130_fd_sc_hd__buf_16']
CLOCK_CELLS = ['sky130_fd_sc_hd__clkbuf_8', 'sky130_fd_sc_hd__clkbuf_16']
LAYERS = ['met2', 'met3', 'met4']
RC_LAYERS = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
INPUT_PIN = 'A'
OUTPUT_PIN = 'X'
PITCH_STEP = 5.0  # um
PITCH_MAX = 20000.0

TOKEN = re.compile(r'(\s+|\\\n|/\*.*?\*/)|("[^"]*")|([^\s(){}:;,"\\/]+)|([(){}:;,])|(.)', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or name in group.args):
                return group
        return None


# LIBERTY PARSER

def tokenize(text, path):
    newlines = [match.start() for match in re.finditer('\n', text)]
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(5):
            line = bisect.bisect(newlines, match.start()) + 1
            problem = 'unterminated string' if match.group(5) == '"' else 'unexpected character %r' % match.group(5)
            raise LibertyError('%s:%d: %s' % (path, line, problem))
        value = match.group(2) or match.group(3) or match.group(4)
        tokens.append((value, match.start()))
    return tokens, newlines


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens, newlines = tokenize(text, path)

    def fail(message, index):
        offset = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        line = bisect.bisect(newlines, offset) + 1
        raise LibertyError('%s:%d: %s' % (path, line, message))

    def take(index, expected=None):
        if index >= len(tokens):
            fail('unexpected end of file', index)
        value = tokens[index][0]
        if expected is not None and value != expected:
            fail('expected %r, found %r' % (expected, value), index)
        return value

    def parse_body(group, index, top):
        while True:
            if index >= len(tokens):
                if top:
                    return index
                fail('group %s is not closed' % group.kind, index)
            if tokens[index][0] == '}':
                if top:
                    fail('unmatched "}"', index)
                return index + 1
            name = take(index)
            if name in ('(', ')', '{', '}', ':', ';', ','):
                fail('expected a name, found %r' % name, index)
            separator = take(index + 1)
            if separator == ':':
                group.attrs[name] = take(index + 2).strip('"')
                if take(index + 3) != ';':
                    fail('missing ";" after %s' % name, index + 2)
                index += 4
                continue
            if separator != '(':
                fail('expected ":" or "(" after %r' % name, index)
            index += 2
            args = []
            while take(index) != ')':
                if take(index) != ',':
                    args.append(take(index).strip('"'))
                index += 1
            index += 1
            if take(index) == '{':
                child = Group(name, args)
                group.groups.append(child)
                index = parse_body(child, index + 1, False)
            else:
                take(index, ';')
                group.attrs[name] = args
                index += 1

    root = Group('file', [])
    parse_body(root, 0, True)
    library = root.find('library')
    if library is None:
        raise LibertyError('%s: no library group' % path)
    return library


# TABLE LOOKUP

def numbers(strings):
    return [float(item) for string in strings for item in string.split(',') if item.strip()]


class Table:
    def __init__(self, library, cell, group):
        where = '%s %s' % (cell, group.kind)
        template = library.find('lu_table_template', group.args[0] if group.args else None)
        if template is None:
            raise LibertyError('%s: no lu_table_template %r' % (where, group.args))
        variables = [template.attrs.get('variable_1'), template.attrs.get('variable_2')]
        axes = []
        for number in ('index_1', 'index_2'):
            source = group.attrs.get(number) or template.attrs.get(number)
            if source is None:
                raise LibertyError('%s: no %s in table or template' % (where, number))
            axes.append(source)
        if 'values' not in group.attrs:
            raise LibertyError('%s: no values' % where)
        try:
            axes = [numbers(axis) for axis in axes]
            rows = [numbers([row]) for row in group.attrs['values']]
        except ValueError as error:
            raise LibertyError('%s: %s' % (where, error))
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise LibertyError('%s: values do not match index sizes' % where)
        if variables == ['input_net_transition', 'total_output_net_capacitance']:
            self.swapped = False
        elif variables == ['total_output_net_capacitance', 'input_net_transition']:
            self.swapped = True
        else:
            raise LibertyError('%s: unsupported table variables %s' % (where, variables))
        self.axes = axes
        self.rows = rows

    def __call__(self, slew, load):
        x, y = (load, slew) if self.swapped else (slew, load)
        i, tx = segment(self.axes[0], x)
        j, ty = segment(self.axes[1], y)
        low = self.rows[i][j] + (self.rows[i][j + 1] - self.rows[i][j]) * ty
        high = self.rows[i + 1][j] + (self.rows[i + 1][j + 1] - self.rows[i + 1][j]) * ty
        return low + (high - low) * tx


def segment(axis, value):
    # Outside the table the end segment is extended linearly, as STA does.
    i = min(max(bisect.bisect(axis, value) - 1, 0), len(axis) - 2)
    return i, (value - axis[i]) / (axis[i + 1] - axis[i])


class Repeater:
    def __init__(self, library, name):
        cell = library.find('cell', name)
        if cell is None:
            raise LibertyError('cell %s not found' % name)
        pin = cell.find('pin', INPUT_PIN)
        output = cell.find('pin', OUTPUT_PIN)
        if pin is None or output is None:
            raise LibertyError('cell %s: pin %s or %s not found' % (name, INPUT_PIN, OUTPUT_PIN))
        caps = [float(pin.attrs[key]) for key in ('capacitance', 'rise_capacitance', 'fall_capacitance')
                if key in pin.attrs]
        if not caps:
            raise LibertyError('cell %s: pin %s has no capacitance' % (name, INPUT_PIN))
        arc = next((group for group in output.groups
                    if group.kind == 'timing' and group.attrs.get('related_pin') == INPUT_PIN), None)
        if arc is None:
            raise LibertyError('cell %s: no timing arc %s to %s' % (name, INPUT_PIN, OUTPUT_PIN))
        tables = {}
        for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
            group = arc.find(kind)
            if group is None:
                raise LibertyError('cell %s: timing arc has no %s table' % (name, kind))
            tables[kind] = Table(library, name, group)
        self.name = name
        self.input_cap = max(caps)
        self.tables = tables

    def delay(self, slew, load):
        return max(self.tables['cell_rise'](slew, load), self.tables['cell_fall'](slew, load))

    def slew(self, slew, load):
        return max(self.tables['rise_transition'](slew, load), self.tables['fall_transition'](slew, load))


# WIRE RC

def read_layer_rc(path):
    pattern = re.compile(r'set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$')
    layers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#')[0].strip()
            if not line.startswith('set_layer_rc') or '-via' in line.split():
                continue
            match = pattern.match(line)
            if match is None:
                raise LibertyError('%s:%d: cannot parse %r' % (path, number, line))
            try:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise LibertyError('%s:%d: bad number in %r' % (path, number, line))
    missing = [layer for layer in RC_LAYERS if layer not in layers]
    if missing:
        raise LibertyError('%s: no set_layer_rc for %s' % (path, ' '.join(missing)))
    return layers


# STAGE MODEL

def stage(repeater, cap_per_um, res_per_um, length, slew_factor):
    load = cap_per_um * length + repeater.input_cap
    elmore = res_per_um * length * (cap_per_um * length / 2 + repeater.input_cap)
    slew = 0.1
    for _ in range(200):
        out = math.hypot(repeater.slew(slew, load), slew_factor * elmore)
        if abs(out - slew) < 1e-7:
            return repeater.delay(out, load) + math.log(2) * elmore, out
        slew = out
    raise LibertyError('%s: output slew does not converge at %.0f um' % (repeater.name, length))


def plan(repeater, layer_rc, slew_bound, slew_factor):
    cap, res = layer_rc
    best = None
    limit = None
    length = PITCH_STEP
    while length <= PITCH_MAX:
        delay, slew = stage(repeater, cap, res, length, slew_factor)
        if slew > slew_bound:
            limit = length - PITCH_STEP
            break
        if best is None or delay / length < best[1] / best[0]:
            best = (length, delay, slew)
        length += PITCH_STEP
    if best is None:
        raise LibertyError('%s: slew bound %.3f ns is not met at %.0f um' % (repeater.name, slew_bound, PITCH_STEP))
    if limit is None:
        raise LibertyError('%s: slew bound %.3f ns is not reached below %.0f um'
                           % (repeater.name, slew_bound, PITCH_MAX))
    return {'pitch_um': best[0], 'delay_per_stage_ns': best[1], 'slew_ns': best[2],
            'delay_per_mm_ns': best[1] / best[0] * 1000, 'slew_limit_um': limit}


def choose(results, cells, layer, max_input_cap, repeaters):
    allowed = [cell for cell in cells if repeaters[cell].input_cap <= max_input_cap]
    if not allowed:
        raise LibertyError('no cell of %s has an input cap below %.4f pF' % (' '.join(cells), max_input_cap))
    return min(allowed, key=lambda cell: results[layer][cell]['delay_per_mm_ns'])


# OUTPUT

def short(cell):
    return cell.replace('sky130_fd_sc_hd__', '')


def write_tcl(path, command, results, signal, clock):
    fields = ['pitch_um', 'delay_per_stage_ns', 'slew_ns', 'delay_per_mm_ns', 'slew_limit_um']
    lines = ['# Generated by scripts/repeater_plan.py, rerun with: %s' % command, 'set REPEATER_PLAN [dict create]']
    for layer in LAYERS:
        for cell in results[layer]:
            values = ' '.join('%s %.4g' % (field, results[layer][cell][field]) for field in fields)
            lines.append('dict set REPEATER_PLAN %s %s {%s}' % (layer, cell, values))
    lines += ['set SIGNAL_REPEATER_CELL %s' % signal[0],
              'set SIGNAL_REPEATER_LAYER %s' % signal[1],
              'set SIGNAL_REPEATER_PITCH %.0f' % results[signal[1]][signal[0]]['pitch_um'],
              'set CLOCK_REPEATER_CELL %s' % clock[0],
              'set CLOCK_REPEATER_LAYER %s' % clock[1],
              'set CLOCK_REPEATER_PITCH %.0f' % results[clock[1]][clock[0]]['pitch_um']]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def print_rst(results, bounds):
    header = ['Cell', 'Layer', 'Slew bound (ns)', 'Pitch (um)', 'Slew limit (um)', 'Stage delay (ns)',
              'Slew (ns)', 'Delay per mm (ns)']
    rows = []
    for cell in SIGNAL_CELLS + CLOCK_CELLS:
        for layer in LAYERS:
            item = results[layer][cell]
            rows.append([short(cell), layer, '%.2f' % bounds[cell], '%.0f' % item['pitch_um'],
                         '%.0f' % item['slew_limit_um'], '%.3f' % item['delay_per_stage_ns'],
                         '%.3f' % item['slew_ns'], '%.3f' % item['delay_per_mm_ns']])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


# MAIN

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    parser = argparse.ArgumentParser()
    liberty = pdk + '/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib'
    parser.add_argument('--liberty', default=liberty)
    parser.add_argument('--rc', default=os.environ.get('SET_RC_TCL', flow_home + '/platforms/sky130hd/setRC.tcl'))
    parser.add_argument('--signal-slew', type=float, default=0.5, help='ns')
    parser.add_argument('--clock-slew', type=float, default=0.35, help='ns')
    parser.add_argument('--signal-layer', default='met3')
    parser.add_argument('--clock-layer', default='met3')
    # The first repeater of a run is driven by an ordinary logic cell, so buf_16
    # (13 fF) is left out although it is about 10% faster per mm than buf_12.
    parser.add_argument('--max-input-cap', type=float, default=0.01, help='pF')
    # The kit's layer capacitances are those of the placement estimates. Sign-off's
    # extraction read 1.49 times their wire capacitance on 2,939 sampled signal
    # nets of run 23's routed layout, and a 1,240 um met3 clock run of run 21 at
    # 0.40 pF, so the plan scales every layer's capacitance by this factor, as
    # the flow's estimates do (WIRE_CAP_SCALE in flow/settings.tcl).
    parser.add_argument('--cap-scale', type=float, default=1.5)
    parser.add_argument('--out', default=os.path.join(root, 'flow', 'repeater_plan.tcl'))
    parser.add_argument('--rst', action='store_true')
    args = parser.parse_args()

    try:
        layer_rc = read_layer_rc(args.rc)
        if args.cap_scale <= 0:
            raise LibertyError('--cap-scale must be above 0, not %g' % args.cap_scale)
        layer_rc = {layer: (cap * args.cap_scale, res) for layer, (cap, res) in layer_rc.items()}
        library = parse_liberty(args.liberty)
        for layer in (args.signal_layer, args.clock_layer):
            if layer not in LAYERS:
                raise LibertyError('layer %s is not one of %s' % (layer, ' '.join(LAYERS)))
        low = float(library.attrs.get('slew_lower_threshold_pct_rise', 20)) / 100
        high = float(library.attrs.get('slew_upper_threshold_pct_rise', 80)) / 100
        # The wire slew term is the lumped RC step between the library's own slew
        # thresholds, ln(0.8/0.2) = 1.39 for 20/80 instead of the usual 2.2 for 10/90.
        slew_factor = math.log((1 - low) / (1 - high))
        repeaters = {cell: Repeater(library, cell) for cell in SIGNAL_CELLS + CLOCK_CELLS}
        bounds = dict([(cell, args.signal_slew) for cell in SIGNAL_CELLS] +
                      [(cell, args.clock_slew) for cell in CLOCK_CELLS])
        results = {layer: {cell: plan(repeaters[cell], layer_rc[layer], bounds[cell], slew_factor)
                           for cell in SIGNAL_CELLS + CLOCK_CELLS} for layer in LAYERS}
        signal = choose(results, SIGNAL_CELLS, args.signal_layer, args.max_input_cap, repeaters)
        clock = choose(results, CLOCK_CELLS, args.clock_layer, args.max_input_cap, repeaters)
    except (LibertyError, OSError, ValueError) as error:
        sys.exit('repeater_plan: %s' % error)

    # The command to rerun names the options that shape the plan, not --out or --rst.
    shaping = []
    skip = False
    for arg in sys.argv[1:]:
        if skip:
            skip = False
        elif arg == '--out':
            skip = True
        elif arg != '--rst' and not arg.startswith('--out='):
            shaping.append(arg)
    command = ' '.join(['python3', 'scripts/repeater_plan.py'] + shaping)
    write_tcl(args.out, command, results, (signal, args.signal_layer), (clock, args.clock_layer))
    if args.rst:
        print_rst(results, bounds)


if __name__ == '__main__':
    main()
