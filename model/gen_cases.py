#!/usr/bin/env python3
# Sousse-ARD test case generator
"""Write the test cases under tests/cases/ from fixed seeds.

Every case shares the embedding and weight images in tests/cases/common/ and
holds its own register writes, encoder writes, CTC scores and expected results
as $readmemh text, one word a line. Run from the repository root::

    python3 model/gen_cases.py                 # write every case, print statistics
    python3 model/gen_cases.py --case workload # write one case
    python3 model/gen_cases.py --calibrate     # derive the RQ settings again

The RQ settings below came from --calibrate on the calibration encoder and are
fixed; a case never tunes them.
"""

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ard_model  # noqa: E402
from ard_model import (DMODEL, VOCAB, MAX_FRAMES, Block, StageReached, decode_beam,  # noqa: E402
                       CTRL_START, CTRL_FIRST, OUTCOME_REFUSED, OUTCOME_MERGE, RQ_NAMES, REG_RQ_BASE)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

IMAGE_SEED = 0x5AD0
CALIBRATION_SEED = 0x5AD1
EBASE = 0x00000000
WBASE = 0x00040000

# Weight and activation spreads
WEIGHT_SIGMA = 24.0
EMBEDDING_SIGMA = 30.0
ENCODER_SIGMA = 32.0
VOCAB_ROW_GAIN = (0.7, 1.3)
FREQUENT_GAIN = 1.7
TIED_ROWS = [(7, 1000), (40, 41), (517, 902)]

# Calibration targets: RMS of each requantized output
TARGETS = {
    "Q": 32, "K": 32, "V": 32, "SS": 1.5 * 4096, "SAV": 32, "SO": 20,
    "CQ": 32, "CS": 2.0 * 4096, "CAV": 32, "CO": 20, "F1": 40, "F2": 20, "VOC": 2.5 * 4096,
}

# RQ settings (scale, shift) from --calibrate
RQ_SETTINGS = {
    "Q": (62564, 24), "K": (60871, 24), "V": (60651, 24), "SS": (34273, 16), "SAV": (47337, 22),
    "SO": (39034, 24), "CQ": (62019, 24), "CS": (47156, 16), "CAV": (42618, 21), "CO": (38206, 24),
    "F1": (38280, 23), "F2": (43554, 24), "VOC": (37548, 15),
}

LAMBDA_DEFAULT = 0x8080
WATCHDOG_DEFAULT = 0x00FFFF


# Images

def gaussian_row(rng, count, sigma):
    return [max(-128, min(127, int(round(rng.gauss(0.0, sigma))))) for _ in range(count)]


def to_bytes(values):
    return bytes(value & 255 for value in values)


def build_images():
    """Embedding table and weight region as byte strings."""
    rng = random.Random(IMAGE_SEED)
    embedding = []
    for _ in range(VOCAB):
        embedding += gaussian_row(rng, DMODEL, EMBEDDING_SIGMA)
    weights = []
    for name, offset, rows, columns in ard_model.WEIGHT_LAYOUT:
        if len(weights) != offset:
            raise ValueError("weight layout gap before %s" % name)
        if name != "Wvoc":
            sigma = WEIGHT_SIGMA if columns == DMODEL else WEIGHT_SIGMA / math.sqrt(2)
            for _ in range(rows):
                weights += gaussian_row(rng, columns, sigma)
            continue

        # Vary vocabulary rows and tie a few pairs
        frequent = {token for pair in TIED_ROWS for token in pair}
        matrix = []
        for token in range(rows):
            gain = FREQUENT_GAIN if token in frequent else rng.uniform(*VOCAB_ROW_GAIN)
            matrix.append(gaussian_row(rng, columns, WEIGHT_SIGMA * gain))
        for low, high in TIED_ROWS:
            matrix[high] = list(matrix[low])
        for row in matrix:
            weights += row
    if len(weights) != ard_model.WEIGHT_BYTES:
        raise ValueError("weight region has %d bytes" % len(weights))
    return to_bytes(embedding), to_bytes(weights)


def encoder_image(seed, frames):
    """Key rows and value rows of an utterance; frames >= frames hold junk."""
    rng = random.Random(seed)
    keys = [gaussian_row(rng, DMODEL, ENCODER_SIGMA) for _ in range(MAX_FRAMES)]
    values = [gaussian_row(rng, DMODEL, ENCODER_SIGMA) for _ in range(MAX_FRAMES)]
    for frame in range(frames, MAX_FRAMES):
        keys[frame] = [rng.randint(-128, 127) for _ in range(DMODEL)]
        values[frame] = [rng.randint(-128, 127) for _ in range(DMODEL)]
    return keys, values


def encoder_writes(keys, values, key_frames):
    """(address, 256-bit word) writes: keys of key_frames frames, then every value word."""
    writes = []
    for frame in range(key_frames):
        for part in range(4):
            data = to_bytes(keys[frame][32 * part:32 * part + 32])
            writes.append((4 * frame + part, int.from_bytes(data, "little")))
    for channel in range(DMODEL):
        for half in range(2):
            data = to_bytes([values[frame][channel] for frame in range(32 * half, 32 * half + 32)])
            writes.append((256 + 2 * channel + half, int.from_bytes(data, "little")))
    return writes


# Calibration

def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values)) if values else 0.0


def choose_scale(ratio):
    """16-bit scale and shift nearest to ratio, with the most precision."""
    shift = 31
    while shift > 0 and int(round(ratio * (1 << shift))) > 65535:
        shift -= 1
    return int(round(ratio * (1 << shift))), shift


def calibrate(weights):
    keys, values = encoder_image(CALIBRATION_SEED, MAX_FRAMES)
    encoder = ard_model.Encoder()
    for address, data in encoder_writes(keys, values, MAX_FRAMES):
        encoder.write(address, data)
    key_rows = encoder.key_rows(MAX_FRAMES)
    value_columns = encoder.value_columns(MAX_FRAMES)
    rng = random.Random(CALIBRATION_SEED)
    sequences = [[rng.randrange(VOCAB) for _ in range(10)] for _ in range(12)]
    rq = {}
    print("calibrate: %d sequences of %d tokens, 64 frames" % (len(sequences), len(sequences[0])))
    print("  %-4s %10s %10s %7s %6s %8s %8s %7s" % ("rq", "acc rms", "acc max", "scale", "shift", "out rms",
                                                    "out max", "sat %"))
    for stage in RQ_NAMES:
        accumulators = []
        for sequence in sequences:
            cache_keys = []
            cache_values = []
            for position, token in enumerate(sequence):
                if stage in ("Q", "K", "V") and position > 0:
                    break
                try:
                    decode_beam(weights, rq, token, cache_keys, cache_values, position, key_rows, value_columns,
                                stop=stage)
                except StageReached as reached:
                    accumulators += reached.accumulators
        scale, shift = choose_scale(TARGETS[stage] / rms(accumulators))
        rq[stage] = (scale, shift)
        bits = 24 if stage in ("SS", "CS", "VOC") else 8
        outputs = [ard_model.sat(ard_model.rne(value * scale, shift), bits) for value in accumulators]
        limit = 1 << (bits - 1)
        saturated = sum(1 for value in outputs if value >= limit - 1 or value <= -limit)
        print("  %-4s %10.0f %10d %7d %6d %8.1f %8d %7.2f" % (
            stage, rms(accumulators), max(abs(value) for value in accumulators), scale, shift, rms(outputs),
            max(abs(value) for value in outputs), 100.0 * saturated / len(outputs)))
    print("RQ_SETTINGS = {")
    for first in range(0, len(RQ_NAMES), 5):
        names = RQ_NAMES[first:first + 5]
        print("    " + ", ".join('"%s": (%d, %d)' % (name, rq[name][0], rq[name][1]) for name in names) + ",")
    print("}")
    return rq


# CTC scorer stand-in

def ctc_values(rng, candidates):
    """Per-step CTC log-probability increments (Q12) for the sent candidates."""
    values = {}
    for index, token in candidates:
        if rng.random() < 0.08:
            values[index] = -rng.randint(20, 40) * 4096
        else:
            values[index] = -min(int(rng.expovariate(1 / 1.5) * 4096), 24 * 4096)
    return values


def force_tie(rng, block, record, values):
    """Move one candidate's CTC value so its joint equals the fourth best."""
    weight_att = block.registers[ard_model.REG_LAMBDA] & 255
    weight_ctc = block.registers[ard_model.REG_LAMBDA] >> 8
    if weight_ctc == 0 or len(values) <= 4:
        return None

    def joint(index, value):
        return ard_model.joint_score(block.beam_scores[index >> 2], record["attlp"][index], value, weight_att,
                                     weight_ctc)

    ranked = sorted(values, key=lambda index: (-joint(index, values[index]), index))
    fourth = ranked[3]
    target = joint(fourth, values[fourth])
    other = rng.choice(ranked[4:])
    base = block.beam_scores[other >> 2]
    guess = ((target - base) * 256 - weight_att * record["attlp"][other]) // weight_ctc
    for delta in range(-4, 5):
        value = guess + delta
        if -(1 << 23) <= value < (1 << 23) and joint(other, value) == target:
            values[other] = value
            return (fourth, other)
    return None


def ordered(rng, values, order):
    indices = sorted(values)
    if order == "scrambled":
        rng.shuffle(indices)
    elif order == "reverse":
        indices.reverse()
    return [(index, values[index] & 0xFFFFFF) for index in indices]


# Case definitions

def base_registers(frames, start_token, ebase=EBASE, wbase=WBASE, lambda_value=LAMBDA_DEFAULT,
                   watchdog=WATCHDOG_DEFAULT, enc_expect=512, rq=None):
    rq = rq or RQ_SETTINGS
    registers = [
        (ard_model.REG_EBASE, ebase),
        (ard_model.REG_WBASE, wbase),
        (ard_model.REG_FRAMES, frames),
        (ard_model.REG_ENC_EXPECT, enc_expect),
        (ard_model.REG_WATCHDOG, watchdog),
        (ard_model.REG_START_TOKEN, start_token),
        (ard_model.REG_LAMBDA, lambda_value),
        (ard_model.REG_IRQ_EN, 0x7F),
    ]
    for number, name in enumerate(RQ_NAMES):
        scale, shift = rq[name]
        registers.append((REG_RQ_BASE + 4 * number, (shift << 16) | scale))
    return registers


def plain_steps(count, order="scrambled", ties=True):
    steps = [{"control": CTRL_START | CTRL_FIRST, "order": order, "ties": ties}]
    steps += [{"control": CTRL_START, "order": order, "ties": ties} for _ in range(count - 1)]
    return steps


def saturated_rq():
    rq = {}
    for name, (scale, shift) in RQ_SETTINGS.items():
        if name in ("SS", "CS"):
            rq[name] = (scale, max(shift - 12, 0))
        elif name == "VOC":
            rq[name] = (scale, max(shift - 2, 0))
        else:
            rq[name] = (scale, max(shift - 3, 0))
    return rq


def case_definitions():
    cases = []

    cases.append({
        "name": "workload",
        "about": "six steps of one utterance, 64 frames, scores in scrambled order",
        "seed": 101, "frames_valid": 64, "key_frames": 64,
        "registers": {0: base_registers(64, 1023)},
        "steps": plain_steps(6),
    })

    cases.append({
        "name": "short_utterance",
        "about": "40 frames, keys of frames 40..63 never written, junk in the unused value bytes, high AXI bases",
        "seed": 102, "frames_valid": 40, "key_frames": 40,
        "registers": {0: base_registers(40, 1, ebase=0x80000000, wbase=0x80100000, enc_expect=160 + 256)},
        "steps": plain_steps(5, order="index"),
    })

    full = plain_steps(24)
    full.append({"control": CTRL_START, "order": "scrambled", "ties": False})
    cases.append({
        "name": "full_utterance",
        "about": "24 steps to a full cache, then a 25th START refused with ERR.CACHE_FULL",
        "seed": 103, "frames_valid": 64, "key_frames": 64,
        "registers": {0: base_registers(64, 1023)},
        "steps": full,
    })

    cases.append({
        "name": "score_errors",
        "about": "missing, duplicated, unsent and out-of-order CTC scores, watchdog and score drain",
        "seed": 104, "frames_valid": 48, "key_frames": 48,
        "registers": {0: base_registers(48, 5, watchdog=4096, enc_expect=192 + 256)},
        "steps": [
            {"control": CTRL_START | CTRL_FIRST, "order": "scrambled", "ties": False, "missing": [2]},
            {"control": CTRL_START | CTRL_FIRST, "order": "reverse", "ties": False, "unsent": [9, 15],
             "duplicate": [1]},
            {"control": CTRL_START, "order": "scrambled", "ties": True, "duplicate": [5, 12, 5]},
            {"control": CTRL_START, "order": "scrambled", "ties": False, "missing": [11, 0]},
            {"control": CTRL_START, "order": "index", "ties": False},
            {"control": CTRL_START, "order": "scrambled", "ties": True, "duplicate": [15]},
        ],
    })

    cases.append({
        "name": "frames_clamp",
        "about": "FRAMES of 0, 100, 64, 33 and 32 (clamped to 1..64) across five steps",
        "seed": 105, "frames_valid": 64, "key_frames": 64,
        "registers": {0: base_registers(0, 3), 1: [(ard_model.REG_FRAMES, 100)], 2: [(ard_model.REG_FRAMES, 64)],
                      3: [(ard_model.REG_FRAMES, 33)], 4: [(ard_model.REG_FRAMES, 32)]},
        "steps": plain_steps(5),
    })

    cases.append({
        "name": "enc_count",
        "about": "513 encoder writes (key word 5 written twice); a FIRST START with ENC_EXPECT 512 is refused",
        "seed": 106, "frames_valid": 64, "key_frames": 64, "rewrite": 5,
        "registers": {0: base_registers(64, 9, enc_expect=512), 1: [(ard_model.REG_ENC_EXPECT, 513)]},
        "steps": [{"control": CTRL_START | CTRL_FIRST, "order": "index", "ties": False}] + plain_steps(3),
    })

    cases.append({
        "name": "saturation",
        "about": "RQ shifts lowered to saturate every stage, LAMBDA 0xFFFF, CTC values at the 24-bit limits",
        "seed": 107, "frames_valid": 64, "key_frames": 64, "extreme_ctc": True,
        "registers": {0: base_registers(64, 1023, lambda_value=0xFFFF, rq=saturated_rq())},
        "steps": plain_steps(4, order="reverse", ties=False),
    })

    # Vocabulary sum 269311 (Q15): one more crosses an ln_q12 mantissa step (L + 15)
    cases.append({
        "name": "softmax_rescale",
        "about": "one FIRST step, START_TOKEN 378, 40 frames: the vocabulary sum ends one below an ln mantissa step",
        "seed": 102, "frames_valid": 64, "key_frames": 64,
        "registers": {0: base_registers(40, 378)},
        "steps": plain_steps(1, order="index", ties=False),
    })
    return cases


# Case generation

def step_scores(rng, block, record, step):
    """On-time and late score transfers of one step."""
    values = ctc_values(rng, record["candidates"])
    if step.get("extreme"):
        for index in values:
            values[index] = rng.choice([-(1 << 23), (1 << 23) - 1, values[index]])
    tie = force_tie(rng, block, record, values) if step.get("ties") and rng.random() < 0.5 else None
    transfers = ordered(rng, values, step["order"])

    # Drop missing scores to the drain
    late = []
    for index in step.get("missing", []):
        late += [transfer for transfer in transfers if transfer[0] == index]
        transfers = [transfer for transfer in transfers if transfer[0] != index]

    # Insert duplicates and unsent indices before the last needed score
    for index in step.get("duplicate", []):
        position = [slot for slot, transfer in enumerate(transfers) if transfer[0] == index][0]
        if position == len(transfers) - 1:
            transfers.insert(position - 1, transfers.pop(position))
            position -= 1
        bogus = (index, rng.randrange(1 << 24))
        transfers.insert(rng.randint(position + 1, len(transfers) - 1), bogus)
    for index in step.get("unsent", []):
        transfers.insert(rng.randint(0, len(transfers) - 1), (index, rng.randrange(1 << 24)))
    return transfers, late, tie


def hex_lines(words, digits):
    return "".join("%0*x\n" % (digits, word) for word in words)


def write_file(directory, name, words, digits):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write(hex_lines(words, digits))


def generate_case(weights, case, statistics):
    started = time.time()
    directory = os.path.join(CASES_DIR, case["name"])
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(case["seed"])
    keys, values = encoder_image(case["seed"], case["frames_valid"])
    writes = encoder_writes(keys, values, case["key_frames"])
    if "rewrite" in case:
        junk = int.from_bytes(bytes(rng.randrange(256) for _ in range(32)), "little")
        writes.insert(0, (case["rewrite"], junk))

    block = Block(weights)
    for address, data in writes:
        block.enc_write(address, data)
    register_words = []
    files = {"steps": [], "cand": [], "score": [], "attlp": [], "joint": [], "surv": [], "beam": []}
    print("case %s: %s" % (case["name"], case["about"]))
    for number, step in enumerate(case["steps"]):
        for address, data in case["registers"].get(number, []):
            block.apb_write(address, data)
            register_words.append((number << 44) | (address << 32) | data)
        step = dict(step)
        step["extreme"] = case.get("extreme_ctc", False)
        trace = []
        record = block.start_step(step["control"], trace)
        transfers, late, tie = [], [], None
        if record["outcome"] != OUTCOME_REFUSED:
            transfers, late, tie = step_scores(rng, block, record, step)
            record = block.complete_step(record, transfers, late)
        if len(transfers) + len(late) > 32:
            raise ValueError("too many score transfers")

        # Collect words
        files["steps"].append(ard_model.step_word(record, len(transfers), len(late)))
        words = ard_model.expected_words(record)
        for name in ("cand", "attlp", "joint", "surv", "beam"):
            files[name] += words[name]
        scores = [(index << 24) | value for index, value in transfers + late]
        files["score"] += scores + [0] * (32 - len(scores))
        collect_statistics(statistics, record, trace, tie)
        outcome = ["merge", "watchdog", "refused"][record["outcome"]]
        survivors = ard_model.survivor_word(record["survivors"]) if record["survivors"] is not None else 0
        print("  step %2d %-8s t=%2d F=%2d err=%02x surv=%04x tokens=%s%s" % (
            number, outcome, record["token_position"], record["frames"], record["errors"], survivors,
            record["beam_tokens"], " tie %d/%d" % tie if tie else ""))

    # Write case files
    write_file(directory, "counts.hex", [len(case["steps"]), len(writes), len(register_words)], 8)
    write_file(directory, "regs.hex", register_words, 13)
    write_file(directory, "enc_write.hex", [(address << 256) | data for address, data in writes], 67)
    write_file(directory, "steps.hex", files["steps"], 16)
    for name in ("cand", "score", "attlp", "joint", "beam"):
        write_file(directory, name + ".hex", files[name], 16 if name == "beam" else 8)
    write_file(directory, "surv.hex", files["surv"], 4)
    print("  wrote %s (%d steps, %d encoder writes, %d register writes) in %.1f s" % (
        directory, len(case["steps"]), len(writes), len(register_words), time.time() - started))


# Statistics

def new_statistics():
    return {"vectors": {}, "self_pmax": [], "self_nonzero": [], "cross_pmax": [], "cross_nonzero": [],
            "attlp": [[] for _ in range(4)], "topk_ties": 0, "topk_sets": [], "steps": 0, "merges": 0,
            "foreign_parent": 0, "distinct_parents": [], "merge_ties": 0, "forced_ties": 0}


def collect_statistics(statistics, record, trace, tie):
    if record["outcome"] == OUTCOME_REFUSED:
        return
    statistics["steps"] += 1
    sets = set()
    for beam, beam_trace in trace:
        named = dict(beam_trace)
        for name, vector in beam_trace:
            if name in ("x0", "h0", "q", "k", "v", "self_o", "self_projection", "x1", "h1", "cross_q", "cross_o",
                        "cross_projection", "x2", "h2", "ffn_up", "ffn_down", "x3", "h3", "self_scores",
                        "cross_scores", "vocab_z"):
                statistics["vectors"].setdefault(name, []).extend(vector)
        statistics["self_pmax"].append(max(named["self_p"]))
        statistics["self_nonzero"].append(sum(1 for p in named["self_p"] if p))
        statistics["cross_pmax"].append(max(named["cross_p"]))
        statistics["cross_nonzero"].append(sum(1 for p in named["cross_p"] if p))
        top = named["top5_z"]
        if len(set(top)) < 5:
            statistics["topk_ties"] += 1
        sets.add(tuple(named["top4"]))
        for rank in range(4):
            statistics["attlp"][rank].append(record["attlp"][4 * beam + rank])
    statistics["topk_sets"].append(len(sets))
    if record["outcome"] == OUTCOME_MERGE:
        statistics["merges"] += 1
        parents = [index >> 2 for index in record["survivors"]]
        statistics["distinct_parents"].append(len(set(parents)))
        if any(parent != beam for beam, parent in enumerate(parents)):
            statistics["foreign_parent"] += 1
        joints = sorted(record["joint"].values(), reverse=True)
        if len(joints) > 4 and joints[3] == joints[4] or len(set(joints[:4])) < 4:
            statistics["merge_ties"] += 1
        if tie:
            statistics["forced_ties"] += 1


def print_statistics(statistics, title):
    print("statistics: %s (%d decoded steps, %d merges)" % (title, statistics["steps"], statistics["merges"]))
    print("  %-17s %9s %9s %9s %8s %8s" % ("vector", "rms", "min", "max", "sat %", "zero %"))
    for name, vector in statistics["vectors"].items():
        if name in ("self_scores", "cross_scores", "vocab_z"):
            limit = 1 << 23
            saturated = sum(1 for value in vector if value >= limit - 1 or value <= -limit)
            print("  %-17s %9.3f %9.3f %9.3f %8.2f %8.2f  (Q12 as real)" % (
                name, rms(vector) / 4096, min(vector) / 4096, max(vector) / 4096,
                100.0 * saturated / len(vector), 100.0 * vector.count(0) / len(vector)))
        else:
            saturated = sum(1 for value in vector if value >= 127 or value <= -128)
            print("  %-17s %9.1f %9d %9d %8.2f %8.2f" % (
                name, rms(vector), min(vector), max(vector), 100.0 * saturated / len(vector),
                100.0 * vector.count(0) / len(vector)))

    def mean(values):
        return sum(values) / len(values) if values else 0.0

    print("  self softmax: mean max p %.1f/127, mean nonzero p %.1f" % (mean(statistics["self_pmax"]),
                                                                       mean(statistics["self_nonzero"])))
    print("  cross softmax: mean max p %.1f/127, mean nonzero p %.1f" % (mean(statistics["cross_pmax"]),
                                                                        mean(statistics["cross_nonzero"])))
    print("  attlp by rank (real, mean): %s" % " ".join("%.2f" % (mean(values) / 4096)
                                                       for values in statistics["attlp"]))
    print("  top-k ties within the best five: %d of %d beam steps" % (statistics["topk_ties"],
                                                                     4 * statistics["steps"]))
    print("  distinct top-4 sets per step: %s" % statistics["topk_sets"])
    print("  merges with a survivor from another lane: %d of %d; distinct parents per merge: %s" % (
        statistics["foreign_parent"], statistics["merges"], statistics["distinct_parents"]))
    print("  merges with a joint tie among the best five: %d (forced by the CTC stand-in: %d)" % (
        statistics["merge_ties"], statistics["forced_ties"]))


def main():
    parser = argparse.ArgumentParser(description="Generate the Sousse-ARD test cases")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    parser.add_argument("--calibrate", action="store_true", help="derive the RQ settings and print them")
    arguments = parser.parse_args()

    # Build and write images
    started = time.time()
    embedding, weight_region = build_images()
    weights = ard_model.Weights(embedding, weight_region)
    print("images built in %.1f s" % (time.time() - started))
    if arguments.calibrate:
        calibrate(weights)
        return 0
    if any(scale == 0 for scale, shift in RQ_SETTINGS.values()):
        print("RQ_SETTINGS not calibrated; run --calibrate and record the result")
        return 1
    common = os.path.join(CASES_DIR, "common")
    os.makedirs(common, exist_ok=True)
    write_file(common, "embedding.hex", [int.from_bytes(embedding[16 * beat:16 * beat + 16], "little")
                                         for beat in range(len(embedding) // 16)], 32)
    write_file(common, "weights.hex", [int.from_bytes(weight_region[16 * beat:16 * beat + 16], "little")
                                       for beat in range(len(weight_region) // 16)], 32)
    print("wrote %s (embedding.hex %d beats, weights.hex %d beats)" % (common, len(embedding) // 16,
                                                                     len(weight_region) // 16))

    # Generate cases
    selected = [case for case in case_definitions() if not arguments.case or case["name"] in arguments.case]
    if arguments.case and len(selected) != len(arguments.case):
        print("unknown case in %s" % arguments.case)
        return 1
    for case in selected:
        statistics = new_statistics()
        generate_case(weights, case, statistics)
        print_statistics(statistics, case["name"])
    print("done in %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
