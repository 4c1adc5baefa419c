import argparse
import re
import sys

IDENT = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
MODULE = re.compile(r'\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b', re.S)
DECLARATION = re.compile(r'^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', re.S)
INSTANCE = re.compile(r'^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
ALIAS = re.compile(r'^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$')
PHYSICAL = re.compile(r'^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;[ \t]*\n', re.M)


class Module:
    def __init__(self, name, body, offset):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.aliases = []
        position = 0
        for statement in body.split(';'):
            start = offset + position
            position += len(statement) + 1
            text = statement.strip()
            alias = ALIAS.match(text)
            if alias:
                self.aliases.append((unescape(alias.group(1)), unescape(alias.group(2))))
                continue
            if not text or text.startswith('assign') or text.startswith('reg '):
                continue
            declaration = DECLARATION.match(text)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                width = None if msb is None else (int(msb), int(lsb))
                for net in split_names(names):
                    if kind == 'wire':
                        self.wires[net] = width
                    else:
                        self.ports[net] = (kind, width)
                continue
            instance = INSTANCE.match(text)
            if not instance:
                sys.exit(f'netlist: unparsed statement in {name}: {text[:120]}')
            cell, label, pins = instance.groups()
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.instances.append((unescape(cell), unescape(label), connections, start, start + len(statement)))


def split_names(text):
    return [unescape(part.strip()) for part in text.split(',') if part.strip()]


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def escape(name):
    return name if IDENT.match(name) else '\\' + name + ' '


def read_netlist(path, drop=None):
    with open(path) as handle:
        text = PHYSICAL.sub('', handle.read())
    text = re.sub(r'//[^\n]*', '', text)
    if drop:
        text = re.sub(r'\bmodule\s+' + drop + r'\b.*?\bendmodule\b', '', text, flags=re.S)
    modules = {}
    for match in MODULE.finditer(text):
        name = unescape(match.group(1))
        modules[name] = Module(name, match.group(3), match.start(3))
    return text, modules


# state elements of the cell models: reg names per cell
def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            names = []
            for declaration in re.findall(r'\breg\s*(?:\[[^\]]*\])?\s*([^;=]+)', match.group(3)):
                names += [name.strip() for name in declaration.split(',')]
            cells[unescape(match.group(1))] = names
    return cells


def reference(path):
    return '.'.join(escape(part) for part in path)


# hierarchy walk: (path, cell) of every leaf instance below a module
def leaves(modules, module, path, skip):
    for cell, label, connections, start, end in modules[module].instances:
        if cell in skip:
            continue
        if cell in modules:
            yield from leaves(modules, cell, path + [label], skip)
        else:
            yield path + [label], cell


def state_elements(modules, top, scope, cells, skip):
    elements = []
    for path, cell in leaves(modules, top, scope, skip):
        if cell.startswith('fakeram'):
            words = int(re.search(r'_(\d+)x(\d+)', cell).group(1))
            elements.append(('ram', path, words))
        elif cell.startswith('ICG'):
            elements.append(('latch', path, ['enable_latched']))
        elif cell in cells:
            if cells[cell]:
                elements.append(('flop', path, cells[cell]))
        else:
            sys.exit(f'netlist: no model for cell {cell} at {".".join(path)}')
    return elements


def deposit(element, value):
    kind, path, extra = element
    if kind == 'ram':
        return [f'  for (word = 0; word < {extra}; word++) {reference(path + ["mem"])}[word] = {value};',
                f'  {reference(path + ["rd_out"])} = {value};']
    return [f'  {reference(path + [name])} = {value};' for name in extra]


def watched(element):
    kind, path, extra = element
    if kind == 'ram':
        return path + ['rd_out']
    if kind == 'latch':
        return path + ['enable_latched']
    names = [name for name in extra if not name.startswith('_')]
    return path + [names[0] if names else extra[0]]


def find_partition(modules, top):
    for cell, label, connections, start, end in modules[top].instances:
        if cell == 'srq_pf':
            return label, connections
    sys.exit('netlist: no instance of srq_pf in the top')


# the bit nets of a connection, most significant first
def bits_of(module, expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [bit for part in expression[1:-1].split(',') for bit in bits_of(module, part)]
    name = unescape(expression).strip()
    width = module.wires.get(name) or module.ports.get(name, (None, None))[1]
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]


# Loads of a net, through hierarchy ports, aliases and buffers, down to the first other cell. Hold
# repair puts chains of up to a dozen buffers between the partition's pins and their clamps.
def clamp_of(modules, module, net, cells_seen=0):
    for target, source in modules[module].aliases:
        if source == net and cells_seen < 16:
            found = clamp_of(modules, module, target, cells_seen + 1)
            if found:
                return found
    for cell, label, connections, start, end in modules[module].instances:
        for pin, connected in connections.items():
            bits = bits_of(modules[module], connected)
            if net not in bits or pin in ('Y', 'QN', 'Q', 'GCLK', 'rd_out'):
                continue
            if cell in modules:
                found = clamp_of(modules, cell, bits_of(modules[cell], pin)[bits.index(net)], cells_seen)
                if found:
                    return found
            elif cell.startswith('BUF') and cells_seen < 16:
                found = clamp_of(modules, module, unescape(connections['Y']), cells_seen + 1)
                if found:
                    return found
            elif cell.startswith('AND2'):
                return module, cell, label, pin, start, end
    return None


def write_power(modules, top, cells, out):
    partition, connections = find_partition(modules, top)
    pf = modules['srq_pf']
    scope = ['dut', partition]
    nets = [(name, width) for name, width in pf.wires.items()]
    nets += [(name, width) for name, (kind, width) in pf.ports.items() if kind == 'output']
    pf_state = state_elements(modules, 'srq_pf', scope, cells, set())
    top_state = state_elements(modules, top, ['dut'], cells, {'srq_pf'})
    lines = [f'localparam int PF_NETS = {len(nets)};',
             f'localparam int PF_STATE = {len(pf_state)};',
             f'localparam int AO_STATE = {len(top_state)};',
             '',
             'task automatic pf_supply_off();']
    for name, width in nets:
        size = 1 if width is None else abs(width[0] - width[1]) + 1
        lines.append(f"  force {reference(scope + [name])} = {{{size}{{1'bx}}}};")
    lines += ['endtask', '',
              '// the partition comes back unknown, or at random values for a comparison run',
              'task automatic pf_supply_on(input bit random_values);',
              '  int word;']
    for name, width in nets:
        lines.append(f'  release {reference(scope + [name])};')
    lines.append('  #0;')
    for element in pf_state:
        lines += deposit(element, "random_values ? {4{$urandom}} : 'bx")
    lines += ['endtask', '',
              '// every register and ram word of both domains starts at a random value',
              'task automatic random_state();',
              '  int word;']
    for element in top_state + pf_state:
        lines += deposit(element, '{4{$urandom}}')
    lines += ['endtask', '']
    watch = [watched(element) for element in top_state]
    lines.append(f'wire [{len(watch) - 1}:0] ao_state = {{')
    lines.append(',\n'.join(f'  {reference(path)}' for path in reversed(watch)))
    lines += ['};', '',
              'function automatic string ao_name(int index);',
              '  case (index)']
    for index, path in enumerate(watch):
        lines.append(f'    {index}: return "{".".join(path[1:-1])}";')
    lines += ['    default: return "?";', '  endcase', 'endfunction']
    outputs = [name for name, (kind, width) in pf.ports.items() if kind == 'output']
    lines.append('')
    lines.append('task automatic pf_outputs_known(output string unknown_name);')
    lines.append('  unknown_name = "";')
    for name in outputs:
        lines.append(f'  if ((^{reference(scope + [name])}) === 1\'bx && unknown_name == "") unknown_name = "{name}";')
    lines.append('endtask')
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'netlist: {len(nets)} partition nets forced, {len(pf_state)} partition and '
          f'{len(top_state)} always-on state elements')


def write_rams(modules, top, cells, out):
    rams = [element for element in state_elements(modules, top, ['dut'], cells, set()) if element[0] == 'ram']
    lines = [f'localparam int RAMS = {len(rams)};',
             'int ram_reads [RAMS];',
             'int ram_writes [RAMS];',
             'bit ram_counting = 0;',
             '']
    for index, (kind, path, words) in enumerate(rams):
        ram = reference(path)
        lines += [f'always @(posedge {ram}.clk)',
                  f'  if (ram_counting && {ram}.ce_in === 1\'b1) begin',
                  f'    if ({ram}.we_in === 1\'b1)',
                  f'      ram_writes[{index}]++;',
                  '    else',
                  f'      ram_reads[{index}]++;',
                  '  end',
                  '']
    lines += ['function automatic string ram_name(int index);', '  case (index)']
    lines += [f'    {index}: return "{".".join(path[1:])}";' for index, (kind, path, words) in enumerate(rams)]
    lines += ['    default: return "?";', '  endcase', 'endfunction', '',
              'function automatic int ram_words(int index);', '  case (index)']
    lines += [f'    {index}: return {words};' for index, (kind, path, words) in enumerate(rams)]
    lines += ['    default: return 0;', '  endcase', 'endfunction', '',
              '// words that are not all zeros',
              'function automatic int ram_dirty(int index);',
              '  int count;',
              '  count = 0;',
              '  case (index)']
    for index, (kind, path, words) in enumerate(rams):
        lines += [f'    {index}:',
                  f'      for (int word = 0; word < {words}; word++)',
                  f'        count += {reference(path + ["mem"])}[word] !== 0;']
    lines += ['  endcase', '  return count;', 'endfunction']
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'netlist: {len(rams)} rams')


def write_fault(text, modules, partition_module, top, pin, out):
    partition, connections = find_partition(modules, top)
    port = pin.split('[')[0]
    if port not in connections:
        sys.exit(f'netlist: the partition has no output {pin}')
    port_bits = bits_of(partition_module, port)
    if pin not in port_bits:
        sys.exit(f'netlist: the partition has no output {pin}')
    found = clamp_of(modules, top, bits_of(modules[top], connections[port])[port_bits.index(pin)])
    if not found:
        sys.exit(f'netlist: no clamp gate found on {pin}')
    module, cell, label, input_pin, start, end = found
    enable_pin = 'B' if input_pin == 'A' else 'A'
    statement = text[start:end]
    broken, count = re.subn(r'\.' + enable_pin + r'\s*\([^()]*\)', f".{enable_pin}(1'b1)", statement)
    if count != 1:
        sys.exit(f'netlist: clamp {label} has no pin {enable_pin}')
    with open(out, 'w') as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f'netlist: clamp {cell} {label} in {module} on {pin} tied open at pin {enable_pin}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--partition', required=True)
    parser.add_argument('--cells', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--power')
    parser.add_argument('--rams')
    parser.add_argument('--fault')
    parser.add_argument('--fault-pin', default='ix_req_valid[0]')
    args = parser.parse_args()

    # the copies drop filler and tap cells and any partition stub of the top
    top_text, top_modules = read_netlist(args.top, drop='srq_pf')
    if 'srq_top' not in top_modules:
        sys.exit(f'netlist: no module srq_top in {args.top}')
    pf_text, pf_modules = read_netlist(args.partition)
    if 'srq_pf' not in pf_modules:
        sys.exit(f'netlist: no module srq_pf in {args.partition}')
    modules = dict(top_modules)
    modules.update(pf_modules)

    with open(args.out + '/top.v', 'w') as handle:
        handle.write(top_text)
    with open(args.out + '/pf.v', 'w') as handle:
        handle.write(pf_text)

    cells = read_cells(args.cells)
    if args.power:
        write_power(modules, 'srq_top', cells, args.power)
    if args.rams:
        write_rams(modules, 'srq_top', cells, args.rams)
    if args.fault:
        write_fault(top_text, top_modules, pf_modules['srq_pf'], 'srq_top', args.fault_pin, args.fault)


main()
