#!/usr/bin/env python3
# ============================================================================
# gen_pivot_vectors.py   pivot unit vectors from the model
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cce_model as model

OP_ROTATION = 0
OP_RSQRT = 1
OP_END = 0xF


def field(value, bits):
    return value & ((1 << bits) - 1)


def record(op, app=0, aqq=0, apq=(0, 0), result=None):
    """One 344-bit line: operation, operands and expected results."""
    result = result or {}
    coef_c = result.get('coef_c', (0, 0))
    coef_s = result.get('coef_s', (0, 0))
    fields = [
        (op, 4), (app, 32), (aqq, 32), (apq[1], 32), (apq[0], 32),
        (coef_c[1], 18), (coef_c[0], 18), (coef_s[1], 18), (coef_s[0], 18),
        (result.get('diag_p', 0), 32), (result.get('diag_q', 0), 32), (result.get('mag', 0), 32),
        (result.get('rsq_mant', 0), 18), (result.get('rsq_shift', 0), 6),
        (result.get('rsq_bad', 0), 4), (0, 16),
    ]
    word = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
    return '%086x' % word


def rotation(app, aqq, apq):
    return record(OP_ROTATION, app, aqq, apq, model.pivot_rotation(app, aqq, apq))


def rsqrt(value):
    return record(OP_RSQRT, value, 0, (0, 0), model.pivot_rsqrt(value))


def polar(radius, angle):
    return (int(radius * math.cos(angle)), int(radius * math.sin(angle)))


def edge_rotations():
    top = (1 << 31) - 1
    bottom = -(1 << 31)
    cases = [
        (0, 0, (0, 0)),
        (top, top, (0, 0)),
        (top, bottom, (0, 0)),
        (bottom, top, (0, 0)),
        (top, bottom, (bottom, bottom)),
        (bottom, top, (top, top)),
        (top, top, (top, top)),
        (bottom, bottom, (bottom, bottom)),
        (0, 0, (bottom, 0)),
        (0, 0, (0, bottom)),
        (0, 0, (top, 0)),
        (0, 0, (0, top)),
        (5, 5, (-1, 0)),
        (5, 5, (0, -1)),
        (1 << 29, 1 << 29, (1 << 28, 1 << 28)),
        ((1 << 30) - 1, (1 << 30) - 1, ((1 << 29) - 1, (1 << 29) - 1)),
        (1 << 29, 1 << 29, (-(1 << 28), 1 << 28)),
        (1 << 29, 1 << 29, (-(1 << 28), -(1 << 28))),
        (1 << 29, 1 << 29, (1 << 28, -(1 << 28))),
        (1 << 29, 1 << 29, (0, 1 << 28)),
        (1 << 29, 1 << 29, (0, -(1 << 28))),
        (1 << 29, 0, (1, 1)),
        (0, 1 << 29, (1, 1)),
        (123456789, 123456789, (0, 0)),
    ]
    for angle in range(16):
        phi = angle * math.pi / 8
        cases.append((1 << 28, 1 << 28, polar(1 << 27, phi)))
        cases.append((1 << 28, 1 << 26, polar(1 << 27, phi + 1e-3)))
    return cases


def random_rotations(generator, count):
    cases = []
    for n in range(count):
        kind = n % 4
        if kind == 0:
            app = generator.randrange(-(1 << 31), 1 << 31)
            aqq = generator.randrange(-(1 << 31), 1 << 31)
            apq = (generator.randrange(-(1 << 31), 1 << 31),
                   generator.randrange(-(1 << 31), 1 << 31))
        elif kind == 1:
            app = generator.randrange(0, 1 << 30)
            aqq = generator.randrange(0, 1 << 30)
            radius = generator.random() * math.sqrt(app * aqq)
            apq = polar(radius, generator.uniform(-math.pi, math.pi))
        elif kind == 2:
            app = generator.randrange(0, 1 << 30)
            aqq = generator.randrange(0, 1 << 30)
            apq = polar(generator.randrange(0, 1 << 12), generator.uniform(-math.pi, math.pi))
        else:
            scale = generator.randrange(4, 31)
            app = generator.randrange(0, 1 << scale)
            aqq = app + generator.randrange(-16, 17)
            apq = polar(generator.random() * (1 << (scale - 1)), generator.uniform(-math.pi, math.pi))
        cases.append((app, aqq, apq))
    return cases


def rsqrt_operands(generator, count):
    values = [-(1 << 31), -1, 0, 1, 4095, 4096, 4097, 8191, 8192, (1 << 30) - 1, 1 << 30,
              (1 << 30) + 1, (1 << 31) - 1, (1 << 29) + 12345]
    values += [1 << e for e in range(12, 31)]
    values += [(1 << e) - 1 for e in range(13, 32)]
    for n in range(count - len(values)):
        if n % 5 == 0:
            values.append(generator.randrange(-(1 << 31), 1 << 31))
        else:
            bits = generator.randrange(12, 32)
            values.append(generator.randrange(1 << (bits - 1), 1 << bits) if bits > 12 else 4096)
    return values


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join('build', 'pivot', 'pivot_vectors.hex')
    rotations = int(sys.argv[2]) if len(sys.argv) > 2 else 3000
    roots = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    generator = random.Random(2718)
    lines = []
    for app, aqq, apq in edge_rotations() + random_rotations(generator, rotations):
        lines.append(rotation(app, aqq, apq))
    for value in rsqrt_operands(generator, roots):
        lines.append(rsqrt(value))
    generator.shuffle(lines)
    lines.append(record(OP_END))
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, 'w') as handle:
        handle.write('// generated by model/gen_pivot_vectors.py from model/cce_model.py\n')
        handle.write('\n'.join(lines) + '\n')
    print('%d vectors written to %s' % (len(lines) - 1, path))


if __name__ == '__main__':
    main()
