#!/usr/bin/env python3
# ============================================================================
# cce_seq_images.py   expected bank images at each phase end
# ============================================================================
"""Runs the reference model on one case of tests/cases and writes, for the
unit testbench of the sequencer, the bank words that each phase leaves
behind. Usage: cce_seq_images.py CASE_FOLDER OUTPUT_FOLDER

Each image file holds one line per word, "bank macro word value" in hex,
and is named after the status phase that ends with it (noise, cholesky,
calibration, whiten, jacobi)."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import cce_model as model

COILS = model.COILS


def base_u(j):
    m, b = j // 4, j % 4
    return m * (b + 1) + 2 * m * (m - 1)


def base_l(j):
    m, b = j // 4, j % 4
    return 120 + 8 * b + m * (32 - b) - 2 * m * (m - 1)


def base_z(j):
    return base_l(j) + 144 - 8 * (j % 4)


def word32(value):
    return value & 0xFFFFFFFF


def packed(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def element(lines, bank, word, value):
    lines.append('%x 0 %03x %08x' % (bank, word, word32(value[0])))
    lines.append('%x 1 %03x %08x' % (bank, word, word32(value[1])))


def upper_lines(upper):
    lines = []
    for j in range(COILS):
        for i in range(j + 1):
            element(lines, j % 4, base_u(j) + i, upper[i][j])
    return lines


def factor_lines(job):
    lines = []
    for k in range(COILS):
        for i in range(k, COILS):
            element(lines, k % 4, base_l(k) + i - k, job.factor[i][k])
        mant, shift = job.recip[k]
        lines.append('%x 0 %03x %08x' % (k % 4, 480 + k // 4, (shift << 18) | mant))
    return lines


def z_lines(job):
    lines = []
    for j in range(COILS):
        for i in range(j, COILS):
            element(lines, j % 4, base_z(j) + i - j, job.z_low[i][j])
    return lines


def vector_lines(vectors):
    lines = []
    for j in range(COILS):
        for r in range(COILS):
            lines.append('%x %d %03x %08x' % (j % 4, r // 16, 264 + 16 * (j // 4) + r % 16,
                                             packed(vectors[r][j])))
    return lines


def x_lines(job):
    # X of the last group of four ranks, chain n of the group at word
    # 448 + 8 n + c / 4 of bank (c + 2 (n div 2)) mod 4
    lines = []
    last = len(job.x_columns) - 1
    for rank in range(last - last % 4, last + 1):
        chain = rank % 4
        for c in range(COILS):
            element(lines, (c + 2 * (chain // 2)) % 4, 448 + 8 * chain + c // 4,
                    job.x_columns[rank][c])
    return lines


def read_config(folder):
    config = {}
    with open(os.path.join(folder, 'config.txt')) as handle:
        for line in handle:
            if line.startswith('//') or not line.strip():
                continue
            name, value = line.split()
            if name != 'job_config':
                config[name] = int(value, 0)
    return config


def read_beats(folder):
    beats = []
    with open(os.path.join(folder, 'beats.hex')) as handle:
        for line in handle:
            if line.startswith('//') or not line.strip():
                continue
            beats.append(int(line, 16))
    return beats


def write(folder, name, lines):
    with open(os.path.join(folder, 'image_%s.txt' % name), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    case, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    config = read_config(case)
    beats = read_beats(case)
    vectors = [model.beats_vector(beats[16 * n:16 * n + 16]) for n in range(len(beats) // 16)]
    noise = vectors[:config['n_noise']]
    cal = vectors[config['n_noise']:config['n_noise'] + config['n_cal']]

    for name in os.listdir(out):
        if name.startswith('image_'):
            os.remove(os.path.join(out, name))
    if config['n_noise'] < 32 or not 4 <= config['k'] <= 16 or config['n_cal'] == 0:
        return

    job = model.Job(config, noise, cal, snapshot_rounds=0)
    job.accumulate(job.noise)
    write(out, 'noise', upper_lines(job.upper))
    if not job.cholesky():
        return
    write(out, 'cholesky', factor_lines(job) + upper_lines(job.upper))
    job.accumulate(job.cal)
    write(out, 'calibration', upper_lines(job.upper))
    job.whiten()
    write(out, 'whiten', upper_lines(job.upper) + z_lines(job))
    job.jacobi()
    write(out, 'jacobi', upper_lines(job.upper) + vector_lines(job.vectors))
    job.select()
    job.output()
    write(out, 'output', x_lines(job))


if __name__ == '__main__':
    main()
