#!/usr/bin/env python3
"""Self-check of the circle_lde reference model against direct evaluation."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import circle_lde_model as model
import gen_cases

P = model.P
SEED = 2718
DIRECT_SIZES = range(4, 8)
ALL_SIZES = range(model.MIN_LOG_SIZE, model.MAX_LOG_SIZE + 1)

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        if len(failures) <= 20:
            print("  FAIL " + message)
    return condition


def report(name, count):
    print("%-28s %6d checks" % (name, count))


def random_values(generator, count):
    return [generator.randrange(P) for _ in range(count)]


def edge_values(size):
    values = [0, 1, P - 1, P - 2] + [P - 1] * (size // 4)
    return (values + [2, 1 << 30, (1 << 30) - 1, P - 3] * size)[:size]


# circle group

def check_group():
    count = 0
    generator = model.GENERATOR
    expect(model.on_circle(generator), "generator is not on the circle")
    expect(model.point_pow(generator, 1 << 30) != model.IDENTITY, "generator order divides 2^30")
    expect(model.point_pow(generator, 1 << 31) == model.IDENTITY, "generator order does not divide 2^31")
    expect(model.point_pow(generator, 1 << 30) == (P - 1, 0), "generator^(2^30) is not (-1, 0)")
    count += 4

    for log_order in range(1, model.MAX_LOG_SIZE + 3):
        point = model.subgroup_generator(log_order)
        expect(model.on_circle(point), "G_%d is not on the circle" % log_order)
        expect(model.point_order(point) == 1 << log_order, "G_%d has the wrong order" % log_order)
        square = model.point_mul(point, point)
        expect(square[0] == model.double_x(point[0]), "doubling map disagrees with squaring at G_%d" % log_order)
        expect(model.point_mul(point, model.conjugate(point)) == model.IDENTITY,
               "conjugate is not the inverse at G_%d" % log_order)
        count += 4
    report("circle group", count)


# field and rotation

def check_rotation(generator):
    count = 0
    values = [0, 1, 2, P - 1, P - 2, 1 << 30, (1 << 30) - 1] + random_values(generator, 2000)
    for log_size in ALL_SIZES:
        factor = model.inverse(1 << log_size)
        expect(model.mul(factor, 1 << log_size) == 1, "inverse of 2^%d is wrong" % log_size)
        for value in values:
            rotated = model.rotate_right(value, log_size)
            expect(rotated == model.mul(value, factor),
                   "rotation of %#x by %d is not a product with 1/N" % (value, log_size))
            expect(0 <= rotated < P, "rotation of %#x by %d is not canonical" % (value, log_size))
            count += 2
    report("1/N rotation", count)


# transforms against direct evaluation

def check_transforms(generator):
    count = 0
    for log_size in DIRECT_SIZES:
        size = 1 << log_size
        tables = model.twiddle_tables(log_size)
        input_points = model.input_domain(log_size)
        coset_points = [model.coset_domain(log_size, coset) for coset in (0, 1)]
        extended_points = model.extended_domain(log_size)

        # forward FFT of each coset
        for trial in range(3):
            coefficients = random_values(generator, size) if trial else edge_values(size)
            for coset in (0, 1):
                fast = model.evaluate_coset(coefficients, coset, tables)
                direct = [model.evaluate_direct(coefficients, point) for point in coset_points[coset]]
                expect(fast == direct, "n=%d coset %d FFT differs from direct evaluation" % (log_size, coset))
                count += 1

        # interpolation and extension
        columns = [edge_values(size), [0] * size, [P - 1] * size, random_values(generator, size)]
        columns.append([1 if j == 3 else 0 for j in range(size)])
        for column in columns:
            coefficients = model.interpolate(column, tables)
            back = [model.evaluate_direct(coefficients, point) for point in input_points]
            expect(back == column, "n=%d interpolation is not inverted by evaluation" % log_size)

            coset0, coset1 = model.lde(column, log_size, tables)
            padded = coefficients + [0] * size
            direct = [model.evaluate_direct(padded, point) for point in extended_points]
            expect(coset0 + coset1 == direct, "n=%d cosets differ from the 2N-point evaluation" % log_size)

            trace = model.transform_trace(column, tables)
            expect(len(trace) == 3 * log_size + 1, "n=%d trace has %d steps" % (log_size, len(trace)))
            expect(trace[log_size][1] == coefficients, "n=%d trace coefficients differ" % log_size)
            expect(trace[2 * log_size][1] == coset0 and trace[-1][1] == coset1,
                   "n=%d trace outputs differ" % log_size)
            count += 5

        # domains
        expect(all(point in extended_points for point in coset_points[0] + coset_points[1]),
               "n=%d coset points are not in the extended domain" % log_size)
        expect(len(set(coset_points[0] + coset_points[1])) == 2 * size, "n=%d cosets overlap" % log_size)
        count += 2
    report("transforms, n=4..7", count)


# twiddles and table layout

def check_tables():
    count = 0
    for log_size in ALL_SIZES:
        size = 1 << log_size
        words = size // 8
        transforms = {
            "I": model.inverse_twiddles(log_size),
            "F0": model.forward_twiddles(log_size, 0),
            "F1": model.forward_twiddles(log_size, 1),
        }
        tables = model.twiddle_tables(log_size)
        forward_input = model.transform_twiddles(model.input_domain(log_size))

        total = 0
        for name, twiddles in transforms.items():
            expect(len(twiddles) == log_size, "n=%d %s has %d layers" % (log_size, name, len(twiddles)))
            for layer, values in enumerate(twiddles):
                expect(len(values) == size >> (layer + 1),
                       "n=%d %s stride %d has %d twiddles" % (log_size, name, 1 << layer, len(values)))
                expect(all(0 < value < P for value in values),
                       "n=%d %s stride %d has a zero or non-canonical twiddle" % (log_size, name, 1 << layer))
                count += 2
            transform_total = sum(len(values) for values in twiddles)
            expect(transform_total == size - 1, "n=%d %s has %d twiddles" % (log_size, name, transform_total))
            total += transform_total
            count += 1

        for layer in range(log_size):
            products = [model.mul(a, b) for a, b in zip(transforms["I"][layer], forward_input[layer])]
            expect(all(product == 1 for product in products),
                   "n=%d table I stride %d is not the reciprocal" % (log_size, 1 << layer))
            count += 1

        if log_size == 11:
            expect(total == 6141, "n=11 holds %d twiddles, not 6141" % total)
            count += 1

        # layers packed in stride order, the three smallest sharing the last word
        cursor = 0
        for layer in range(log_size - 3):
            for group in range(size >> (layer + 1)):
                expected = (cursor // 8, cursor % 8)
                expect(model.table_slot(log_size, layer, group) == expected,
                       "n=%d stride %d twiddle %d is not in slot %s" % (log_size, 1 << layer, group, expected))
                cursor += 1
                count += 1
        last_word = [(log_size - 3, 0), (log_size - 3, 1), (log_size - 3, 2), (log_size - 3, 3),
                     (log_size - 2, 0), (log_size - 2, 1), (log_size - 1, 0)]
        for lane, (layer, group) in enumerate(last_word):
            expect(model.table_slot(log_size, layer, group) == (words - 1, lane),
                   "n=%d stride %d twiddle %d is not in lane %d of the last word" % (log_size, 1 << layer, group, lane))
            count += 1
        expect(cursor == 8 * (words - 1), "n=%d large strides fill %d slots" % (log_size, cursor))

        # every twiddle in exactly one slot
        slots = {}
        for layer in range(log_size):
            for group in range(size >> (layer + 1)):
                slot = model.table_slot(log_size, layer, group)
                expect(0 <= slot[0] < words and 0 <= slot[1] < 8,
                       "n=%d slot %s out of range" % (log_size, slot))
                expect(slot not in slots, "n=%d slot %s used twice" % (log_size, slot))
                slots[slot] = (layer, group)
                count += 2
        expect(len(slots) == size - 1, "n=%d uses %d slots" % (log_size, len(slots)))
        unused = {(word, lane) for word in range(words) for lane in range(8)} - set(slots)
        expect(unused == {(words - 1, 7)}, "n=%d unused slots %s" % (log_size, sorted(unused)))
        count += 2

        for name, table in tables.items():
            expect(len(table) == words, "n=%d table %s has %d words" % (log_size, name, len(table)))
            expect(table[words - 1][7] == 0, "n=%d table %s lane 7 of the last word is not zero" % (log_size, name))
            for slot, (layer, group) in slots.items():
                expect(table[slot[0]][slot[1]] == transforms[name][layer][group],
                       "n=%d table %s slot %s holds the wrong twiddle" % (log_size, name, slot))
            count += 2 + len(slots)
    report("twiddles and tables", count)


# words and streams

def check_streams(generator):
    count = 0
    for log_size in ALL_SIZES:
        size = 1 << log_size
        column = edge_values(size)
        beats = model.column_beats(column)
        expect(len(beats) == size // 8, "n=%d column is %d beats" % (log_size, len(beats)))
        lanes = [lane for word in beats for lane in model.unpack_word(word)]
        expect(lanes == column, "n=%d column packing does not round-trip" % log_size)
        mask = sum(1 << (32 * lane + 31) for lane in range(8))
        expect(all(word & mask == 0 for word in beats), "n=%d a lane has bit 31 set" % log_size)
        expect(all(len(model.word_hex(word)) == 64 for word in beats), "n=%d hex word width" % log_size)
        expect(model.unpack_word(beats[0])[0] == column[0] and beats[0] & 0xFFFFFFFF == column[0],
               "n=%d position 0 is not lane 0 of beat 0" % log_size)

        coset0 = random_values(generator, size)
        coset1 = random_values(generator, size)
        output = model.output_beats(coset0, coset1)
        expect(len(output) == size // 4, "n=%d output is %d beats" % (log_size, len(output)))
        expect(output[:size // 8] == model.column_beats(coset0), "n=%d coset 0 is not first" % log_size)

        load = model.twiddle_load_beats(log_size)
        tables = model.twiddle_tables(log_size)
        expected = [model.pack_word(word) for name in ("I", "F0", "F1") for word in tables[name]]
        expect(len(load) == 3 * size // 8, "n=%d load is %d beats" % (log_size, len(load)))
        expect(load == expected, "n=%d load order is not I, F0, F1" % log_size)
        count += 8

    try:
        model.pack_word([P] + [0] * 7)
        expect(False, "packing accepted the value p")
    except ValueError:
        pass
    count += 1
    report("words and streams", count)


# committed vectors

def check_cases():
    count = 0
    directory = gen_cases.cases_directory()
    for name, text in sorted(gen_cases.all_files().items()):
        path = os.path.join(directory, name)
        if not expect(os.path.exists(path), "tests/cases/%s is missing" % name):
            continue
        with open(path) as handle:
            expect(handle.read() == text, "tests/cases/%s differs from the generator" % name)
        count += 1
    expect(count == 32, "found %d case files" % count)

    # outputs recomputed from the committed inputs
    for log_size in ALL_SIZES:
        size = 1 << log_size
        columns = gen_cases.column_count(log_size)
        prefix = os.path.join(directory, "n%02d" % log_size)
        files = {kind: model.read_hex(prefix + "_%s.hex" % kind)
                 for kind in ("twiddles", "input", "output", "coeffs")}
        expect(len(files["twiddles"]) == 3 * size // 8, "n=%d twiddle file length" % log_size)
        expect(len(files["input"]) == columns * size // 8, "n=%d input file length" % log_size)
        expect(len(files["output"]) == columns * size // 4, "n=%d output file length" % log_size)
        expect(len(files["coeffs"]) == columns * size // 8, "n=%d coefficient file length" % log_size)
        expect(files["twiddles"] == model.twiddle_load_beats(log_size), "n=%d twiddle file content" % log_size)
        count += 5
        for index in range(columns):
            beats = files["input"][index * size // 8:(index + 1) * size // 8]
            column = [lane for word in beats for lane in model.unpack_word(word)]
            coset0, coset1 = model.lde(column, log_size)
            expect(files["output"][index * size // 4:(index + 1) * size // 4] == model.output_beats(coset0, coset1),
                   "n=%d column %d output file content" % (log_size, index))
            expect(files["coeffs"][index * size // 8:(index + 1) * size // 8]
                   == model.column_beats(model.interpolate(column)),
                   "n=%d column %d coefficient file content" % (log_size, index))
            count += 2
        first = [lane for word in files["input"][:size // 8] for lane in model.unpack_word(word)]
        expect(first[:4] == [0, 1, P - 1, P - 2] and first[4:4 + size // 4] == [P - 1] * (size // 4),
               "n=%d column 0 does not start with the edge values" % log_size)
        count += 1
    report("tests/cases", count)


def main():
    generator = random.Random(SEED)
    check_group()
    check_rotation(generator)
    check_transforms(generator)
    check_tables()
    check_streams(generator)
    check_cases()

    if failures:
        print("MODEL CHECK FAIL: %d failures" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
