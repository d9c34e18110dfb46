#!/usr/bin/env python3
# Calabar-ORS scan chain tracer

import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r'^SDFHx1_ASAP7_75t_(L|R|SL)$')
BUFFER = re.compile(r'^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$')
INVERTER = re.compile(r'^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN'}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    drivers = {}
    aliases = {}
    statement = re.compile(r'\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
    for raw in text.split(';'):
        body = raw.strip()
        if not body:
            continue
        keyword = body.split(None, 1)[0]
        if keyword in ('module', 'input', 'output', 'inout', 'wire', 'endmodule'):
            continue
        if keyword == 'assign':
            left, right = body[len('assign'):].split('=', 1)
            aliases[clean(left)] = clean(right)
            continue
        match = statement.match(body)
        if not match:
            raise ValueError('unparsed statement: ' + body[:120])
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {pin: clean(net) for pin, net in connection.findall(pins)}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return instances, drivers, aliases


def trace(chain, instances, drivers, aliases):
    """Walk from scan_out back to scan_in; return the flops from scan_in on and the inverter count."""
    net = 'scan_out[%d]' % chain
    flops = []
    inverters = 0
    for _ in range(len(instances) + 2):
        if net == 'scan_in[%d]' % chain:
            return list(reversed(flops)), inverters, None
        if net in aliases:
            net = aliases[net]
            continue
        if net.startswith('scan_in['):
            return None, inverters, 'reaches %s' % net
        if net not in drivers:
            return None, inverters, 'net %s has no driver' % net
        name, pin = drivers[net]
        cell, connections = instances[name]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            net = connections.get('SI', '')
        elif BUFFER.match(cell):
            net = connections.get('A', '')
        elif INVERTER.match(cell):
            inverters += 1
            net = connections.get('A', '')
        else:
            return None, inverters, 'passes through %s (%s)' % (name, cell)
    return None, inverters, 'loops'


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: check_scan_chains.py NETLIST PLUSARGS_FILE')
    netlist, plusargs_file = sys.argv[1], sys.argv[2]
    try:
        instances, drivers, aliases = read_netlist(netlist)
    except (OSError, ValueError) as error:
        print('FAIL scan_chains: %s' % error)
        sys.exit(1)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    print('scan_chains: %d instances, %d scan flops in %s' % (len(instances), scan_flops, netlist))

    faults = []
    lengths = []
    on_chains = 0
    print('%-6s %7s %9s  %s' % ('chain', 'flops', 'inverters', 'last flop'))
    for chain in range(CHAINS):
        flops, inverters, problem = trace(chain, instances, drivers, aliases)
        if problem:
            faults.append('chain %d %s' % (chain, problem))
            lengths.append(-1)
            print('%-6d %7s %9d  broken: %s' % (chain, '-', inverters, problem))
            continue
        lengths.append(len(flops))
        on_chains += len(flops)
        last = flops[-1] if flops else '(none)'
        print('%-6d %7d %9d  %s' % (chain, len(flops), inverters, last))
        if not flops:
            faults.append('chain %d holds no flop' % chain)
    if on_chains != scan_flops and -1 not in lengths:
        faults.append('%d scan flops are on no chain' % (scan_flops - on_chains))

    with open(plusargs_file, 'w') as handle:
        for chain, length in enumerate(lengths):
            handle.write('+length_%d=%d\n' % (chain, length))
    if faults:
        print('FAIL scan_chains: ' + '; '.join(faults))
        sys.exit(1)
    print('PASS scan_chains: lengths %s, %d flops' % (' '.join(map(str, lengths)), on_chains))


if __name__ == '__main__':
    main()
