#!/usr/bin/env python3
# ============================================================================
# rfd_model.py
# Bit-exact reference model of the decompressor
# ============================================================================

import argparse
import sys
from collections import deque

# ----------------------------------------------------------------------------
# Tile format
# ----------------------------------------------------------------------------

LUMA_WIDTH          = 64
LUMA_HEIGHT         = 32
CHROMA_WIDTH        = 32
CHROMA_HEIGHT       = 16
BLOCK_SIZE          = 8
BLOCKS              = 8
SAMPLE_MAX          = 1023
LUMA_CODES          = LUMA_WIDTH * LUMA_HEIGHT
CHROMA_CODES        = 2 * CHROMA_WIDTH * CHROMA_HEIGHT
RAW_TILE_BITS       = 10 * (LUMA_CODES + CHROMA_CODES)

BEAT_BITS           = 128
LUMA_OUTPUT_BEATS   = 160
CHROMA_OUTPUT_BEATS = 80
LUMA_BEATS_MAX      = 432
CHROMA_BEATS_MAX    = 216

PREFIX_ESCAPE       = 16
ESCAPE_BITS         = 11
K_MAX               = 8
LUMA_K_START        = 3
CHROMA_K_START      = 2

ALPHA_MIN           = -2048
ALPHA_MAX           = 2047
BETA_MIN            = -16384
BETA_MAX            = 16383
DENOMINATOR_MIN     = 4096

LANES_DEFAULT       = 4
DATA_MASK           = (1 << BEAT_BITS) - 1
LUMA, CHROMA        = 0, 1


def clip_sample(value):
    return min(max(value, 0), SAMPLE_MAX)


def saturate(value, low, high):
    return min(max(value, low), high)


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Header word
# ----------------------------------------------------------------------------

class Header:
    def __init__(self, luma_beats, chroma_beats, seeds, reserved=0):
        self.luma_beats = luma_beats
        self.chroma_beats = chroma_beats
        self.seeds = tuple(seeds)
        self.reserved = reserved

    @classmethod
    def unpack(cls, word):
        seeds = (sign_extend(word >> 17, 10),
                 sign_extend(word >> 27, 13),
                 sign_extend(word >> 40, 10),
                 sign_extend(word >> 50, 13))
        return cls(word & 0x1FF, (word >> 9) & 0xFF, seeds, (word >> 63) & 1)

    def pack(self):
        cb_alpha, cb_beta, cr_alpha, cr_beta = self.seeds
        assert 0 <= self.luma_beats < 512 and 0 <= self.chroma_beats < 256
        assert -512 <= cb_alpha < 512 and -512 <= cr_alpha < 512
        assert -4096 <= cb_beta < 4096 and -4096 <= cr_beta < 4096
        return (self.luma_beats
                | self.chroma_beats << 9
                | (cb_alpha & 0x3FF) << 17
                | (cb_beta & 0x1FFF) << 27
                | (cr_alpha & 0x3FF) << 40
                | (cr_beta & 0x1FFF) << 50
                | (self.reserved & 1) << 63)

    def seed_parameters(self):
        """Block 0 parameters as (cb_alpha, cb_beta, cr_alpha, cr_beta)."""
        cb_alpha, cb_beta, cr_alpha, cr_beta = self.seeds
        return (cb_alpha * 4, cb_beta * 2, cr_alpha * 4, cr_beta * 2)


# ----------------------------------------------------------------------------
# Rice codes
# ----------------------------------------------------------------------------

class BitReader:
    """Substream bits in stream order, zeros past the end."""

    def __init__(self, beats):
        self.bits = "".join(format(beat, "0128b")[::-1] for beat in beats)
        self.length = len(self.bits)
        self.position = 0

    def _extend(self, count):
        needed = self.position + count - len(self.bits)
        if needed > 0:
            self.bits += "0" * (needed + 4096)

    def read(self, count):
        if count == 0:
            return 0
        self._extend(count)
        field = self.bits[self.position:self.position + count]
        self.position += count
        return int(field[::-1], 2)

    def read_code(self, k):
        """One Rice code, returns (q, m)."""
        self._extend(PREFIX_ESCAPE)
        window = self.bits[self.position:self.position + PREFIX_ESCAPE]
        q = window.find("0")
        if q < 0:
            self.position += PREFIX_ESCAPE
            return PREFIX_ESCAPE, self.read(ESCAPE_BITS)
        self.position += q + 1
        return q, (q << k) + self.read(k)


def adapt(k, q, m):
    if q >= 2:
        return min(k + 1, K_MAX)
    if q == 0 and k > 0 and m < (1 << (k - 1)):
        return k - 1
    return k


def residual(m):
    return m >> 1 if m % 2 == 0 else -((m + 1) >> 1)


def mapped(e):
    return 2 * e if e >= 0 else -2 * e - 1


# ----------------------------------------------------------------------------
# Luma
# ----------------------------------------------------------------------------

def luma_prediction(luma, row, column):
    if row == 0 and column == 0:
        return 512
    if row == 0:
        return luma[0][column - 1]
    return luma[row - 1][column]


def decode_luma(reader):
    luma = [[0] * LUMA_WIDTH for _ in range(LUMA_HEIGHT)]
    k_state = [LUMA_K_START, LUMA_K_START]
    for row in range(LUMA_HEIGHT):
        for column in range(LUMA_WIDTH):
            parity = column & 1
            q, m = reader.read_code(k_state[parity])
            k_state[parity] = adapt(k_state[parity], q, m)
            luma[row][column] = clip_sample(luma_prediction(luma, row, column) + residual(m))
    return luma


def average_luma(luma):
    return [[(luma[2 * i][2 * j] + luma[2 * i][2 * j + 1]
              + luma[2 * i + 1][2 * j] + luma[2 * i + 1][2 * j + 1] + 2) >> 2
             for j in range(CHROMA_WIDTH)]
            for i in range(CHROMA_HEIGHT)]


# ----------------------------------------------------------------------------
# Chroma prediction and fit
# ----------------------------------------------------------------------------

def block_positions(block):
    """Chroma (row, column) of the 64 positions of a block in raster order."""
    top = BLOCK_SIZE * (block // 4)
    left = BLOCK_SIZE * (block % 4)
    return [(top + p // BLOCK_SIZE, left + p % BLOCK_SIZE) for p in range(BLOCK_SIZE * BLOCK_SIZE)]


def chroma_prediction(alpha, beta, x):
    return clip_sample(((alpha * x + 128) >> 8) + beta)


def divide_truncated(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def fit_component(sum_x, sum_xx, sum_y, sum_xy):
    """Alpha and beta of one component, and the denominator."""
    assert sum_x < 1 << 16 and sum_xx < 1 << 26 and sum_y < 1 << 16 and sum_xy < 1 << 26
    denominator = 64 * sum_xx - sum_x * sum_x
    numerator = 64 * sum_xy - sum_x * sum_y
    if denominator < DENOMINATOR_MIN:
        alpha = 0
    else:
        alpha = saturate(divide_truncated(numerator * 256, denominator), ALPHA_MIN, ALPHA_MAX)
    beta = saturate((256 * sum_y - alpha * sum_x + 8192) >> 14, BETA_MIN, BETA_MAX)
    return alpha, beta, denominator


class BlockFit:
    def __init__(self, block, sums, cb, cr):
        self.block = block
        self.sums = sums
        self.cb_alpha, self.cb_beta, self.denominator = cb
        self.cr_alpha, self.cr_beta, _ = cr

    def parameters(self):
        return (self.cb_alpha, self.cb_beta, self.cr_alpha, self.cr_beta)


def fit_block(block, averaged, cb, cr):
    """Sums of one reconstructed block and the fit for the block after it."""
    sum_x = sum_xx = sum_cb = sum_xcb = sum_cr = sum_xcr = 0
    for i, j in block_positions(block):
        x = averaged[i][j]
        sum_x += x
        sum_xx += x * x
        sum_cb += cb[i][j]
        sum_xcb += x * cb[i][j]
        sum_cr += cr[i][j]
        sum_xcr += x * cr[i][j]
    sums = (sum_x, sum_xx, sum_cb, sum_xcb, sum_cr, sum_xcr)
    return BlockFit(block, sums,
                    fit_component(sum_x, sum_xx, sum_cb, sum_xcb),
                    fit_component(sum_x, sum_xx, sum_cr, sum_xcr))


# ----------------------------------------------------------------------------
# Chroma
# ----------------------------------------------------------------------------

def decode_chroma(reader, averaged, seed_parameters):
    """Returns Cb, Cr and the parameters used by each block."""
    cb = [[0] * CHROMA_WIDTH for _ in range(CHROMA_HEIGHT)]
    cr = [[0] * CHROMA_WIDTH for _ in range(CHROMA_HEIGHT)]
    k_state = [CHROMA_K_START, CHROMA_K_START]
    parameters = seed_parameters
    used = []
    fits = []
    for block in range(BLOCKS):
        used.append(parameters)
        cb_alpha, cb_beta, cr_alpha, cr_beta = parameters
        for i, j in block_positions(block):
            x = averaged[i][j]
            for component, plane, alpha, beta in ((0, cb, cb_alpha, cb_beta), (1, cr, cr_alpha, cr_beta)):
                q, m = reader.read_code(k_state[component])
                k_state[component] = adapt(k_state[component], q, m)
                plane[i][j] = clip_sample(chroma_prediction(alpha, beta, x) + residual(m))
        fit = fit_block(block, averaged, cb, cr)
        fits.append(fit)
        parameters = fit.parameters()
    return cb, cr, used, fits


# ----------------------------------------------------------------------------
# Tile decode and output beats
# ----------------------------------------------------------------------------

class DecodedTile:
    def __init__(self, header, luma_words, chroma_words):
        luma_reader = BitReader(luma_words)
        chroma_reader = BitReader(chroma_words)
        self.luma = decode_luma(luma_reader)
        self.averaged = average_luma(self.luma)
        self.cb, self.cr, self.parameters, self.fits = decode_chroma(
            chroma_reader, self.averaged, header.seed_parameters())
        self.luma_bits_read = luma_reader.position
        self.chroma_bits_read = chroma_reader.position
        self.luma_bits_held = luma_reader.length
        self.chroma_bits_held = chroma_reader.length

    def luma_beats(self):
        return luma_output_beats(self.luma)

    def chroma_beats(self):
        return chroma_output_beats(self.cb, self.cr)


def luma_output_beats(luma):
    beats = []
    for row in luma:
        packed = 0
        for column, sample in enumerate(row):
            packed |= sample << (10 * column)
        beats.extend((packed >> (BEAT_BITS * b)) & DATA_MASK for b in range(5))
    assert len(beats) == LUMA_OUTPUT_BEATS
    return beats


def chroma_output_beats(cb, cr):
    beats = []
    for block in range(BLOCKS):
        packed = 0
        for p, (i, j) in enumerate(block_positions(block)):
            packed |= cb[i][j] << (20 * p) | cr[i][j] << (20 * p + 10)
        beats.extend((packed >> (BEAT_BITS * b)) & DATA_MASK for b in range(10))
    assert len(beats) == CHROMA_OUTPUT_BEATS
    return beats


def describe_sample(chroma, beat_index, bit):
    """Sample name at a bit of an output beat of a tile."""
    if not chroma:
        row, offset = divmod(beat_index, 5)
        return "Y(%d,%d)" % (row, (offset * BEAT_BITS + bit) // 10)
    block, offset = divmod(beat_index, 10)
    position, within = divmod(offset * BEAT_BITS + bit, 20)
    i, j = block_positions(block)[position]
    return "%s(%d,%d) block %d" % ("Cr" if within >= 10 else "Cb", i, j, block)


# ----------------------------------------------------------------------------
# Intake: slots, lane assignment, length enforcement
# ----------------------------------------------------------------------------

class Beat:
    def __init__(self, header, chroma, last, slot, data):
        self.header = header
        self.chroma = chroma
        self.last = last
        self.slot = slot
        self.data = data


class Substream:
    def __init__(self, length):
        self.length = length
        self.words = []
        self.received = 0
        self.open = True


class Tile:
    def __init__(self, index, slot, lane, header_word):
        self.index = index
        self.slot = slot
        self.lane = lane
        self.header_word = header_word
        self.header = Header.unpack(header_word)
        self.substreams = (Substream(self.header.luma_beats), Substream(self.header.chroma_beats))
        self.decoded = None

    def complete(self):
        return not (self.substreams[LUMA].open or self.substreams[CHROMA].open)

    def decode(self):
        if self.decoded is None:
            self.decoded = DecodedTile(self.header, self.substreams[LUMA].words, self.substreams[CHROMA].words)
        return self.decoded


class Intake:
    def __init__(self, lanes=LANES_DEFAULT):
        self.lanes = lanes
        self.next_lane = 0
        self.open = {}
        self.order = {(lane, kind): deque() for lane in range(lanes) for kind in (LUMA, CHROMA)}
        self.tiles = []
        self.error_length = 0
        self.error_protocol = 0
        self.events = []

    def _event(self, number, text):
        self.events.append((number, text))

    def accept(self, beat, number=None):
        if beat.header:
            self._header(beat, number)
        else:
            self._payload(beat, number)

    def _header(self, beat, number):
        if (beat.slot, LUMA) in self.open or (beat.slot, CHROMA) in self.open:
            self.error_protocol += 1
            self._event(number, "header slot %d dropped, slot has an open substream" % beat.slot)
            return
        tile = Tile(len(self.tiles), beat.slot, self.next_lane, beat.data & ((1 << 64) - 1))
        self.next_lane = (self.next_lane + 1) % self.lanes
        self.tiles.append(tile)
        for kind in (LUMA, CHROMA):
            self.open[(beat.slot, kind)] = tile
            self.order[(tile.lane, kind)].append(tile)

    def _payload(self, beat, number):
        kind = CHROMA if beat.chroma else LUMA
        name = "chroma" if beat.chroma else "luma"
        tile = self.open.get((beat.slot, kind))
        if tile is None:
            self.error_protocol += 1
            self._event(number, "%s payload slot %d dropped, no open substream" % (name, beat.slot))
            return
        queue = self.order[(tile.lane, kind)]
        if queue[0] is not tile:
            self.error_protocol += 1
            self._event(number, "%s payload slot %d dropped, slot %d is open in lane %d FIFO"
                        % (name, beat.slot, queue[0].slot, tile.lane))
            return
        substream = tile.substreams[kind]
        if substream.received < substream.length:
            substream.words.append(beat.data)
        substream.received += 1
        if not beat.last:
            return
        if substream.received != substream.length:
            self.error_length += 1
            self._event(number, "%s substream of slot %d ended after %d beats, header states %d"
                        % (name, beat.slot, substream.received, substream.length))
        while len(substream.words) < substream.length:
            substream.words.append(0)
        substream.open = False
        del self.open[(beat.slot, kind)]
        queue.popleft()


def run_stream(beats, lanes=LANES_DEFAULT):
    intake = Intake(lanes)
    for number, beat in enumerate(beats):
        intake.accept(beat, number)
    return intake


def expected_output(intake):
    """Output words of every accepted tile in header order."""
    words = []
    for tile in intake.tiles:
        decoded = tile.decode()
        for kind, beats in ((LUMA, decoded.luma_beats()), (CHROMA, decoded.chroma_beats())):
            for number, data in enumerate(beats):
                words.append(output_word(kind, number == len(beats) - 1, tile.slot, data))
    return words


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def stream_word(beat):
    assert 0 <= beat.slot < 128 and 0 <= beat.data <= DATA_MASK
    flags = beat.header << 3 | beat.chroma << 2 | beat.last << 1 | 1
    return flags << 136 | beat.slot << 128 | beat.data


def output_word(chroma, last, slot, data):
    flags = chroma << 2 | last << 1 | 1
    return flags << 136 | slot << 128 | data


def split_word(word):
    """Returns (flags, slot, data) of a 140-bit vector word."""
    return word >> 136, (word >> 128) & 0xFF, word & DATA_MASK


def read_memh(path, until_zero=True):
    """Words of a vector file, up to the all-zero word if until_zero."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            for token in line.split():
                if token.startswith("@"):
                    raise ValueError("%s: address records are not used in vector files" % path)
                value = int(token.replace("_", ""), 16)
                if value == 0 and until_zero:
                    return words
                words.append(value)
    return words


def write_memh(path, words, digits, generator):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % generator)
        for word in words:
            handle.write("%0*x\n" % (digits, word))
        handle.write("0" * digits + "\n")


def beats_from_words(words):
    beats = []
    for word in words:
        flags, slot, data = split_word(word)
        if not flags & 1 or flags > 0xF or slot & 0x80:
            raise ValueError("malformed stream word %035x" % word)
        beats.append(Beat(flags >> 3 & 1, flags >> 2 & 1, flags >> 1 & 1, slot, data))
    return beats


# ----------------------------------------------------------------------------
# Comparison against an output dump
# ----------------------------------------------------------------------------

def compare_output(intake, dump_words):
    """Matches dump beats to tiles and returns one line per tile and problem."""
    expected = {}
    for tile in intake.tiles:
        decoded = tile.decode()
        expected[(tile.index, LUMA)] = decoded.luma_beats()
        expected[(tile.index, CHROMA)] = decoded.chroma_beats()
    received = {key: [] for key in expected}
    unmatched = []
    for number, word in enumerate(dump_words):
        flags, slot, data = split_word(word)
        kind = CHROMA if flags & 4 else LUMA
        target = None
        for tile in intake.tiles:
            key = (tile.index, kind)
            if tile.slot == slot and len(received[key]) < len(expected[key]):
                target = key
                break
        if target is None:
            unmatched.append(number)
            continue
        last_expected = len(received[target]) == len(expected[target]) - 1
        received[target].append((number, data, bool(flags & 2) == last_expected))
    lines = []
    for tile in intake.tiles:
        for kind, name in ((LUMA, "luma"), (CHROMA, "chroma")):
            key = (tile.index, kind)
            problem = None
            for index, (number, data, last_ok) in enumerate(received[key]):
                if data != expected[key][index] or not last_ok:
                    difference = data ^ expected[key][index]
                    if difference:
                        bit = (difference & -difference).bit_length() - 1
                        where = describe_sample(kind, index, bit)
                    else:
                        where = "pix_last"
                    problem = ("beat %d (dump line %d) first differs at %s\n      expected %032x\n      received %032x"
                               % (index, number, where, expected[key][index], data))
                    break
            if problem is None and len(received[key]) < len(expected[key]):
                problem = "%d of %d beats received" % (len(received[key]), len(expected[key]))
            status = problem if problem else "match"
            lines.append("tile %3d slot %3d lane %d %-6s %s" % (tile.index, tile.slot, tile.lane, name, status))
    for number in unmatched:
        flags, slot, _ = split_word(dump_words[number])
        lines.append("dump line %d slot %d %s matches no outstanding tile"
                     % (number, slot, "chroma" if flags & 4 else "luma"))
    return lines


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Decode a stream.memh case and compare an output dump.")
    parser.add_argument("stream", help="stream.memh of a case")
    parser.add_argument("--dump", help="output beats in the expect.memh format, any order between tiles")
    parser.add_argument("--lanes", type=int, default=LANES_DEFAULT, help="enabled lanes, 3 or 4")
    parser.add_argument("--events", action="store_true", help="list every dropped beat and length error")
    arguments = parser.parse_args()

    intake = run_stream(beats_from_words(read_memh(arguments.stream)), arguments.lanes)

    print("tile slot lane  luma beats  chroma beats  luma bits read  chroma bits read")
    for tile in intake.tiles:
        if not tile.complete():
            print("%4d %4d %4d  substream not ended, no output expected" % (tile.index, tile.slot, tile.lane))
            continue
        decoded = tile.decode()
        print("%4d %4d %4d  %10d  %12d  %8d of %5d  %8d of %5d"
              % (tile.index, tile.slot, tile.lane, tile.header.luma_beats, tile.header.chroma_beats,
                 decoded.luma_bits_read, decoded.luma_bits_held,
                 decoded.chroma_bits_read, decoded.chroma_bits_held))
    print("ERR_LENGTH %d  ERR_PROTOCOL %d" % (intake.error_length, intake.error_protocol))
    if arguments.events:
        for number, text in intake.events:
            print("stream beat %d: %s" % (number, text))

    if arguments.dump is None:
        return 0
    intake.tiles = [tile for tile in intake.tiles if tile.complete()]
    lines = compare_output(intake, read_memh(arguments.dump))
    failed = [line for line in lines if not line.endswith(" match")]
    for line in failed:
        print(line)
    print("%s: %d tiles, %d problems" % ("MISMATCH" if failed else "MATCH", len(intake.tiles), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
