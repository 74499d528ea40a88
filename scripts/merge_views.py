#!/usr/bin/env python3
# ============================================================================
# merge_views.py : one corner's view from its func and shift models
# ============================================================================

import argparse
import collections
import os
import re
import sys

IDENTIFIER = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_.]*)\s*')
CLOCK_ATTRIBUTES = {'clock'}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, head, children):
        self.head = head
        self.children = children
        match = re.fullmatch(r'\s*([A-Za-z_][A-Za-z0-9_.]*)\s*\((.*)\)\s*', head, re.S)
        if not match:
            raise Failure(f'unparsed group head: {head.strip()[:60]}')
        self.name = match.group(1)
        self.argument = normal(match.group(2)).strip('"')

    def groups(self, name=None):
        return [child for child in self.children if isinstance(child, Group) and name in (None, child.name)]

    def attributes(self):
        return [child for child in self.children if isinstance(child, Attribute)]


class Attribute:
    def __init__(self, text):
        self.text = text
        match = IDENTIFIER.match(text)
        rest = text[match.end():] if match else ''
        if not match or not rest or rest[0] not in ':(':
            raise Failure(f'unparsed attribute: {text.strip()[:60]}')
        self.name = match.group(1)
        self.value = normal(rest[1:] if rest[0] == ':' else rest)


class Comment:
    def __init__(self, text):
        self.text = text


# Whitespace and line continuations outside strings carry no meaning
def normal(text):
    parts = re.split(r'("[^"]*")', text)
    return ''.join(part if index % 2 else re.sub(r'\\\n|\s+', '', part) for index, part in enumerate(parts))


def parse(path):
    with open(path) as source:
        text = source.read()
    position = 0
    stack = [[]]
    heads = []
    statement = ''
    length = len(text)
    while position < length:
        char = text[position]
        if text.startswith('/*', position):
            end = text.find('*/', position)
            if end < 0:
                raise Failure(f'{path}: unclosed comment')
            if statement.strip():
                raise Failure(f'{path}: comment inside a statement near {statement.strip()[:40]}')
            stack[-1].append(Comment(text[position:end + 2]))
            position = end + 2
            continue
        if char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise Failure(f'{path}: unclosed string')
            statement += text[position:end + 1]
            position = end + 1
            continue
        if char == '{':
            heads.append(statement)
            stack.append([])
            statement = ''
        elif char == ';':
            stack[-1].append(Attribute(statement))
            statement = ''
        elif char == '}':
            if statement.strip() or not heads:
                raise Failure(f'{path}: unparsed text before a closing brace: {statement.strip()[:40]}')
            children = stack.pop()
            stack[-1].append(Group(heads.pop(), children))
        else:
            statement += char
        position += 1
    if heads or statement.strip():
        raise Failure(f'{path}: ends inside a group or statement')
    libraries = [node for node in stack[0] if isinstance(node, Group)]
    if len(libraries) != 1 or libraries[0].name != 'library':
        raise Failure(f'{path}: holds no single library group')
    return stack[0], libraries[0]


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write(nodes, channel, depth=0):
    indent = '  ' * depth
    for node in nodes:
        if isinstance(node, Comment):
            channel.write(f'{indent}{node.text}\n')
        elif isinstance(node, Attribute):
            body = node.text.strip()
            channel.write(f'{body};\n' if body.startswith('values') else f'{indent}{body};\n')
        else:
            channel.write(f'{indent}{node.head.strip()} {{\n')
            write(node.children, channel, depth + 1)
            channel.write(f'{indent}}}\n')


# ----------------------------------------------------------------------------
# Merging
# ----------------------------------------------------------------------------

def content(group):
    return tuple((child.name, child.value) for child in group.attributes())


def attribute_map(group, where):
    found = {}
    for attribute in group.attributes():
        if attribute.name in found:
            raise Failure(f'{where}: attribute {attribute.name} given twice')
        found[attribute.name] = attribute.value
    return found


class Templates:
    """Table templates by content, so that tables of both models compare"""

    def __init__(self, library, where):
        self.by_name = {}
        for template in library.groups('lu_table_template'):
            self.by_name[template.argument] = content(template)
        self.where = where

    def key(self, table):
        if table.argument == 'scalar':
            template = 'scalar'
        elif table.argument in self.by_name:
            template = self.by_name[table.argument]
        else:
            raise Failure(f'{self.where}: table {table.name} names unknown template {table.argument}')
        return (table.name, template, tuple((child.name, child.value) for child in table.children
                                            if isinstance(child, Attribute)))


def timing_key(timing, where):
    for child in timing.children:
        if isinstance(child, Group) and child.groups():
            raise Failure(f'{where}: nested group in a timing table')
    return tuple(sorted((attribute.name, attribute.value) for attribute in timing.attributes()))


def timing_tables(timing, templates):
    return tuple(sorted(templates.key(table) for table in timing.groups()))


def timing_index(pin, templates, where):
    index = collections.OrderedDict()
    for timing in pin.groups('timing'):
        key = timing_key(timing, where)
        tables = timing_tables(timing, templates)
        if key in index and index[key][1] != tables:
            raise Failure(f'{where}: two timing groups {describe(key)} with differing tables in one model')
        index.setdefault(key, (timing, tables))
    return index


def describe(key):
    fields = dict(key)
    return ' '.join(fields.get(name, '-').strip('"') for name in ('related_pin', 'timing_type', 'timing_sense'))


def merge_pin(func, shift, templates, where, counts, rename):
    func_attributes = attribute_map(func, f'func {where}')
    shift_attributes = attribute_map(shift, f'shift {where}')
    for name in sorted(set(func_attributes) | set(shift_attributes)):
        if name in CLOCK_ATTRIBUTES:
            continue
        if func_attributes.get(name) != shift_attributes.get(name):
            raise Failure(f'{where}: attribute {name} is {func_attributes.get(name)} in func '
                          f'and {shift_attributes.get(name)} in shift')

    others = {group.name for group in func.groups() + shift.groups()} - {'timing', 'pin'}
    if others:
        raise Failure(f'{where}: unplaced groups {sorted(others)}')

    children = []
    for child in func.children:
        if isinstance(child, Group):
            continue
        children.append(child)
        if isinstance(child, Attribute) and child.name == 'direction':
            for clock in CLOCK_ATTRIBUTES:
                if clock in shift_attributes and clock not in func_attributes:
                    children.append(Attribute(f'{clock} : {shift_attributes[clock]}'))

    func_index = timing_index(func, templates['func'], f'func {where}')
    shift_index = timing_index(shift, templates['shift'], f'shift {where}')
    for key, (timing, tables) in func_index.items():
        if key in shift_index and shift_index[key][1] != tables:
            raise Failure(f'{where}: timing group {describe(key)} differs between func and shift')
    name = func.argument
    for timing in func.groups('timing'):
        children.append(timing)
        counts[(pin_class(name), related(timing_key(timing, where), name), 'func')] += 1
        counts[(pin_class(name), related(timing_key(timing, where), name), 'view')] += 1
    for timing in shift.groups('timing'):
        key = timing_key(timing, where)
        counts[(pin_class(name), related(key, name), 'shift')] += 1
        if key in func_index or shift_index[key][0] is not timing:
            continue
        for table in timing.groups():
            if table.argument != 'scalar':
                table.head = f'{table.name}({rename[table.argument]})'
        children.append(timing)
        counts[(pin_class(name), related(key, name), 'view')] += 1
    func.children = children
    return func


def merge_container(func, shift, templates, where, counts, rename):
    """A cell or bus: its own attributes, then pins and buses matched by name"""
    members = {}
    for model, group in (('func', func), ('shift', shift)):
        for member in group.groups():
            if member.name in ('pin', 'bus'):
                members.setdefault((member.name, member.argument), {})[model] = member
    for (kind, name), pair in members.items():
        if len(pair) != 2:
            model = next(iter(pair))
            raise Failure(f'{kind} {name} is in the {model} model alone')

    merged = []
    for child in func.children:
        if isinstance(child, Group) and child.name in ('pin', 'bus'):
            pair = members[(child.name, child.argument)]
            if child.name == 'pin':
                merged.append(merge_pin(pair['func'], pair['shift'], templates, f'pin {child.argument}', counts, rename))
            else:
                bus_where = f'bus {child.argument}'
                own = Group(child.head, [node for node in child.children if not isinstance(node, Group)])
                other = Group(pair['shift'].head, [node for node in pair['shift'].children if not isinstance(node, Group)])
                merge_pin(own, other, templates, bus_where, collections.Counter(), rename)
                merged.append(merge_container(child, pair['shift'], templates, bus_where, counts, rename))
        elif isinstance(child, Group):
            twins = [group for group in shift.groups(child.name) if group.argument == child.argument]
            if len(twins) != 1 or normal_tree(twins[0]) != normal_tree(child):
                raise Failure(f'{where}: {child.name} {child.argument} differs between the models')
            merged.append(child)
        else:
            merged.append(child)
    leftover = {group.name for group in shift.groups()} - {group.name for group in func.groups()}
    if leftover:
        raise Failure(f'{where}: groups {sorted(leftover)} in the shift model alone')
    func.children = merged
    return func


def normal_tree(node):
    if isinstance(node, Attribute):
        return (node.name, node.value)
    if isinstance(node, Comment):
        return None
    return (node.name, node.argument, tuple(normal_tree(child) for child in node.children))


def merge(func_path, shift_path):
    func_nodes, func_library = parse(func_path)
    shift_nodes, shift_library = parse(shift_path)
    if func_library.argument != shift_library.argument:
        raise Failure(f'libraries {func_library.argument} and {shift_library.argument} differ')

    func_settings = sorted((a.name, a.value) for a in func_library.attributes())
    shift_settings = sorted((a.name, a.value) for a in shift_library.attributes())
    if func_settings != shift_settings:
        differing = sorted(set(func_settings) ^ set(shift_settings))
        raise Failure(f'library attributes differ: {differing[:4]}')

    known = {'lu_table_template', 'type', 'cell'}
    for library in (func_library, shift_library):
        unknown = {group.name for group in library.groups()} - known
        if unknown:
            raise Failure(f'unplaced library groups {sorted(unknown)}')

    templates = {'func': Templates(func_library, 'func'), 'shift': Templates(shift_library, 'shift')}

    # Shift templates join func's where equal, else under new names
    by_content = {}
    for name, key in templates['func'].by_name.items():
        by_content.setdefault(key, name)
    numbers = [int(match.group(1)) for name in templates['func'].by_name
               for match in [re.fullmatch(r'template_(\d+)', name)] if match]
    number = max(numbers, default=0)
    rename = {}
    added = []
    for template in shift_library.groups('lu_table_template'):
        key = content(template)
        if key not in by_content:
            number += 1
            while f'template_{number}' in templates['func'].by_name:
                number += 1
            by_content[key] = f'template_{number}'
            template.head = f'lu_table_template(template_{number})'
            added.append(template)
        rename[template.argument] = by_content[key]

    func_types = {group.argument: normal_tree(group) for group in func_library.groups('type')}
    shift_types = {group.argument: normal_tree(group) for group in shift_library.groups('type')}
    if func_types != shift_types:
        differing = sorted(name for name in set(func_types) | set(shift_types)
                           if func_types.get(name) != shift_types.get(name))
        raise Failure(f'bus types differ: {differing[:4]}')

    func_cells = func_library.groups('cell')
    shift_cells = shift_library.groups('cell')
    if len(func_cells) != 1 or len(shift_cells) != 1 or func_cells[0].argument != shift_cells[0].argument:
        raise Failure('the models do not hold one cell of the same name')
    func_cell, shift_cell = func_cells[0], shift_cells[0]
    for name, value in attribute_map(func_cell, 'func cell').items():
        other = attribute_map(shift_cell, 'shift cell').get(name)
        if other != value:
            print(f'note  cell attribute {name} kept from func ({value}, shift {other})')

    counts = collections.Counter()
    merge_container(func_cell, shift_cell, templates, f'cell {func_cell.argument}', counts, rename)

    last = max(index for index, child in enumerate(func_library.children)
               if isinstance(child, Group) and child.name == 'lu_table_template')
    func_library.children[last + 1:last + 1] = added
    return func_nodes, counts, len(added)


# ----------------------------------------------------------------------------
# Arc counts
# ----------------------------------------------------------------------------

def pin_class(name):
    patterns = (('clock', r'core_clk|lane_fclk.*|scan_clk'), ('reset', r'rst_n|lane_rst_n.*'),
                ('mode', r'scan_mode|scan_en'), ('lanes', r'lane.*'), ('mapper', r'map_.*'),
                ('context', r'ctx_.*'), ('sweep', r'cnt_.*'), ('settings', r'pcfg_.*'),
                ('status', r'pstat_.*'), ('scan', r'scan_.*'))
    for label, pattern in patterns:
        if re.fullmatch(pattern, name):
            return label
    return 'other'


def related(key, pin):
    fields = dict(key)
    clock = fields.get('related_pin', '').strip('"')
    return clock if clock else f'{pin} tree'


def count_table(counts):
    rows = sorted({(label, clock) for label, clock, _ in counts})
    lines = [f'{"class":<9} {"related":<18} {"func":>6} {"shift":>6} {"view":>6}']
    for label, clock in rows:
        func, shift, view = (counts[(label, clock, model)] for model in ('func', 'shift', 'view'))
        lines.append(f'{label:<9} {clock:<18} {func:>6} {shift:>6} {view:>6}')
    totals = [sum(value for (_, _, model), value in counts.items() if model == name)
              for name in ('func', 'shift', 'view')]
    lines.append(f'{"every":<9} {"":<18} {totals[0]:>6} {totals[1]:>6} {totals[2]:>6}')
    return lines


# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

def merge_clocks(parts, path, corner):
    header = None
    rows = []
    for part in parts:
        with open(part) as source:
            lines = [line.rstrip('\n') for line in source if line.strip()]
        comments = [line for line in lines if line.startswith('#')]
        data = [line for line in lines if not line.startswith('#')]
        if len(comments) != 1 or len(data) != 1:
            raise Failure(f'{part}: expected one header and one row')
        if header is not None and comments[0] != header:
            raise Failure(f'{part}: header differs from {parts[0]}')
        header = comments[0]
        fields = data[0].split()
        if len(fields) != len(header.split()) - 1 or fields[1] != corner:
            raise Failure(f'{part}: row does not fit the header or the corner {corner}')
        rows.append(data[0])
    with open(path + '.new', 'w') as channel:
        channel.write(f'# Rising clock arrivals at the {corner} corner in ps, from the partition pin. The mean\n')
        channel.write('# is over the registers, each midway between its early and late arrival, and\n')
        channel.write('# the lockup latches are listed apart.\n')
        channel.write(header + '\n')
        for row in rows:
            channel.write(row + '\n')
    os.replace(path + '.new', path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--func', required=True)
    parser.add_argument('--shift', required=True)
    parser.add_argument('--view', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--clock-parts', nargs=2, required=True)
    parser.add_argument('--clocks', required=True)
    options = parser.parse_args()

    for stale in (options.view, options.clocks):
        if os.path.exists(stale):
            os.remove(stale)
    try:
        nodes, counts, added = merge(options.func, options.shift)
        for line in count_table(counts):
            print(line)
        expected = {model: sum(value for (_, _, name), value in counts.items() if name == model)
                    for model in ('func', 'shift', 'view')}
        with open(options.view + '.new', 'w') as channel:
            write(nodes, channel)
        os.replace(options.view + '.new', options.view)
        merge_clocks(options.clock_parts, options.clocks, options.corner)
    except (Failure, OSError) as failure:
        print(f'FAIL  {options.view}: {failure}')
        return 1
    print(f'PASS  {options.view}: {expected["view"]} timing groups, {expected["func"]} from func and '
          f'{expected["shift"]} from shift, {added} table templates added')
    return 0


if __name__ == '__main__':
    sys.exit(main())
