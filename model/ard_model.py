#!/usr/bin/env python3
# Sousse-ARD reference model
"""Bit-exact model of the Sousse-ARD decode step and its step control.

The Block class holds what software and the ports see: the registers, the two
encoder memories, the four beams with their lane caches, TOKEN_POS and the
error bits. Block.run_step() runs one START with the CTC scores that the scorer
returns and gives the candidates, attention log-probabilities, joint scores,
survivor list and the beam state afterwards. model/gen_cases.py uses it to
write the vectors under tests/cases/.

Run it on a case to recompute every step from the case's input files and
compare with its expected files (exit status 1 on any mismatch)::

    python3 model/ard_model.py --case tests/cases/workload [--trace build/model/workload.trace]

The trace file lists every intermediate vector of every beam and step. The
option --selftest checks the arithmetic helpers against hand-worked values.
"""

import argparse
import operator
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ard_tables import RSQ, exp_q15, ln_q12  # noqa: E402

BEAMS = 4
DMODEL = 128
DFF = 256
VOCAB = 1024
MAX_TOKENS = 24
MAX_FRAMES = 64

# Register addresses
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERR = 0x00C
REG_IRQ_EN = 0x010
REG_IRQ_STATUS = 0x014
REG_EBASE = 0x018
REG_WBASE = 0x01C
REG_FRAMES = 0x020
REG_ENC_EXPECT = 0x024
REG_ENC_WORDS = 0x028
REG_WATCHDOG = 0x02C
REG_START_TOKEN = 0x030
REG_LAMBDA = 0x034
REG_RQ_BASE = 0x040
REG_BEAM_TOKEN = 0x080
REG_BEAM_SCORE = 0x090

RQ_NAMES = ["Q", "K", "V", "SS", "SAV", "SO", "CQ", "CS", "CAV", "CO", "F1", "F2", "VOC"]

# Writable registers: mask and reset value
WRITABLE = {
    REG_IRQ_EN: (0x7F, 0),
    REG_EBASE: (0xFFFFFF00, 0),
    REG_WBASE: (0xFFFFFF00, 0),
    REG_FRAMES: (0x7F, 0),
    REG_ENC_EXPECT: (0x3FF, 0),
    REG_WATCHDOG: (0xFFFFFF, 0x00FFFF),
    REG_START_TOKEN: (0x3FF, 0),
    REG_LAMBDA: (0xFFFF, 0x8080),
}
for _number in range(len(RQ_NAMES)):
    WRITABLE[REG_RQ_BASE + 4 * _number] = (0x1FFFFF, 0)

# Error bits
ERR_AXI = 1 << 0
ERR_SCORE_INDEX = 1 << 1
ERR_WATCHDOG = 1 << 2
ERR_CACHE_FULL = 1 << 3
ERR_ENC_COUNT = 1 << 4
ERR_BUSY_START = 1 << 5

# Control bits
CTRL_START = 1 << 0
CTRL_FIRST = 1 << 1

# Step outcomes
OUTCOME_MERGE = 0
OUTCOME_WATCHDOG = 1
OUTCOME_REFUSED = 2

# Weight region offsets and shapes
WEIGHT_LAYOUT = [
    ("Wq", 0x00000, DMODEL, DMODEL),
    ("Wk", 0x04000, DMODEL, DMODEL),
    ("Wv", 0x08000, DMODEL, DMODEL),
    ("Wso", 0x0C000, DMODEL, DMODEL),
    ("Wcq", 0x10000, DMODEL, DMODEL),
    ("Wco", 0x14000, DMODEL, DMODEL),
    ("W1", 0x18000, DFF, DMODEL),
    ("W2", 0x20000, DMODEL, DFF),
    ("Wvoc", 0x28000, VOCAB, DMODEL),
]
WEIGHT_BYTES = 0x48000
EMBEDDING_BYTES = VOCAB * DMODEL


class ModelError(Exception):
    """A case asks for behaviour that the model does not define."""


# Arithmetic helpers

def rne(value, shift):
    """value / 2^shift, round half to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    """Clamp to the signed range of bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap32(value):
    """32-bit two's complement accumulator wrap."""
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def rq8(accumulator, scale, shift):
    return sat(rne(accumulator * scale, shift), 8)


def rq24(accumulator, scale, shift):
    return sat(rne(accumulator * scale, shift), 24)


def dot(first, second):
    return wrap32(sum(map(operator.mul, first, second)))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rmsnorm(vector):
    """RMS norm of an INT8[128] vector to RMS about 32."""
    mean = dot(vector, vector) >> 7
    if mean == 0:
        return [0] * len(vector)
    exponent = mean.bit_length() - 1
    fraction = ((mean << 6) >> exponent) & 63
    factor = RSQ[((exponent & 1) << 6) | fraction]
    shift = 10 + (exponent >> 1)
    return [sat(rne(element * factor, shift), 8) for element in vector]


# Online softmax

def softmax_log_sum(scores):
    """CLEAR, UPDATE in list order, FINISH: returns L (Q12)."""
    maximum = -(1 << 23)
    total = 0
    for score in scores:
        if total == 0:
            maximum = score
            total = 32768
        elif score > maximum:
            total = ((total * exp_q15(maximum - score)) >> 15) + 32768
            maximum = score
        else:
            total = total + exp_q15(score - maximum)
        if total >= 1 << 26:
            raise ModelError("softmax sum exceeds 26 bits")
    if total == 0:
        raise ModelError("softmax FINISH without UPDATE")
    return sat(maximum + ln_q12(total), 24)


def probability(score, log_sum):
    """Unsigned 0..127 probability of a score."""
    difference = score - log_sum
    difference = 0 if difference > 0 else sat(difference, 24)
    return min(exp_q15(difference) >> 8, 127)


# Memory image helpers

def words_to_bytes(words, word_bytes):
    """Little-endian byte list of a list of words."""
    data = bytearray()
    for word in words:
        data += word.to_bytes(word_bytes, "little")
    return data


def signed_bytes(data):
    return [byte - 256 if byte > 127 else byte for byte in data]


class Weights:
    """Embedding table and weight matrices as signed INT8 lists."""

    def __init__(self, embedding_data, weight_data):
        if len(embedding_data) != EMBEDDING_BYTES:
            raise ModelError("embedding image has %d bytes, expected %d" % (len(embedding_data), EMBEDDING_BYTES))
        if len(weight_data) != WEIGHT_BYTES:
            raise ModelError("weight image has %d bytes, expected %d" % (len(weight_data), WEIGHT_BYTES))
        values = signed_bytes(embedding_data)
        self.embedding = [values[DMODEL * token:DMODEL * (token + 1)] for token in range(VOCAB)]
        values = signed_bytes(weight_data)
        self.matrices = {}
        for name, offset, rows, columns in WEIGHT_LAYOUT:
            self.matrices[name] = [values[offset + columns * row:offset + columns * (row + 1)] for row in range(rows)]


class Encoder:
    """The two encoder macros as the NPU port writes them."""

    def __init__(self):
        self.keys = [None] * 256
        self.values = [None] * 256
        self.words = 0

    def write(self, address, data):
        if address >> 8:
            self.values[address & 255] = data
        else:
            self.keys[address & 255] = data
        self.words = min(self.words + 1, 1023)

    def key_rows(self, frames):
        """Kenc[f] for f < frames as signed INT8[128]."""
        rows = []
        for frame in range(frames):
            row = []
            for part in range(4):
                word = self.keys[4 * frame + part]
                if word is None:
                    raise ModelError("u_enc_k word %d read before it was written" % (4 * frame + part))
                row += signed_bytes(word.to_bytes(32, "little"))
            rows.append(row)
        return rows

    def value_columns(self, frames):
        """Venc[.][j] for frames < frames, by channel j (transposed layout)."""
        columns = []
        for channel in range(DMODEL):
            column = []
            for half in range(2 if frames > 32 else 1):
                word = self.values[2 * channel + half]
                if word is None:
                    raise ModelError("u_enc_v word %d read before it was written" % (2 * channel + half))
                column += signed_bytes(word.to_bytes(32, "little"))
            columns.append(column[:frames])
        return columns


# Decoder of one beam

def decode_beam(weights, rq, token, keys, values, position, key_rows, value_columns, trace=None, stop=None):
    """One decode step of one beam; appends to keys/values at position.

    Returns the 1,024 vocabulary scores. With stop set to a stage name the
    function returns the accumulator list of that stage instead (calibration).
    """
    matrices = weights.matrices

    def project(name, stage, vector):
        accumulators = [dot(row, vector) for row in matrices[name]]
        if stop == stage:
            raise StageReached(accumulators)
        scale, shift = rq[stage]
        return [rq8(accumulator, scale, shift) for accumulator in accumulators]

    def attention(query, key_list, column_list, score_stage, value_stage):
        accumulators = [dot(query, key) for key in key_list]
        if stop == score_stage:
            raise StageReached(accumulators)
        scale, shift = rq[score_stage]
        scores = [rq24(accumulator, scale, shift) for accumulator in accumulators]
        log_sum = softmax_log_sum(scores)
        probabilities = [probability(score, log_sum) for score in scores]
        accumulators = [dot(probabilities, column) for column in column_list]
        if stop == value_stage:
            raise StageReached(accumulators)
        scale, shift = rq[value_stage]
        result = [rq8(accumulator, scale, shift) for accumulator in accumulators]
        return scores, log_sum, probabilities, result

    # Embedding and projections
    x0 = list(weights.embedding[token])
    h0 = rmsnorm(x0)
    query = project("Wq", "Q", h0)
    key = project("Wk", "K", h0)
    value = project("Wv", "V", h0)
    del keys[position:]
    del values[position:]
    if len(keys) != position:
        raise ModelError("lane cache holds %d tokens, step needs %d" % (len(keys), position))
    keys.append(key)
    values.append(value)

    # Self attention
    self_columns = [[values[index][channel] for index in range(position + 1)] for channel in range(DMODEL)]
    self_scores, self_log_sum, self_probabilities, self_output = attention(
        query, keys[:position + 1], self_columns, "SS", "SAV")
    self_projection = project("Wso", "SO", self_output)
    x1 = [sat(a + b, 8) for a, b in zip(x0, self_projection)]

    # Cross attention
    h1 = rmsnorm(x1)
    cross_query = project("Wcq", "CQ", h1)
    cross_scores, cross_log_sum, cross_probabilities, cross_output = attention(
        cross_query, key_rows, value_columns, "CS", "CAV")
    cross_projection = project("Wco", "CO", cross_output)
    x2 = [sat(a + b, 8) for a, b in zip(x1, cross_projection)]

    # Feed-forward
    h2 = rmsnorm(x2)
    up = project("W1", "F1", h2)
    hidden = [max(0, element) for element in up]
    down = project("W2", "F2", hidden)
    x3 = [sat(a + b, 8) for a, b in zip(x2, down)]

    # Vocabulary
    h3 = rmsnorm(x3)
    accumulators = [dot(row, h3) for row in matrices["Wvoc"]]
    if stop == "VOC":
        raise StageReached(accumulators)
    scale, shift = rq["VOC"]
    logits = [rq24(accumulator, scale, shift) for accumulator in accumulators]

    if trace is not None:
        for name, vector in [("x0", x0), ("h0", h0), ("q", query), ("k", key), ("v", value),
                             ("self_scores", self_scores), ("self_L", [self_log_sum]),
                             ("self_p", self_probabilities), ("self_o", self_output),
                             ("self_projection", self_projection), ("x1", x1), ("h1", h1),
                             ("cross_q", cross_query), ("cross_scores", cross_scores), ("cross_L", [cross_log_sum]),
                             ("cross_p", cross_probabilities), ("cross_o", cross_output),
                             ("cross_projection", cross_projection), ("x2", x2), ("h2", h2),
                             ("ffn_up", up), ("ffn_down", down), ("x3", x3), ("h3", h3), ("vocab_z", logits)]:
            trace.append((name, vector))
    return logits


class StageReached(Exception):
    """Carries the accumulators of the stage asked for by decode_beam(stop=...)."""

    def __init__(self, accumulators):
        Exception.__init__(self, "stage reached")
        self.accumulators = accumulators


def top_four(logits):
    """Indices of the four largest logits, descending, ties to the lower index."""
    return sorted(range(len(logits)), key=lambda index: (-logits[index], index))[:4]


def joint_score(beam_score, attlp, ctc, weight_att, weight_ctc):
    return sat(beam_score + rne(weight_att * attlp + weight_ctc * ctc, 8), 24)


def merge(joints):
    """Survivor candidate indices, best first, ties to the lower candidate index."""
    return sorted(joints, key=lambda index: (-joints[index], index))[:4]


# Block state and step control

class Block:
    """Software-visible state of one Sousse-ARD instance after reset."""

    def __init__(self, weights):
        self.weights = weights
        self.registers = {address: reset for address, (mask, reset) in WRITABLE.items()}
        self.encoder = Encoder()
        self.utterance_open = False
        self.draining = set()
        self.token_position = 0
        self.beam_tokens = [0] * BEAMS
        self.beam_scores = [0] * BEAMS
        self.keys = [[] for _ in range(BEAMS)]
        self.values = [[] for _ in range(BEAMS)]
        self.errors = 0

    def apb_write(self, address, data):
        if address in WRITABLE:
            mask = WRITABLE[address][0]
            self.registers[address] = data & mask
        elif address == REG_ERR:
            self.errors &= ~data
        elif address == REG_CTRL:
            raise ModelError("CTRL writes go through run_step()")

    def end_utterance(self):
        """CTRL.END_UTT between steps; ignored while scores drain."""
        if self.draining:
            return
        self.utterance_open = False
        self.encoder.words = 0

    def apb_read(self, address):
        if address == REG_ERR:
            return self.errors
        if address == REG_STATUS:
            return ((self.token_position << 8) | (bool(self.draining) << 3) | ((not self.utterance_open) << 2)
                    | (self.utterance_open << 1))
        if address == REG_ENC_WORDS:
            return self.encoder.words
        if REG_BEAM_TOKEN <= address < REG_BEAM_TOKEN + 4 * BEAMS:
            return self.beam_tokens[(address - REG_BEAM_TOKEN) >> 2]
        if REG_BEAM_SCORE <= address < REG_BEAM_SCORE + 4 * BEAMS:
            return self.beam_scores[(address - REG_BEAM_SCORE) >> 2] & 0xFFFFFFFF
        return self.registers.get(address, 0)

    def enc_write(self, address, data):
        if self.utterance_open:
            raise ModelError("encoder write while the utterance is open (enc_ready is low)")
        self.encoder.write(address, data)

    def frames(self):
        return min(max(self.registers[REG_FRAMES], 1), MAX_FRAMES)

    def rq(self):
        table = {}
        for number, name in enumerate(RQ_NAMES):
            value = self.registers[REG_RQ_BASE + 4 * number]
            table[name] = (value & 0xFFFF, (value >> 16) & 31)
        return table

    def run_step(self, control, scores, late_scores=(), trace=None):
        """One START (control = CTRL value) with the scores the scorer sends.

        scores are (index, value) pairs in arrival order while the step waits;
        late_scores arrive after a watchdog ended the step. Returns a dict.
        """
        record = self.start_step(control, trace)
        if record["outcome"] == OUTCOME_REFUSED:
            if scores or late_scores:
                raise ModelError("scores sent for a refused START")
            return record
        return self.complete_step(record, scores, late_scores)

    def start_step(self, control, trace=None):
        """START up to the candidates; the record then waits for complete_step()."""
        first = bool(control & CTRL_FIRST)
        if not control & CTRL_START:
            raise ModelError("step without START")
        record = {"control": control, "first": first, "candidates": [], "attlp": [0] * 16, "joint": {},
                  "survivors": None, "outcome": OUTCOME_REFUSED, "errors": 0, "frames": self.frames()}

        # Check refusals
        refusal = 0
        if self.draining:
            refusal = ERR_BUSY_START
        elif first and self.encoder.words != self.registers[REG_ENC_EXPECT]:
            refusal = ERR_ENC_COUNT
        elif not first and not self.utterance_open:
            raise ModelError("START without FIRST while no utterance is open is not defined")
        elif not first and self.token_position == MAX_TOKENS:
            refusal = ERR_CACHE_FULL
        if refusal:
            self.errors |= refusal
            record["errors"] = refusal
            self.finish_record(record)
            return record

        # Open utterance on FIRST
        if first:
            self.utterance_open = True
            self.token_position = 0
            self.beam_tokens = [self.registers[REG_START_TOKEN]] * BEAMS
            self.beam_scores = [0] * BEAMS

        # Decode every beam
        position = self.token_position
        frames = self.frames()
        key_rows = self.encoder.key_rows(frames)
        value_columns = self.encoder.value_columns(frames)
        rq = self.rq()
        tokens = []
        for beam in range(BEAMS):
            beam_trace = [] if trace is not None else None
            logits = decode_beam(self.weights, rq, self.beam_tokens[beam], self.keys[beam], self.values[beam],
                                 position, key_rows, value_columns, beam_trace)
            log_sum = softmax_log_sum(logits)
            best = top_four(logits)
            tokens.append(best)
            for rank, token in enumerate(best):
                record["attlp"][4 * beam + rank] = sat(logits[token] - log_sum, 24)
            if trace is not None:
                fifth = sorted(range(VOCAB), key=lambda index: (-logits[index], index))[4]
                beam_trace += [("vocab_L", [log_sum]), ("top4", best),
                               ("top5_z", [logits[index] for index in best + [fifth]])]
                trace.append((beam, beam_trace))
        sent = 4 if first else 16
        record["candidates"] = [(index, tokens[index >> 2][index & 3]) for index in range(sent)]
        record["tokens"] = tokens
        record["outcome"] = None
        return record

    def complete_step(self, record, scores, late_scores=()):
        """Scores in, then merge and cache copy, or the watchdog."""
        sent = len(record["candidates"])
        tokens = record["tokens"]
        position = self.token_position

        # Receive scores
        weight_att = self.registers[REG_LAMBDA] & 0xFF
        weight_ctc = (self.registers[REG_LAMBDA] >> 8) & 0xFF
        received = {}
        for index, value in scores:
            if len(received) == sent:
                raise ModelError("score sent after the step's last needed score")
            if index >= sent or index in received:
                record["errors"] |= ERR_SCORE_INDEX
                continue
            received[index] = to_signed(value, 24)
        for index, value in received.items():
            record["joint"][index] = joint_score(self.beam_scores[index >> 2], record["attlp"][index], value,
                                                 weight_att, weight_ctc)

        # End by watchdog
        if len(received) < sent:
            if self.registers[REG_WATCHDOG] == 0:
                raise ModelError("scores missing with the watchdog off: the step never ends")
            record["outcome"] = OUTCOME_WATCHDOG
            record["errors"] |= ERR_WATCHDOG
            self.draining = set(range(sent)) - set(received)
            for index, value in late_scores:
                if index not in self.draining:
                    raise ModelError("late score %d is not pending; drain behaviour not defined" % index)
                self.draining.discard(index)
            self.errors |= record["errors"]
            self.finish_record(record)
            return record
        if late_scores:
            raise ModelError("late scores after a completed merge")

        # Merge and copy caches
        survivors = merge(record["joint"])
        record["outcome"] = OUTCOME_MERGE
        record["survivors"] = survivors
        parents = [index >> 2 for index in survivors]
        self.beam_tokens = [tokens[index >> 2][index & 3] for index in survivors]
        self.beam_scores = [record["joint"][index] for index in survivors]
        self.keys = [[list(row) for row in self.keys[parent]] for parent in parents]
        self.values = [[list(row) for row in self.values[parent]] for parent in parents]
        self.token_position = position + 1
        self.errors |= record["errors"]
        self.finish_record(record)
        return record

    def finish_record(self, record):
        record["token_position"] = self.token_position
        record["beam_tokens"] = list(self.beam_tokens)
        record["beam_scores"] = list(self.beam_scores)


def survivor_word(survivors):
    word = 0
    for rank, index in enumerate(survivors):
        word |= index << (4 * rank)
    return word


# Case files

def read_hex(path, bits):
    """Words of a $readmemh file (one word a line, no address marks)."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                word = int(text, 16)
            except ValueError:
                raise ModelError("%s:%d: not a hex word: %r" % (path, number, text))
            if word >> bits or len(text) != (bits + 3) // 4:
                raise ModelError("%s:%d: expected %d hex digits, got %r" % (path, number, (bits + 3) // 4, text))
            words.append(word)
    return words


def load_weights(common):
    embedding = read_hex(os.path.join(common, "embedding.hex"), 128)
    weight = read_hex(os.path.join(common, "weights.hex"), 128)
    return Weights(words_to_bytes(embedding, 16), words_to_bytes(weight, 16))


def load_case(directory):
    """Stimulus and expected words of a case directory."""
    case = {}
    files = [("counts", 32), ("regs", 52), ("enc_write", 268), ("steps", 64), ("cand", 32), ("score", 32),
             ("attlp", 32), ("joint", 32), ("surv", 16), ("beam", 64)]
    for name, bits in files:
        case[name] = read_hex(os.path.join(directory, name + ".hex"), bits)
    steps = len(case["steps"])
    counts = [steps, len(case["enc_write"]), len(case["regs"])]
    if case["counts"] != counts:
        raise ModelError("counts.hex holds %s, the files hold %s" % (case["counts"], counts))
    for name, stride in [("cand", 16), ("score", 32), ("attlp", 16), ("joint", 16), ("surv", 1), ("beam", 4)]:
        if len(case[name]) != stride * steps:
            raise ModelError("%s.hex has %d lines, expected %d for %d steps" % (name, len(case[name]),
                                                                               stride * steps, steps))
    return case


def step_word(record, score_count, late_count):
    return ((record["control"] << 56) | (record["outcome"] << 48) | (len(record["candidates"]) << 40)
            | (score_count << 32) | (late_count << 24) | (record["errors"] << 16)
            | (record["token_position"] << 8) | record["frames"])


def expected_words(record):
    """Expected cand, attlp, joint, surv and beam words of one step."""
    candidates = [0] * 16
    for slot, (index, token) in enumerate(record["candidates"]):
        candidates[slot] = (index << 24) | token
    attlp = [0] * 16
    joint = [0] * 16
    if record["outcome"] != OUTCOME_REFUSED:
        attlp = [(index << 24) | (record["attlp"][index] & 0xFFFFFF) for index in range(16)]
        joint = [(index << 24) for index in range(16)]
        for index, value in record["joint"].items():
            joint[index] = (1 << 28) | (index << 24) | (value & 0xFFFFFF)
    survivors = survivor_word(record["survivors"]) if record["survivors"] is not None else 0
    beams = [(token << 32) | (score & 0xFFFFFFFF) for token, score in
             zip(record["beam_tokens"], record["beam_scores"])]
    return {"cand": candidates, "attlp": attlp, "joint": joint, "surv": [survivors], "beam": beams}


def run_case(directory, common=None, trace_path=None):
    """Recompute a case and compare; returns the number of mismatches."""
    common = common or os.path.join(os.path.dirname(os.path.normpath(directory)), "common")
    started = time.time()
    print("load %s (images from %s)" % (directory, common))
    weights = load_weights(common)
    case = load_case(directory)
    block = Block(weights)
    for word in case["enc_write"]:
        block.enc_write((word >> 256) & 0x1FF, word & ((1 << 256) - 1))
    print("  %d encoder writes, %d steps, images loaded in %.1f s" % (len(case["enc_write"]), len(case["steps"]),
                                                                      time.time() - started))
    trace_handle = open(trace_path, "w") if trace_path else None
    mismatches = 0
    for step, word in enumerate(case["steps"]):
        step_started = time.time()
        for register in case["regs"]:
            if register >> 44 == step:
                block.apb_write((register >> 32) & 0xFFF, register & 0xFFFFFFFF)
        control = (word >> 56) & 0xFF
        score_count = (word >> 32) & 0xFF
        late_count = (word >> 24) & 0xFF
        if score_count + late_count > 32:
            raise ModelError("step %d: %d score transfers do not fit the 32-line stride" % (step,
                                                                                             score_count + late_count))
        lines = case["score"][32 * step:32 * step + score_count + late_count]
        transfers = [((line >> 24) & 15, line & 0xFFFFFF) for line in lines]
        trace = [] if trace_handle else None
        record = block.run_step(control, transfers[:score_count], transfers[score_count:], trace)

        # Compare expected files
        words = expected_words(record)
        computed = {"steps": [step_word(record, score_count, late_count)]}
        computed.update(words)
        step_mismatches = 0
        for name, stride in [("steps", 1), ("cand", 16), ("attlp", 16), ("joint", 16), ("surv", 1), ("beam", 4)]:
            stored = case[name][stride * step:stride * (step + 1)]
            for slot, (expected, actual) in enumerate(zip(stored, computed[name])):
                if expected != actual:
                    step_mismatches += 1
                    if step_mismatches <= 10:
                        print("  MISMATCH step %d %s.hex line %d: file %x, model %x" % (
                            step, name, stride * step + slot + 1, expected, actual))
        mismatches += step_mismatches
        outcome = ["merge", "watchdog", "refused"][record["outcome"]]
        survivors = survivor_word(record["survivors"]) if record["survivors"] is not None else 0
        print("  step %2d %-8s t=%2d F=%2d err=%02x surv=%04x tokens=%s %s (%.2f s)" % (
            step, outcome, record["token_position"], record["frames"], record["errors"], survivors,
            record["beam_tokens"], "ok" if not step_mismatches else "%d MISMATCHES" % step_mismatches,
            time.time() - step_started))
        if trace_handle:
            for beam, beam_trace in trace:
                for name, vector in beam_trace:
                    if name == "vocab_z":
                        continue
                    trace_handle.write("step %d beam %d %s: %s\n" % (step, beam, name, " ".join(map(str, vector))))
    if trace_handle:
        trace_handle.close()
    print("%s: %s, %d steps in %.1f s" % (directory, "PASS" if not mismatches else "FAIL (%d mismatches)" % mismatches,
                                          len(case["steps"]), time.time() - started))
    return mismatches


def self_test():
    """Hand-worked values of the helpers; returns the number of failures."""
    checks = [
        ("rne(5, 1)", rne(5, 1), 2),
        ("rne(7, 1)", rne(7, 1), 4),
        ("rne(-5, 1)", rne(-5, 1), -2),
        ("rne(-7, 1)", rne(-7, 1), -4),
        ("rne(6, 2)", rne(6, 2), 2),
        ("rne(-6, 2)", rne(-6, 2), -2),
        ("rne(10, 2)", rne(10, 2), 2),
        ("rne(-3, 0)", rne(-3, 0), -3),
        ("sat(200, 8)", sat(200, 8), 127),
        ("sat(-200, 8)", sat(-200, 8), -128),
        ("rq8(1000, 3, 4)", rq8(1000, 3, 4), 127),
        ("rq24(-5, 1, 1)", rq24(-5, 1, 1), -2),
        ("wrap32(2^31)", wrap32(1 << 31), -(1 << 31)),
        ("exp_q15(0)", exp_q15(0), 32768),
        ("exp_q15(-4096)", exp_q15(-4096), 12055),
        ("exp_q15(-2^23)", exp_q15(-(1 << 23)), 0),
        ("ln_q12(32768)", ln_q12(32768), 0),
        ("ln_q12(65536)", ln_q12(65536), 2839),
        ("rmsnorm(32 x 128) values", set(rmsnorm([32] * 128)), {32}),
        ("rmsnorm(-64 x 128) values", set(rmsnorm([-64] * 128)), {-32}),
        ("rmsnorm(0 x 128) values", set(rmsnorm([0] * 128)), {0}),
        ("L of one score", softmax_log_sum([1000]), 1000),
        ("L of two equal scores", softmax_log_sum([1000, 1000]), 1000 + 2839),
        ("p of two equal scores", probability(1000, 1000 + 2839), 64),
        ("p above L", probability(5000, 1000), 127),
        ("top-4 ties", top_four([5, 9, 9, 1, 9, 9]), [1, 2, 4, 5]),
        ("merge ties", merge({7: 3, 2: 3, 9: 4, 4: 3, 0: 1}), [9, 2, 4, 7]),
        ("joint", joint_score(-4096, -8192, -4096, 128, 128), -4096 - 6144),
        ("joint saturates", joint_score((1 << 23) - 1, 4096, 4096, 255, 255), (1 << 23) - 1),
    ]
    failures = 0
    for name, actual, expected in checks:
        status = "ok" if actual == expected else "FAIL"
        failures += status != "ok"
        print("  %-4s %s = %s (expected %s)" % (status, name, actual, expected))
    print("self test: %s (%d checks)" % ("PASS" if not failures else "FAIL", len(checks)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Recompute a Sousse-ARD test case and compare with its files")
    parser.add_argument("--case", nargs="+", default=[], help="case directory (tests/cases/NAME)")
    parser.add_argument("--common", help="directory of embedding.hex and weights.hex (default: CASE/../common)")
    parser.add_argument("--trace", help="write every intermediate vector to this file")
    parser.add_argument("--selftest", action="store_true", help="check the helpers against hand-worked values")
    arguments = parser.parse_args()
    if not arguments.case and not arguments.selftest:
        parser.error("give --case or --selftest")
    failures = self_test() if arguments.selftest else 0
    for directory in arguments.case:
        try:
            failures += 1 if run_case(directory, arguments.common, arguments.trace) else 0
        except (ModelError, OSError) as error:
            print("%s: FAIL: %s" % (directory, error))
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
