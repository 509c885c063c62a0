#!/usr/bin/env python3
import sys


def read_abstract(path):
    with open(path) as handle:
        text = ''.join(line.split('#', 1)[0] + '\n' for line in handle)
    words = text.replace(';', ' ; ').split()
    if 'PROPERTYDEFINITIONS' in words:
        start = words.index('PROPERTYDEFINITIONS')
        end = words.index('PROPERTYDEFINITIONS', start + 1)
        del words[start:end + 1]
    macro = None
    outline = []
    pins = {}
    obstructions = []
    index = 0
    pin = None
    section = None
    layer = None
    while index < len(words):
        word = words[index]
        if word == 'MACRO' and macro is None:
            macro = words[index + 1]
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if word in ('SIZE', 'ORIGIN', 'CLASS', 'SYMMETRY', 'FOREIGN') and section is None:
            end = words.index(';', index)
            outline.append(' '.join(words[index:end]))
            index = end + 1
            continue
        if word == 'PIN' and section is None:
            pin = words[index + 1]
            pins[pin] = {'attributes': [], 'shapes': []}
            section = 'pin'
            index += 2
            continue
        if word == 'OBS' and section is None:
            section = 'obs'
            layer = None
            index += 1
            continue
        if word == 'END':
            if section == 'pin' and index + 1 < len(words) and words[index + 1] == pin:
                section = None
                index += 2
                continue
            if section == 'port':
                section = 'pin'
                index += 1
                continue
            if section == 'obs':
                section = None
                index += 1
                continue
            if section is None and index + 1 < len(words) and words[index + 1] == macro:
                break
            raise SystemExit(f'abstract_equal: FAIL, unparsed END at word {index} of {path}')
        if section == 'pin':
            if word == 'PORT':
                section = 'port'
                layer = None
                index += 1
                continue
            end = words.index(';', index)
            pins[pin]['attributes'].append(' '.join(words[index:end]))
            index = end + 1
            continue
        if section in ('port', 'obs'):
            end = words.index(';', index)
            statement = words[index:end]
            index = end + 1
            if statement[0] == 'LAYER':
                layer = statement[1]
            elif statement[0] in ('RECT', 'POLYGON', 'VIA'):
                shape = (layer, ' '.join(statement))
                if section == 'port':
                    pins[pin]['shapes'].append(shape)
                else:
                    obstructions.append(shape)
            else:
                raise SystemExit(f'abstract_equal: FAIL, unparsed statement {" ".join(statement)} in {path}')
            continue
        end = words.index(';', index) if ';' in words[index:] else len(words)
        outline.append(' '.join(words[index:end]))
        index = end + 1
    if macro is None:
        raise SystemExit(f'abstract_equal: FAIL, {path} holds no macro')
    return macro, sorted(outline), pins, sorted(obstructions)


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: abstract_equal.py RELEASED.lef NEW.lef')
    released = read_abstract(sys.argv[1])
    new = read_abstract(sys.argv[2])
    misses = []
    if released[0] != new[0]:
        misses.append(f'macro {released[0]} became {new[0]}')
    if released[1] != new[1]:
        misses.append(f'outline {released[1]} became {new[1]}')
    for name in sorted(set(released[2]) | set(new[2])):
        if name not in new[2]:
            misses.append(f'pin {name} is missing')
        elif name not in released[2]:
            misses.append(f'pin {name} is new')
        else:
            for key in ('attributes', 'shapes'):
                if sorted(released[2][name][key]) != sorted(new[2][name][key]):
                    misses.append(f'pin {name} differs in its {key}')
    lost = sorted(set(released[3]) - set(new[3]))
    added = sorted(set(new[3]) - set(released[3]))
    if len(released[3]) != len(new[3]) or lost or added:
        misses.append(f'obstructions differ: {len(released[3])} and {len(new[3])} shapes, '
                      f'{len(lost)} lost and {len(added)} added')
    for miss in misses[:20]:
        print(f'abstract_equal: {miss}')
    pin_shapes = sum(len(pin['shapes']) for pin in new[2].values())
    if misses:
        print(f'abstract_equal: FAIL, {len(misses)} differences')
        sys.exit(1)
    print(f'abstract_equal: PASS, {len(new[2])} pins with {pin_shapes} shapes and '
          f'{len(new[3])} obstruction shapes equal')


main()
