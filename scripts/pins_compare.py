#!/usr/bin/env python3
import argparse
import glob
import os
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 10


def plain(value):
    return format(value.normalize(), 'f')


def number(token):
    try:
        return plain(Decimal(token))
    except InvalidOperation:
        return token


def tokens(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#', 1)[0].replace(';', ' ; ')
            words.extend(line.split())
    return words


def statement(words, index):
    end = words.index(';', index)
    return words[index:end], end + 1


# A shape is kept as its layer and its statement with the numbers normalized, and a rectangle
# with its corners ordered, so that only a change of place, layer or size shows.
def shape(layer, words):
    words = [number(word) for word in words]
    if words[0] == 'RECT':
        head = words[:-4]
        x1, y1, x2, y2 = (Decimal(word) for word in words[-4:])
        corners = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        words = head + [plain(value) for value in corners]
    return (layer,) + tuple(words)


def read_lef(path):
    words = tokens(path)
    macros = {}
    index = 0
    while index < len(words):
        if words[index] != 'MACRO':
            index += 1
            continue
        name = words[index + 1]
        macro = {'size': None, 'pins': {}}
        macros[name] = macro
        index += 2
        while not (words[index] == 'END' and words[index + 1] == name):
            word = words[index]
            if word == 'SIZE':
                found, index = statement(words, index)
                macro['size'] = ' '.join(number(item) for item in found[1:])
            elif word == 'PIN':
                index = read_pin(words, index + 1, macro['pins'])
            elif word == 'OBS':
                index = words.index('END', index) + 1
            elif word in ('PROPERTY', 'FOREIGN', 'CLASS', 'ORIGIN', 'SYMMETRY', 'SITE', 'SOURCE'):
                index = statement(words, index)[1]
            else:
                index += 1
        index += 2
    return macros


def read_pin(words, index, pins):
    name = words[index]
    pin = {'direction': None, 'ports': []}
    pins[name] = pin
    index += 1
    while not (words[index] == 'END' and words[index + 1] == name):
        word = words[index]
        if word == 'PORT':
            index += 1
            layer = None
            shapes = []
            while words[index] != 'END':
                found, index = statement(words, index)
                if found[0] == 'LAYER':
                    layer = found[1]
                elif found[0] != 'CLASS':
                    shapes.append(shape(layer, found))
            pin['ports'].append(tuple(sorted(shapes)))
            index += 1
        elif word == 'DIRECTION':
            found, index = statement(words, index)
            pin['direction'] = ' '.join(found[1:])
        else:
            index = statement(words, index)[1]
    pin['ports'].sort()
    return index + 2


def port_text(ports):
    return ' | '.join('; '.join(' '.join(item) for item in port) for port in ports) or 'none'


def compare_lef(reference_path, path):
    reference = read_lef(reference_path)
    candidate = read_lef(path)
    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f'macro {name} missing')
            continue
        if name not in reference:
            differences.append(f'macro {name} not in the reference')
            continue
        old, new = reference[name], candidate[name]
        if old['size'] != new['size']:
            differences.append(f'{name} size {new["size"]}, reference {old["size"]}')
        for pin in sorted(set(old['pins']) | set(new['pins'])):
            if pin not in new['pins']:
                differences.append(f'{name} pin {pin} missing')
            elif pin not in old['pins']:
                differences.append(f'{name} pin {pin} not in the reference')
            else:
                if old['pins'][pin]['direction'] != new['pins'][pin]['direction']:
                    differences.append(f'{name} pin {pin} direction {new["pins"][pin]["direction"]}, '
                                       f'reference {old["pins"][pin]["direction"]}')
                if old['pins'][pin]['ports'] != new['pins'][pin]['ports']:
                    differences.append(f'{name} pin {pin} ports {port_text(new["pins"][pin]["ports"])}, '
                                       f'reference {port_text(old["pins"][pin]["ports"])}')
    pins = sum(len(macro['pins']) for macro in reference.values())
    if not pins:
        differences.append('no pins in the reference')
    return differences, f'{pins} pins'


def read_order(path):
    with open(path) as handle:
        return [' '.join(number(word) for word in line.split()) for line in handle if line.strip()]


def compare_order(reference_path, path):
    reference = read_order(reference_path)
    candidate = read_order(path)
    differences = []
    for line, (old, new) in enumerate(zip(reference, candidate), 1):
        if old != new:
            differences.append(f'line {line}: {new}, reference {old}')
    if len(reference) != len(candidate):
        differences.append(f'{len(candidate)} lines, reference {len(reference)}')
    if len(reference) < 2:
        differences.append('no pins in the reference')
    return differences, f'{max(len(reference) - 1, 0)} pins in order'


# two folders are compared file by file on their pins_*.txt
def order_pairs(reference, candidate):
    if not (os.path.isdir(reference) or os.path.isdir(candidate)):
        return [(reference, candidate)]
    names = sorted({os.path.basename(path) for folder in (reference, candidate)
                    for path in glob.glob(os.path.join(folder, 'pins_*.txt'))})
    if not names:
        return [(os.path.join(reference, 'pins_*.txt'), os.path.join(candidate, 'pins_*.txt'))]
    return [(os.path.join(reference, name), os.path.join(candidate, name)) for name in names]


def main():
    parser = argparse.ArgumentParser(description='Compare LEF pins and pin orders with a reference.')
    parser.add_argument('--lef', nargs=2, action='append', default=[], metavar=('REFERENCE', 'FILE'))
    parser.add_argument('--order', nargs=2, action='append', default=[], metavar=('REFERENCE', 'FILE'),
                        help='pin order files, or two folders of pins_*.txt')
    arguments = parser.parse_args()
    pairs = [(compare_lef, reference, path) for reference, path in arguments.lef]
    for reference, path in arguments.order:
        pairs += [(compare_order, *pair) for pair in order_pairs(reference, path)]
    if not pairs:
        print('FAIL pins: nothing to compare')
        return 1

    failed = 0
    for compare, reference, path in pairs:
        missing = [name for name in (reference, path) if not os.path.isfile(name)]
        if missing:
            print(f'FAIL pins {path}: {" and ".join(missing)} missing')
            failed += 1
            continue
        try:
            differences, summary = compare(reference, path)
        except (ValueError, IndexError):
            print(f'FAIL pins {path}: {path} or {reference} cannot be read')
            failed += 1
            continue
        if differences:
            count = f'{len(differences)} difference{"s" if len(differences) > 1 else ""}'
            print(f'FAIL pins {path}: {count} from {reference}')
            for difference in differences[:SHOWN]:
                print(f'    {difference}')
            failed += 1
        else:
            print(f'PASS pins {path}: {summary}, as in {reference}')

    if failed:
        print(f'FAIL pins: {failed} of {len(pairs)} files differ from the reference or are missing')
        return 1
    print(f'PASS pins: {len(pairs)} files give every pin at the place, layer and shape of the reference')
    return 0


if __name__ == '__main__':
    sys.exit(main())
