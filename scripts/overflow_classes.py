#!/usr/bin/env python3
"""Global route overflow of one stage by net class.

Reads the stage's DEF, whose NETS section marks each net's class (USE CLOCK,
USE SIGNAL, ...), and the congestion report of the router's global route
(route_for_overflow in flow/settings.tcl), which lists every gcell edge over
its capacity with the nets across it. Prints, for each class, the edges that
it crosses, the overflow on those edges, and its share of the overflow, which
splits each edge's overflow by the count of its nets in each class.

Exit 1 on anything that it can't read: a missing file, a line of the report
that is none of its four kinds, an edge without nets or figures, a net that
the DEF does not hold, or a report without a single edge.
"""
import argparse
import re
import sys
from collections import defaultdict

VIOLATION = re.compile(r'^violation type: (Horizontal|Vertical) congestion$')
SOURCES = re.compile(r'^\tsrcs:((?: net:\S+)+)$')
COMMENT = re.compile(r'^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$')
BOX = re.compile(r'^\tbbox = \(.*\) - \(.*\) on Layer \S+$')


class ReadError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def read_def_classes(path):
    classes = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_nets:
                if re.match(r'^NETS \d+ ;$', text):
                    in_nets = True
                continue
            if text == 'END NETS':
                break
            if text.startswith('- '):
                current = plain(text.split()[1])
                classes[current] = 'SIGNAL'
            match = re.search(r'\+ USE (\w+)', text)
            if match:
                if current is None:
                    raise ReadError('%s:%d: USE outside a net' % (path, number))
                classes[current] = match.group(1)
        else:
            raise ReadError('%s: no complete NETS section' % path)
    if not classes:
        raise ReadError('%s: no nets' % path)
    return classes


def read_report(path, classes):
    edges = []
    state = 'violation'
    edge = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if state == 'violation':
                if not VIOLATION.match(line):
                    raise ReadError('%s:%d: expected a violation line, found %r' % (path, number, line[:80]))
                edge = {'nets': None, 'overflow': None}
                state = 'sources'
            elif state == 'sources':
                match = SOURCES.match(line)
                if not match:
                    raise ReadError('%s:%d: expected the nets of an edge, found %r' % (path, number, line[:80]))
                nets = [plain(item[4:]) for item in match.group(1).split()]
                missing = [net for net in nets if net not in classes]
                if missing:
                    raise ReadError('%s:%d: net %s is not in the DEF' % (path, number, missing[0]))
                edge['nets'] = nets
                state = 'comment'
            elif state == 'comment':
                match = COMMENT.match(line)
                if not match:
                    raise ReadError('%s:%d: expected capacity and usage, found %r' % (path, number, line[:80]))
                # The overflow is the router's own figure: it counts against the
                # adjusted capacity, so it need not be usage less capacity.
                edge['overflow'] = int(match.group(3))
                state = 'box'
            else:
                if not BOX.match(line):
                    raise ReadError('%s:%d: expected the box of an edge, found %r' % (path, number, line[:80]))
                edges.append(edge)
                state = 'violation'
    if state != 'violation':
        raise ReadError('%s: the last edge is cut short' % path)
    if not edges:
        raise ReadError('%s: no edge over its capacity' % path)
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--stage', default='stage')
    args = parser.parse_args()
    try:
        classes = read_def_classes(args.def_path)
        edges = read_report(args.report, classes)
    except (ReadError, OSError) as error:
        sys.exit('overflow_classes: %s' % error)

    total = sum(edge['overflow'] for edge in edges)
    crossed = defaultdict(int)
    on_edges = defaultdict(int)
    share = defaultdict(float)
    nets = defaultdict(set)
    for edge in edges:
        count = defaultdict(int)
        for net in edge['nets']:
            count[classes[net]] += 1
            nets[classes[net]].add(net)
        for kind, number in count.items():
            crossed[kind] += 1
            on_edges[kind] += edge['overflow']
            share[kind] += edge['overflow'] * number / len(edge['nets'])
    print('overflow %s: %d tracks on %d edges of the congestion report' % (args.stage, total, len(edges)))
    for kind in sorted(crossed, key=lambda name: -share[name]):
        print('overflow %s %s: %d nets cross %d of the edges, which are over by %d tracks; share %.0f tracks'
              % (args.stage, kind.lower(), len(nets[kind]), crossed[kind], on_edges[kind], share[kind]))
    for kind in ('CLOCK', 'SIGNAL'):
        if kind not in crossed:
            print('overflow %s %s: no net on an edge over its capacity' % (args.stage, kind.lower()))


if __name__ == '__main__':
    main()
