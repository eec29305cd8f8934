#!/usr/bin/env python3
"""Writes the design-review codewords dr1_*.hex and dr8_*.hex for the benches."""

import itertools
import os
import random
import sys

FIELD_POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLY
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    return EXP[255 - LOG[a]]


def alpha(power):
    return EXP[power % 255]


def locator(n, j):
    return alpha(n - 1 - j)


def syndromes(word, t):
    n = len(word)
    result = []
    for i in range(2 * t):
        s = 0
        for j, byte in enumerate(word):
            s ^= mul(byte, alpha(i * (n - 1 - j)))
        result.append(s)
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= mul(x, y)
    return product


def encode(information, t):
    """Systematic encoder, coefficients highest power first."""
    generator = [1]
    for i in range(2 * t):
        generator = poly_mul(generator, [1, alpha(i)])
    remainder = list(information) + [0] * (2 * t)
    for i in range(len(information)):
        factor = remainder[i]
        if factor:
            for j in range(1, len(generator)):
                remainder[i + j] ^= mul(generator[j], factor)
    return list(information) + remainder[len(information):]


def solve(matrix, rhs):
    """Gaussian elimination over GF(256); None when inconsistent."""
    rows = [list(row) + [value] for row, value in zip(matrix, rhs)]
    columns = len(matrix[0]) if matrix else 0
    pivot_row = 0
    pivots = []
    for column in range(columns):
        found = None
        for r in range(pivot_row, len(rows)):
            if rows[r][column]:
                found = r
                break
        if found is None:
            continue
        rows[pivot_row], rows[found] = rows[found], rows[pivot_row]
        scale = inv(rows[pivot_row][column])
        rows[pivot_row] = [mul(x, scale) for x in rows[pivot_row]]
        for r in range(len(rows)):
            if r != pivot_row and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [x ^ mul(factor, y) for x, y in zip(rows[r], rows[pivot_row])]
        pivots.append(column)
        pivot_row += 1
    for r in range(pivot_row, len(rows)):
        if rows[r][columns]:
            return None
    solution = [0] * columns
    for r, column in enumerate(pivots):
        solution[column] = rows[r][columns]
    return solution


def explained(syndrome, n, positions):
    """True when an error pattern on these positions gives these syndromes."""
    if not positions:
        return not any(syndrome)
    matrix = [[alpha(i * (n - 1 - j)) for j in positions] for i in range(len(syndrome))]
    return solve(matrix, syndrome) is not None


def within_radius(word, t, erased):
    """Brute force: a codeword lies within 2e + rho <= 2T of the word."""
    n = len(word)
    syndrome = syndromes(word, t)
    rho = len(erased)
    if 2 * t < rho:
        return False
    error_limit = (2 * t - rho) // 2
    others = [j for j in range(n) if j not in erased]
    return any(
        explained(syndrome, n, sorted(list(erased) + list(extra)))
        for size in range(error_limit + 1)
        for extra in itertools.combinations(others, size)
    )


def berlekamp_massey(syndrome):
    """Plain errors-only BM; returns (L, Lambda low order first)."""
    current = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r, _ in enumerate(syndrome):
        discrepancy = syndrome[r]
        for i in range(1, length + 1):
            if i < len(current):
                discrepancy ^= mul(current[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = mul(discrepancy, inv(previous_discrepancy))
        update = [0] * shift + [mul(factor, x) for x in previous]
        candidate = [
            (current[i] if i < len(current) else 0) ^ (update[i] if i < len(update) else 0)
            for i in range(max(len(current), len(update)))
        ]
        if 2 * length <= r:
            previous = current
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        current = candidate
    while len(current) > 1 and current[-1] == 0:
        current.pop()
    return length, current


def ranked(reliability):
    """Positions from least to most reliable; the earlier byte wins a tie."""
    return sorted(range(len(reliability)), key=lambda j: (reliability[j], j))


def pass_erasures(t, trials):
    """Erasure counts of the passes that run, pass 0 first."""
    schedule = [(0, 0)]
    for trial in range(1, trials + 1):
        rho = trial * 2 * t // 4
        if rho <= 1 or rho == schedule[-1][1]:
            continue
        schedule.append((trial, rho))
    return schedule


def check(condition, message):
    if not condition:
        sys.exit("gen_dr_cases: " + message)


def write_case(path, title, word, reliability, t, trials, outcome, last_pass, passes):
    n = len(word)
    lines = [
        "// Generated by tests/cases/gen_dr_cases.py, do not edit",
        "// " + title,
        "// Words: n, T, trials, outcome (0 clean, 1 corrected, 2 failed), pass, passes run,",
        "// then one word a byte, byte 0 first, reliability in 11:8 and the byte in 7:0",
        "%04x" % n,
        "%04x" % t,
        "%04x" % trials,
        "%04x" % outcome,
        "%04x" % last_pass,
        "%04x" % passes,
    ]
    lines += ["%04x" % ((reliability[j] << 8) | word[j]) for j in range(n)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def case_dr1_a(randomizer, folder):
    n, t = 40, 2
    codeword = encode([randomizer.randrange(256) for _ in range(n - 2 * t)], t)
    errors = {12: 0xD7, 14: 0x20, 30: 0x5F}
    pattern = [errors.get(j, 0) for j in range(n)]
    check(syndromes(pattern, t) == [0xA8, 0x27, 0x61, 0x86], "DR-1 (a) syndromes differ from the review")
    word = [c ^ e for c, e in zip(codeword, pattern)]
    check(syndromes(word, t) == [0xA8, 0x27, 0x61, 0x86], "DR-1 (a) received syndromes")

    length, errata = berlekamp_massey(syndromes(word, t))
    check(length == 2 and errata == [1, 0x27], "DR-1 (a) BM does not end at L = 2, 1 + 0x27x")
    roots = [j for j in range(n) if mul(errata[1], inv(locator(n, j))) == 1]
    check(roots == [6], "DR-1 (a) root of Lambda is not byte 6")
    check(not within_radius(word, t, []), "DR-1 (a) lies within radius")

    reliability = [15] * n
    write_case(os.path.join(folder, "dr1_a.hex"),
               "DR-1 (a): n = 40, T = 2, errors 0xD7 at byte 12, 0x20 at 14, 0x5F at 30, must fail",
               word, reliability, t, 0, 2, 0, 1)


def case_dr1_b(randomizer, folder):
    n, t = 255, 16
    target = [0x52, 0x24]
    for _ in range(2, 2 * t):
        target.append(mul(0x3A, target[-1]))

    positions = list(range(n - 2 * t, n))
    matrix = [[alpha(i * (n - 1 - j)) for j in positions] for i in range(2 * t)]
    values = solve(matrix, target)
    check(values is not None, "DR-1 (b) system has no solution")
    pattern = [0] * n
    for j, v in zip(positions, values):
        pattern[j] = v
    codeword = encode([randomizer.randrange(256) for _ in range(n - 2 * t)], t)
    word = [c ^ e for c, e in zip(codeword, pattern)]
    check(syndromes(word, t) == target, "DR-1 (b) received syndromes")

    length, errata = berlekamp_massey(target)
    check(alpha(9) == 0x3A, "alpha^9")
    check(length == 2 and errata == [1, 0x3A], "DR-1 (b) BM does not end at L = 2, 1 + alpha^9 x")
    roots = [j for j in range(n) if mul(errata[1], inv(locator(n, j))) == 1]
    check(roots == [245], "DR-1 (b) root of Lambda is not byte 245")

    reliability = [randomizer.randrange(16) for _ in range(n)]
    write_case(os.path.join(folder, "dr1_b.hex"),
               "DR-1 (b): n = 255, T = 16, S0 = 0x52, S1 = 0x24, Sj = 0x3A S(j-1), must fail",
               word, reliability, t, 0, 2, 0, 1)


def uncorrectable(randomizer, n, t, trials, error_count):
    """Codeword plus errors on reliable bytes, failing every pass that runs."""
    schedule = pass_erasures(t, trials)
    while True:
        codeword = encode([randomizer.randrange(256) for _ in range(n - 2 * t)], t)
        error_positions = randomizer.sample(range(n), error_count)
        word = list(codeword)
        reliability = [randomizer.randrange(0, 8) for _ in range(n)]
        for j in error_positions:
            word[j] ^= randomizer.randrange(1, 256)
            reliability[j] = randomizer.randrange(12, 16)
        order = ranked(reliability)
        if all(not within_radius(word, t, sorted(order[:rho])) for _, rho in schedule):
            return word, reliability, schedule


def case_dr8(randomizer, folder):
    word, reliability, schedule = uncorrectable(randomizer, 64, 1, 3, 2)
    check(schedule == [(0, 0)], "T = 1 schedule")
    write_case(os.path.join(folder, "dr8_t1.hex"),
               "DR-8: n = 64, T = 1, three trials allowed, only pass 0 runs and fails",
               word, reliability, 1, 3, 2, 0, 1)

    word, reliability, schedule = uncorrectable(randomizer, 60, 2, 3, 4)
    check(schedule == [(0, 0), (2, 2), (3, 3)], "T = 2 schedule")
    write_case(os.path.join(folder, "dr8_t2.hex"),
               "DR-8: n = 60, T = 2, three trials allowed, passes with 0, 2 and 3 erasures fail",
               word, reliability, 2, 3, 2, 3, 3)


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    randomizer = random.Random(1)
    case_dr1_a(randomizer, folder)
    case_dr1_b(randomizer, folder)
    case_dr8(randomizer, folder)


if __name__ == "__main__":
    main()
