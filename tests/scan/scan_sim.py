#!/usr/bin/env python3
# =============================================================================
# scan_sim.py : vp9_ipr scan chain trace and shift simulation
# =============================================================================
#
# Usage: python3 tests/scan/scan_sim.py [NETLIST]
# The last line printed is SCAN PASS or SCAN FAIL with the reason.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
PLATFORM = FLOW_HOME / 'platforms' / 'asap7'
DEFAULT_NETLIST = ROOT / 'build/flow/results/asap7/vp9_ipr/base/6_final.v'

TOP = 'vp9_ipr'
CHAINS = 8
CHAIN_CLOCKS = ['cfg_clk'] + ['clk'] * (CHAINS - 1)
SCAN_FLOP = re.compile(r'SDFH')
CLOCK_GATE = re.compile(r'ICG')
MACROS = ['fakeram7_64x256', 'fakeram_256x128']

THREADS = 4
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 600


class Failure(Exception):
    pass


def run(command, log, timeout):
    env = dict(os.environ, TMPDIR='/tmp')
    try:
        with open(log, 'w') as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f'{Path(command[0]).name} timed out after {timeout} s, see {log}')
    except FileNotFoundError:
        raise Failure(f'{command[0]} not found')
    if status != 0:
        raise Failure(f'{Path(command[0]).name} exited with {status}, see {log}')


def names(items, limit=4):
    items = sorted(items)
    shown = ', '.join(items[:limit])
    return shown + (f' and {len(items) - limit} more' if len(items) > limit else '')


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def liberty_files():
    found = []
    for group in ['AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE']:
        for vt in ['LVT', 'RVT', 'SLVT']:
            matches = sorted((PLATFORM / 'lib/NLDM').glob(f'asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*'))
            if len(matches) != 1:
                raise Failure(f'expected one {group} {vt} SS Liberty file, found {len(matches)}')
            found.append(matches[0])
    return found


# Cell Verilog from the kit's Liberty, and every cell's pins, functions and
# sequential elements as JSON
def build_models(work):
    standard = ' '.join(str(path) for path in liberty_files())
    macros = ' '.join(str(PLATFORM / 'lib/NLDM' / f'{name}.lib') for name in MACROS)
    script = work / 'models.ys'
    script.write_text(
        f'read_liberty -lib {standard} {macros}\n'
        f'write_json {work}/pins.json\n'
        'design -reset\n'
        f'read_liberty -ignore_miss_func {standard}\n'
        f'write_verilog -noattr {work}/cells.v\n'
        'opt_clean\n'
        f'write_json {work}/functions.json\n')
    run(['yosys', '-q', '-s', str(script)], work / 'models.log', 600)

    pins = json.loads((work / 'pins.json').read_text())['modules']
    functions = json.loads((work / 'functions.json').read_text())['modules']
    library = {}
    for master, module in pins.items():
        ports = {pin: port['direction'] for pin, port in module['ports'].items()}
        library[master] = {'ports': ports, 'kind': classify(master, functions.get(master))}
    return library


def classify(master, model):
    if master in MACROS:
        return 'macro'
    if CLOCK_GATE.match(master):
        return 'clock_gate'
    if model is None:
        return 'unmodelled'
    types = [cell['type'] for cell in model['cells'].values()]
    if any('DFF' in kind or 'dff' in kind or 'LATCH' in kind or 'latch' in kind for kind in types):
        return 'scan_flop' if SCAN_FLOP.match(master) else 'sequential'
    inputs = [port['bits'] for port in model['ports'].values() if port['direction'] == 'input']
    outputs = [port['bits'] for port in model['ports'].values() if port['direction'] == 'output']
    if len(inputs) == 1 and len(outputs) == 1:
        if not types and inputs[0] == outputs[0]:
            return 'buffer'
        if types in (['$_NOT_'], ['$not']):
            return 'inverter'
    return 'logic'


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|"
                   r"([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, symbol = match.groups()
        if escaped is not None:
            yield 'name', escaped
        elif constant is not None:
            yield 'constant', constant
        elif word is not None:
            yield 'name', word
        elif number is not None:
            yield 'number', number
        elif symbol is not None:
            yield 'symbol', symbol


def constant_bits(text):
    width, _, value = text.partition("'")
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[value.lstrip('sS')[0].lower()]
    digits = value.lstrip('sS')[1:].replace('_', '')
    if re.search('[xXzZ]', digits):
        raise Failure(f'unknown constant {text} in the netlist')
    number = int(digits, base)
    width = int(width) if width else 32
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Stream:

    def __init__(self, text):
        self.tokens = tokens(text)
        self.ahead = None

    def next(self):
        if self.ahead is not None:
            token, self.ahead = self.ahead, None
            return token
        return next(self.tokens, ('end', None))

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.tokens, ('end', None))
        return self.ahead

    def expect(self, symbol):
        kind, value = self.next()
        if kind == 'end':
            raise Failure('the netlist ends early')
        if value != symbol:
            raise Failure(f'expected {symbol!r} in the netlist, found {value!r}')


class Netlist:

    def __init__(self, path):
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []
        self.stream = Stream(path.read_text())
        self.read(path)

    def read(self, path):
        stream = self.stream
        while True:
            kind, value = stream.next()
            if kind == 'end':
                raise Failure(f'module {TOP} not found in {path}')
            if value == 'module' and stream.peek()[1] == TOP:
                break
        while stream.next()[1] != ';':
            pass
        while True:
            kind, value = stream.next()
            if kind == 'end':
                raise Failure(f'{path} ends inside module {TOP}')
            if value == 'endmodule':
                return
            if value in ('input', 'output', 'inout', 'wire'):
                self.declaration(value)
            elif value == 'assign':
                left = self.expression()
                stream.expect('=')
                right = self.expression()
                stream.expect(';')
                if len(left) != len(right):
                    raise Failure('assignment of unequal widths in the netlist')
                self.aliases += zip(left, right)
            elif kind == 'name':
                self.instance(value)
            else:
                raise Failure(f'unexpected {value!r} in module {TOP}')

    def declaration(self, keyword):
        stream = self.stream
        bits = None
        if stream.peek()[1] == '[':
            stream.next()
            msb = int(stream.next()[1])
            stream.expect(':')
            lsb = int(stream.next()[1])
            stream.expect(']')
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = stream.next()[1]
            if bits is not None:
                self.vectors[name] = bits
            if keyword != 'wire':
                for bit in (bits if bits is not None else [None]):
                    self.ports[name if bit is None else f'{name}[{bit}]'] = keyword
            if stream.next()[1] == ';':
                return

    # A net reference as a list of bit names, most significant first
    def expression(self):
        stream = self.stream
        kind, value = stream.next()
        if kind == 'constant':
            return constant_bits(value)
        if value == '{':
            bits = self.expression()
            while stream.next()[1] == ',':
                bits += self.expression()
            return bits
        if kind != 'name':
            raise Failure(f'unexpected {value!r} in a connection')
        if stream.peek()[1] == '[':
            stream.next()
            index = stream.next()[1]
            if stream.next()[1] != ']':
                raise Failure(f'part select of {value} in the netlist')
            return [f'{value}[{index}]']
        if value in self.vectors:
            return [f'{value}[{bit}]' for bit in self.vectors[value]]
        return [value]

    def instance(self, master):
        stream = self.stream
        kind, name = stream.next()
        if name == '#':
            raise Failure(f'parameterized instance of {master} in the netlist')
        stream.expect('(')
        pins = {}
        while stream.peek()[1] == '.':
            stream.next()
            pin = stream.next()[1]
            stream.expect('(')
            if stream.peek()[1] == ')':
                pins[pin] = []
            else:
                pins[pin] = self.expression()
            stream.expect(')')
            if stream.peek()[1] == ',':
                stream.next()
        stream.expect(')')
        stream.expect(';')
        self.instances.append((master, name, pins))


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Graph:

    def __init__(self, netlist, library):
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)

        self.library = library
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pins = {}
        for port, direction in netlist.ports.items():
            net = self.find(port)
            (self.drivers if direction == 'input' else self.loads)[net].append(('port', port))

        # Cells without pins in the Liberty (tap and filler cells) must be
        # unconnected.
        self.physical = set()
        unknown = defaultdict(int)
        for master, name, pins in netlist.instances:
            if master not in library:
                if any(pins.values()):
                    unknown[master] += 1
                self.physical.add(master)
                continue
            if library[master]['kind'] == 'unmodelled':
                unknown[master] += 1
                continue
            self.instances[name] = master
            ports = library[master]['ports']
            for pin, bits in pins.items():
                if pin not in ports:
                    raise Failure(f'{name} ({master}) has no pin {pin}')
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    key = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                    self.pins[name, key] = net
                    if ports[pin] == 'output':
                        self.drivers[net].append((name, key))
                    else:
                        self.loads[net].append((name, key))
        if unknown:
            raise Failure(f'no model of {names(f"{master} ({count})" for master, count in unknown.items())}')

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def kind(self, name):
        return self.library[self.instances[name]]['kind']

    def net(self, name, pin):
        return self.pins.get((name, pin))

    def single_input(self, name):
        ports = self.library[self.instances[name]]['ports']
        return next(pin for pin, direction in ports.items() if direction == 'input')

    def single_output(self, name):
        ports = self.library[self.instances[name]]['ports']
        return next(pin for pin, direction in ports.items() if direction == 'output')


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

# Scan stages that a net reaches through buffers and inverters: SI pins and
# scan_out ports, each with the inversions on the way
def scan_loads(graph, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads[net]:
            if name == 'port':
                if pin.startswith('scan_out['):
                    found.append(('port', pin, inversions))
                continue
            kind = graph.kind(name)
            if kind == 'scan_flop' and pin == 'SI':
                found.append(('flop', name, inversions))
            elif kind in ('buffer', 'inverter'):
                output = graph.net(name, graph.single_output(name))
                pending.append((output, inversions + (kind == 'inverter')))
    return found


# Clock port of a clock pin, back through buffers, inverters and clock
# gates, with the inversions on the way
def clock_root(graph, net, roots):
    path = []
    visited = set()
    inversions = 0
    while True:
        if net in roots:
            root, rest = roots[net]
            break
        if net in visited:
            root, rest = 'a loop', 0
            break
        visited.add(net)
        path.append((net, inversions))
        drivers = graph.drivers.get(net, []) if net is not None else []
        if len(drivers) != 1:
            root, rest = f'{len(drivers)} drivers', 0
            break
        name, pin = drivers[0]
        if name == 'port':
            root, rest = pin, 0
            break
        kind = graph.kind(name)
        if kind == 'clock_gate':
            net = graph.net(name, 'CLK')
        elif kind in ('buffer', 'inverter'):
            inversions += kind == 'inverter'
            net = graph.net(name, graph.single_input(name))
        else:
            root, rest = f'{graph.instances[name]} {name}', 0
            break
    total = inversions + rest
    for step, before in path:
        roots[step] = (root, total - before)
    return root, total % 2


def trace(graph):
    chains = []
    owner = {}
    problems = []
    for chain in range(CHAINS):
        port = f'scan_in[{chain}]'
        net = graph.find(port)
        flops = []
        inversions = 0
        end = None
        while True:
            loads = scan_loads(graph, net)
            if not loads:
                last = flops[-1] if flops else port
                problems.append(f'chain {chain} stops after {len(flops)} flip-flops at {last}')
                break
            if len(loads) > 1:
                problems.append(f'chain {chain} forks after {flops[-1] if flops else port}')
                break
            kind, name, steps = loads[0]
            inversions += steps
            if kind == 'port':
                end = name
                if name != f'scan_out[{chain}]':
                    problems.append(f'chain {chain} reaches {name}')
                break
            if name in owner:
                again = 'again' if owner[name] == chain else f'from chain {owner[name]}'
                problems.append(f'chain {chain} reaches {name} {again}')
                break
            owner[name] = chain
            flops.append(name)
            inversions += 1
            net = graph.net(name, 'QN')
        chains.append({'flops': flops, 'end': end, 'inverted': inversions % 2,
                       'inverters': inversions - len(flops)})

    scan_flops = [name for name in graph.instances if graph.kind(name) == 'scan_flop']
    other = [name for name in graph.instances if graph.kind(name) == 'sequential']
    unchained = [name for name in scan_flops if name not in owner]
    if other:
        problems.append(f'{len(other)} flip-flops or latches without scan: {names(other)}')
    if unchained:
        problems.append(f'{len(unchained)} flip-flops on no chain: {names(unchained)}')

    roots = {}
    for chain, content in enumerate(chains):
        wrong = []
        for flop in content['flops']:
            clock, inverted = clock_root(graph, graph.net(flop, 'CLK'), roots)
            if clock != CHAIN_CLOCKS[chain] or inverted:
                wrong.append(f'{flop} ({"inverted " if inverted else ""}{clock})')
        if wrong:
            problems.append(f'chain {chain} holds {len(wrong)} flip-flops not on '
                            f'{CHAIN_CLOCKS[chain]}: {names(wrong, 2)}')
        if not content['flops']:
            problems.append(f'chain {chain} holds no flip-flop')

    core = [len(content['flops']) for content in chains[1:]]
    if max(core) - min(core) > 1:
        problems.append(f'chains 1 to {CHAINS - 1} hold {min(core)} to {max(core)} flip-flops')
    return chains, problems


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def write_sources(work, netlist_path, graph, chains):
    lengths = ', '.join(str(len(content['flops'])) for content in chains)
    inverted = ', '.join(str(content['inverted']) for content in chains)
    (work / 'scan_chains.svh').write_text(
        f'// Generated by tests/scan/scan_sim.py from {netlist_path}\n'
        f'localparam int LENGTH [8] = \'{{{lengths}}};\n'
        f'localparam bit INVERTED [8] = \'{{{inverted}}};\n')

    wrappers = ['// Generated by tests/scan/scan_sim.py: ICG cells and physical cells\n']
    for master in sorted(set(graph.instances.values())):
        if CLOCK_GATE.match(master):
            wrappers.append(f'module {master} (input CLK, input ENA, input SE, output GCLK);\n'
                            f'  asap7_clock_gate gate (.CLK, .ENA, .SE, .GCLK);\n'
                            f'endmodule\n')
    for master in sorted(graph.physical):
        wrappers.append(f'module {master} ();\nendmodule\n')
    (work / 'extra_cells.sv').write_text('\n'.join(wrappers))

    return [HERE / 'scan_tb.sv', HERE / 'clock_gate.sv', work / 'extra_cells.sv',
            work / 'cells.v'] + [ROOT / 'tb/macros' / f'{name}.sv' for name in MACROS] + [netlist_path]


def simulate(work, sources):
    build = work / 'obj'
    if build.exists():
        shutil.rmtree(build)
    command = ['verilator', '--binary', '-j', str(THREADS), '--top-module', 'scan_tb',
               '--Mdir', str(build), '-o', 'scan_tb', f'+incdir+{work}',
               '--x-assign', 'unique', '--x-initial', 'unique',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN',
               '-CFLAGS', '-O0'] + [str(source) for source in sources]
    run(command, work / 'build.log', BUILD_TIMEOUT)

    # Flip-flops start at random values, because Verilator has no X.
    log = work / 'sim.log'
    run([str(build / 'scan_tb'), '+verilator+rand+reset+2', '+verilator+seed+7'], log, RUN_TIMEOUT)
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    print('\n'.join(line for line in lines if line.startswith('chain')))
    verdict = [line for line in lines if line.startswith('SHIFT ')]
    if not verdict:
        raise Failure(f'simulation ended without a verdict, see {log}')
    if verdict != ['SHIFT PASS']:
        raise Failure('shift test' + verdict[-1].removeprefix('SHIFT FAIL'))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def check(netlist_path, work):
    if not netlist_path.is_file():
        raise Failure(f'netlist {netlist_path} not found')
    work.mkdir(parents=True, exist_ok=True)

    library = build_models(work)
    netlist = Netlist(netlist_path)
    graph = Graph(netlist, library)

    chains, problems = trace(graph)
    with open(work / 'chains.txt', 'w') as listing:
        for chain, content in enumerate(chains):
            listing.writelines(f'{chain} {flop}\n' for flop in content['flops'])
    print('chain  clock    flip-flops  inverters  end          polarity')
    for chain, content in enumerate(chains):
        polarity = 'inverted' if content['inverted'] else 'true'
        print(f'{chain:<6} {CHAIN_CLOCKS[chain]:<8} {len(content["flops"]):>10} '
              f'{content["inverters"]:>10}  {content["end"] or "open":<12} {polarity}')
    if problems:
        print('\n'.join(problems))
        raise Failure(problems[0] + (f' (and {len(problems) - 1} more)' if len(problems) > 1 else ''))

    simulate(work, write_sources(work, netlist_path, graph, chains))


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of vp9_ipr')
    parser.add_argument('netlist', nargs='?', type=Path, default=DEFAULT_NETLIST)
    parser.add_argument('--work', type=Path, help='build folder, build/scan/NETLIST by default')
    args = parser.parse_args()
    netlist = args.netlist.absolute()
    work = (args.work or ROOT / 'build/scan' / netlist.stem).absolute()
    try:
        check(netlist, work)
    except Failure as failure:
        print(f'SCAN FAIL: {failure}')
        return 1
    except Exception as error:
        print(f'SCAN FAIL: {type(error).__name__}: {error}')
        return 1
    print('SCAN PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
