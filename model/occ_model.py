#!/usr/bin/env python3
# Occlusion classifier reference model

import argparse
import itertools
import sys
from dataclasses import dataclass, field
from pathlib import Path

COLUMNS = 240
STATES = 9
COST_LIMIT = 511
CONFIDENCE_LIMIT = 63
COMPARE_BOUND = 2044
FINAL_BOUND = 1533

STIMULUS_DIGITS = 19
LABEL_DIGITS = 9
STIMULUS_END = 1 << 75
STIMULUS_CONFIG = 1 << 72
LABEL_END = 1 << 32
DATA_MASK = (1 << 72) - 1

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_FOLDER = REPOSITORY / "tests" / "cases"

# Register map
REGISTERS = {
    0x00: ("W_BIL", 128),
    0x01: ("W_PREV", 128),
    0x02: ("W_NEXT", 128),
    0x03: ("W_DEF", 64),
    0x04: ("BIAS_NORMAL", 0),
    0x05: ("BIAS_COVERED", 16),
    0x06: ("BIAS_UNCOVERED", 16),
    0x07: ("W_SMOOTH", 64),
    0x08: ("CLAMP", 64),
}
for previous_class in range(3):
    for next_class in range(3):
        REGISTERS[0x10 + 3 * previous_class + next_class] = (
            f"PEN_{previous_class}_{next_class}",
            0 if previous_class == next_class else 32,
        )

ADDRESSES = {name: address for address, (name, _) in REGISTERS.items()}
DATA_COST_FIELDS = ("W_BIL", "W_PREV", "W_NEXT", "W_DEF", "BIAS_NORMAL", "BIAS_COVERED", "BIAS_UNCOVERED")
TRANSITION_FIELDS = ("W_SMOOTH", "CLAMP") + tuple(f"PEN_{p}_{n}" for p in range(3) for n in range(3))


def reset_registers():
    return {name: value for name, value in REGISTERS.values()}


# Multiplier

def booth_digits(weight):
    bits = [(weight >> index) & 1 for index in range(10)]
    digits = []
    for k in range(5):
        lower = bits[2 * k - 1] if k > 0 else 0
        digits.append(-2 * bits[2 * k + 1] + bits[2 * k] + lower)
    return digits


def booth_rows(operand, weight):
    rows = []
    for k, digit in enumerate(booth_digits(weight)):
        magnitude = abs(digit) * operand * 4 ** k
        rows.append(magnitude if digit >= 0 else -magnitude - 1)
    return rows


def multiply_unclamped(operand, weight):
    rows = booth_rows(operand, weight)
    kept = sum(row // 256 for row in rows)
    top = [(row >> 7) & 1 for row in rows[:4]]
    carries = (top[0] | top[1]) + (top[2] | top[3]) + ((top[0] & top[1]) | (top[2] & top[3]))
    return kept + carries


def multiply(operand, weight):
    return max(0, multiply_unclamped(operand, weight))


PRODUCTS = [multiply(index >> 8, index & 0xFF) for index in range(65536)]


def product(operand, weight):
    return PRODUCTS[(operand << 8) | weight]


# Block fields

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def vector_components(vector):
    return signed(vector & 0x1FF, 9), signed(vector >> 9, 7)


def make_vector(horizontal, vertical):
    return (horizontal & 0x1FF) | ((vertical & 0x7F) << 9)


def distance(first, second):
    first_x, first_y = vector_components(first)
    second_x, second_y = vector_components(second)
    return abs(first_x - second_x) + abs(first_y - second_y)


@dataclass
class Block:
    vectors: list
    hits_forward: list
    hits_backward: list
    error_bilateral: list
    error_previous: list
    error_next: list


def decode_block(beat0, beat1):
    return Block(
        vectors=[(beat0 >> (16 * c)) & 0xFFFF for c in range(3)],
        hits_forward=[(beat0 >> (48 + 8 * c)) & 0xF for c in range(3)],
        hits_backward=[(beat0 >> (52 + 8 * c)) & 0xF for c in range(3)],
        error_bilateral=[(beat1 >> (24 * c)) & 0xFF for c in range(3)],
        error_previous=[(beat1 >> (24 * c + 8)) & 0xFF for c in range(3)],
        error_next=[(beat1 >> (24 * c + 16)) & 0xFF for c in range(3)],
    )


def encode_block(block):
    beat0 = 0
    beat1 = 0
    for c in range(3):
        beat0 |= (block.vectors[c] & 0xFFFF) << (16 * c)
        beat0 |= (block.hits_forward[c] & 0xF) << (48 + 8 * c)
        beat0 |= (block.hits_backward[c] & 0xF) << (52 + 8 * c)
        beat1 |= (block.error_bilateral[c] & 0xFF) << (24 * c)
        beat1 |= (block.error_previous[c] & 0xFF) << (24 * c + 8)
        beat1 |= (block.error_next[c] & 0xFF) << (24 * c + 16)
    return beat0, beat1


def encode_config(address, value, ignored=0):
    # Fill the ignored bits so that a decoder which reads them is caught
    data = (address & 0xFF) | ((value & 0xFF) << 8)
    data |= (ignored << 16) & (DATA_MASK ^ 0xFFFF)
    return data


# Costs

def raw_data_costs(block, settings):
    costs = []
    for c in range(3):
        deficit_backward = product(16 * block.hits_backward[c], settings["W_DEF"])
        deficit_forward = product(16 * block.hits_forward[c], settings["W_DEF"])
        costs.append(product(block.error_bilateral[c], settings["W_BIL"]) + settings["BIAS_NORMAL"])
        costs.append(product(block.error_previous[c], settings["W_PREV"]) + deficit_backward + settings["BIAS_COVERED"])
        costs.append(product(block.error_next[c], settings["W_NEXT"]) + deficit_forward + settings["BIAS_UNCOVERED"])
    return costs


def data_costs(block, settings):
    return [min(COST_LIMIT, cost) for cost in raw_data_costs(block, settings)]


def transition_costs(previous_block, block, settings):
    costs = [[0] * STATES for _ in range(STATES)]
    for previous_state in range(STATES):
        for state in range(STATES):
            previous_vector = previous_block.vectors[previous_state // 3]
            vector = block.vectors[state // 3]
            clamped = min(distance(previous_vector, vector), settings["CLAMP"])
            penalty = settings[f"PEN_{previous_state % 3}_{state % 3}"]
            costs[previous_state][state] = min(COST_LIMIT, product(clamped, settings["W_SMOOTH"]) + penalty)
    return costs


# Survivor compare

def is_less(first, second, width):
    if width is None:
        return first < second
    return (((first - second) % (1 << width)) >> (width - 1)) & 1 == 1


def select_minimum(values, indices, width):
    best = indices[0]
    for index in indices[1:]:
        if is_less(values[index], values[best], width):
            best = index
    return best


def minimum_state(values, width):
    # Two levels of three-way minimum, each preferring the lower index
    winners = [select_minimum(values, [group, group + 1, group + 2], width) for group in (0, 3, 6)]
    return select_minimum(values, winners, width)


# Trellis

@dataclass
class RowStatistics:
    compare_spread: int = 0
    final_spread: int = 0
    survivor_ties: int = 0
    final_ties: int = 0
    largest_transition: int = 0


def decide_states(costs, transitions, width=None):
    """Return the state of every column; costs[j] is D_j, transitions[j] is T_j (unused for j = 0)."""
    modulus = None if width is None else 1 << width
    statistics = RowStatistics()
    survivors = [0] * STATES
    backpointers = [[0] * STATES]

    # Forward pass
    for column in range(1, len(costs)):
        previous_costs = costs[column - 1]
        updated = [0] * STATES
        pointers = [0] * STATES
        for state in range(STATES):
            sums = [survivors[p] + previous_costs[p] + transitions[column][p][state] for p in range(STATES)]
            if modulus is not None:
                sums = [value % modulus for value in sums]
            else:
                statistics.compare_spread = max(statistics.compare_spread, max(sums) - min(sums))
                statistics.survivor_ties += sums.count(min(sums)) > 1
                statistics.largest_transition = max(
                    statistics.largest_transition, max(transitions[column][p][state] for p in range(STATES))
                )
            pointers[state] = minimum_state(sums, width)
            updated[state] = sums[pointers[state]]
        survivors = updated
        backpointers.append(pointers)

    # Row-end decision
    final = [survivors[state] + costs[-1][state] for state in range(STATES)]
    if modulus is not None:
        final = [value % modulus for value in final]
    else:
        statistics.final_spread = max(final) - min(final)
        statistics.final_ties = final.count(min(final)) > 1
    state = minimum_state(final, width)

    # Traceback
    states = [state]
    for column in range(len(costs) - 1, 0, -1):
        state = backpointers[column][state]
        states.append(state)
    states.reverse()
    return states, statistics


# Labels

def confidence(costs, state):
    others = min(costs[other] for other in range(STATES) if other != state)
    return min(CONFIDENCE_LIMIT, max(0, others - costs[state]))


def make_label(column, state, vector, costs):
    return ((state % 3) << 30) | (column << 22) | (confidence(costs, state) << 16) | vector


def label_fields(label):
    return {
        "mode": label >> 30,
        "column": (label >> 22) & 0xFF,
        "confidence": (label >> 16) & 0x3F,
        "vector": label & 0xFFFF,
    }


@dataclass
class Row:
    settings: dict
    blocks: list
    costs: list
    raw_costs: list
    states: list
    labels: list
    statistics: RowStatistics = field(default_factory=RowStatistics)


def row_costs(blocks, settings):
    costs = [data_costs(block, settings) for block in blocks]
    transitions = [None] + [transition_costs(blocks[j - 1], blocks[j], settings) for j in range(1, len(blocks))]
    return costs, transitions


def row_labels(blocks, costs, states):
    labels = []
    for column in range(len(blocks) - 1, -1, -1):
        state = states[column]
        labels.append(make_label(column, state, blocks[column].vectors[state // 3], costs[column]))
    return labels


def classify_row(blocks, settings, width=None):
    costs, transitions = row_costs(blocks, settings)
    states, statistics = decide_states(costs, transitions, width)
    raw_costs = [raw_data_costs(block, settings) for block in blocks]
    return Row(dict(settings), blocks, costs, raw_costs, states, row_labels(blocks, costs, states), statistics)


# Input stream

@dataclass
class Stream:
    rows: list
    data_beats: int
    config_beats: int
    blocks_left: int

    @property
    def labels(self):
        return [label for row in self.rows for label in row.labels]


def run_stream(beats, width=None):
    """beats is a list of (is_config, data); a row takes the registers as they stand at its first data beat."""
    registers = reset_registers()
    names = {address: name for address, (name, _) in REGISTERS.items()}
    rows = []
    blocks = []
    settings = None
    first_beat = None
    data_beats = 0
    config_beats = 0
    for is_config, data in beats:
        if is_config:
            config_beats += 1
            address = data & 0xFF
            if address in names:
                registers[names[address]] = (data >> 8) & 0xFF
            continue
        data_beats += 1
        if first_beat is None:
            if not blocks:
                settings = dict(registers)
            first_beat = data
            continue
        blocks.append(decode_block(first_beat, data))
        first_beat = None
        if len(blocks) == COLUMNS:
            rows.append(classify_row(blocks, settings, width))
            blocks = []
    return Stream(rows, data_beats, config_beats, len(blocks))


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_stimulus(path):
    beats = []
    for value in read_hex(path):
        if value & STIMULUS_END:
            break
        beats.append((bool(value & STIMULUS_CONFIG), value & DATA_MASK))
    return beats


def read_labels(path):
    labels = []
    for value in read_hex(path):
        if value & LABEL_END:
            break
        labels.append(value)
    return labels


def stimulus_lines(beats):
    lines = [f"{(STIMULUS_CONFIG if is_config else 0) | data:0{STIMULUS_DIGITS}x}" for is_config, data in beats]
    lines.append(f"{STIMULUS_END:0{STIMULUS_DIGITS}x}")
    return lines


def label_lines(labels):
    return [f"{label:0{LABEL_DIGITS}x}" for label in labels] + [f"{LABEL_END:0{LABEL_DIGITS}x}"]


# Self-test

class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(f"  {'ok  ' if condition else 'FAIL'} {message}", flush=True)
        if not condition:
            self.failures += 1


def multiply_by_bits(operand, weight):
    # Second form: 20-bit two's complement rows, bits 8 and up sign-extended, as the hardware adds them
    kept = 0
    top = []
    for k, digit in enumerate(booth_digits(weight)):
        pattern = abs(digit) * operand << (2 * k)
        if digit < 0:
            pattern = ~pattern & 0xFFFFF
        kept += signed(pattern >> 8, 12)
        top.append((pattern >> 7) & 1)
    total = kept + (top[0] | top[1]) + (top[2] | top[3]) + ((top[0] & top[1]) | (top[2] & top[3]))
    return total if total > 0 else 0


def test_multiplier(checker):
    print("multiplier: all 65,536 operand pairs", flush=True)
    mismatches = 0
    full_mismatches = 0
    clamped = []
    errors = []
    for operand in range(256):
        for weight in range(256):
            result = product(operand, weight)
            mismatches += result != multiply_by_bits(operand, weight)
            full_mismatches += sum(digit * operand * 4 ** k for k, digit in enumerate(booth_digits(weight))) != operand * weight
            if multiply_unclamped(operand, weight) < 0:
                clamped.append((operand, weight))
            errors.append(result - operand * weight / 256)
    mean = sum(errors) / len(errors)
    checker.check(full_mismatches == 0, "untruncated Booth digits give a * w exactly")
    checker.check(mismatches == 0, "bit-level form agrees with the arithmetic form")
    checker.check(min(PRODUCTS) == 0 and max(PRODUCTS) <= 254, f"products lie in 0 to {max(PRODUCTS)}")
    checker.check(clamped == [(0, 170), (0, 171)], f"clamp at 0 acts only for {clamped}")
    checker.check(
        (round(min(errors), 2), round(max(errors), 2), round(mean, 2)) == (-1.73, 1.41, -0.02),
        f"error against a * w / 256: {min(errors):.4f} to {max(errors):+.4f}, mean {mean:+.4f}",
    )


class Generator:
    # Use a fixed integer generator, since the random module keeps only random() stable across Python versions
    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & self.MASK
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]


def test_trellis(checker):
    print("trellis: short rows against every path", flush=True)
    generator = Generator(2024)
    mismatches = 0
    trials = 0
    for length in (1, 2, 3, 4):
        paths = list(itertools.product(range(STATES), repeat=length))
        for _ in range(60 if length < 4 else 12):
            spread = generator.choice([3, 20, 511])
            costs = [[generator.below(spread + 1) for _ in range(STATES)] for _ in range(length)]
            transitions = [None] + [
                [[generator.below(spread + 1) for _ in range(STATES)] for _ in range(STATES)] for _ in range(length - 1)
            ]

            # Pick the optimal path that is smallest read from the row's end
            def path_cost(path):
                total = sum(costs[j][path[j]] for j in range(length))
                return total + sum(transitions[j][path[j - 1]][path[j]] for j in range(1, length))

            best = min(path_cost(path) for path in paths)
            expected = min((path for path in paths if path_cost(path) == best), key=lambda path: path[::-1])
            for width in (None, 12, 16):
                trials += 1
                states, _ = decide_states(costs, transitions, width)
                mismatches += tuple(states) != expected
    checker.check(mismatches == 0, f"{trials} rows of 1 to 4 columns pick the cheapest path, ties to the lower index")


def test_formats(checker):
    print("formats: beats and configuration packets", flush=True)
    generator = Generator(77)
    round_trips = 0
    for _ in range(200):
        beat0 = generator.next() | (generator.below(256) << 64)
        beat1 = generator.next() | (generator.below(256) << 64)
        round_trips += encode_block(decode_block(beat0, beat1)) == (beat0, beat1)
    checker.check(round_trips == 200, "every beat bit maps to one block field")
    beats = [(True, encode_config(ADDRESSES["W_SMOOTH"], 9, (1 << 56) - 1)), (True, encode_config(0x27, 200))]
    registers = run_stream(beats + [(False, 0)] * 2 * COLUMNS).rows[0].settings
    expected = reset_registers()
    expected["W_SMOOTH"] = 9
    checker.check(registers == expected, "a write takes bits 15:8 and an unknown address changes nothing")


def test_cases(checker, folder):
    print(f"cases: {folder}", flush=True)
    stimuli = sorted(Path(folder).glob("*.stim.hex"))
    checker.check(len(stimuli) > 0, f"{len(stimuli)} stimulus files found")
    booth = Path(folder) / "booth.exp.hex"
    checker.check(booth.exists() and read_hex(booth) == PRODUCTS, "booth.exp.hex holds every product")
    wrapped = []
    for stimulus in stimuli:
        name = stimulus.name[: -len(".stim.hex")]
        beats = read_stimulus(stimulus)
        exact = run_stream(beats)
        labels = exact.labels
        expected = read_labels(stimulus.with_name(f"{name}.exp.hex"))
        compare_spread = max((row.statistics.compare_spread for row in exact.rows), default=0)
        final_spread = max((row.statistics.final_spread for row in exact.rows), default=0)
        print(f"  {name}: {len(exact.rows)} rows, {len(labels)} labels, largest spread {compare_spread} in the update "
              f"and {final_spread} at the row end", flush=True)
        checker.check(labels == expected, f"{name}: exact survivors match {name}.exp.hex")
        checker.check(compare_spread <= COMPARE_BOUND and final_spread <= FINAL_BOUND,
                      f"{name}: spreads within {COMPARE_BOUND} and {FINAL_BOUND}")
        for width in (12, 14, 16):
            checker.check(run_stream(beats, width).labels == labels, f"{name}: W = {width} gives the same labels")
        if run_stream(beats, 10).labels != labels:
            wrapped.append(name)
    checker.check(len(wrapped) > 0, f"W = 10 changes the labels of {', '.join(wrapped) or 'no case'}, so the modulo compare acts")


def self_test(folder):
    checker = Checker()
    test_multiplier(checker)
    test_trellis(checker)
    test_formats(checker)
    test_cases(checker, folder)
    if checker.failures:
        print(f"SELF-TEST FAIL ({checker.failures} checks failed)")
        return 1
    print("SELF-TEST PASS")
    return 0


# Label listing

def list_labels(path, width):
    stream = run_stream(read_stimulus(path), width)
    print("row column state confidence vector label")
    for row_number, row in enumerate(stream.rows):
        for label in row.labels:
            fields = label_fields(label)
            state = row.states[fields["column"]]
            horizontal, vertical = vector_components(fields["vector"])
            print(f"{row_number:3d} {fields['column']:6d} {state:5d} {fields['confidence']:10d} "
                  f"{horizontal:4d},{vertical:3d} {label:08x}")
    print(f"{len(stream.rows)} rows, {stream.data_beats} data beats, {stream.config_beats} configuration beats, "
          f"{stream.blocks_left} blocks of an unfinished row")


def main():
    parser = argparse.ArgumentParser(description="Occlusion classifier reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model and every case in tests/cases")
    parser.add_argument("--cases", default=str(CASE_FOLDER), help="case folder for the self-test")
    parser.add_argument("--width", type=int, default=None, help="survivor width W; exact integers if left out")
    parser.add_argument("stimulus", nargs="?", help="stimulus file whose labels are listed")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.cases)
    if arguments.stimulus:
        list_labels(arguments.stimulus, arguments.width)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
