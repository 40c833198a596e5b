# ============================================================================
# rfd_encoder.py
# Lossless tile encoder for test streams
# ============================================================================

import rfd_model as model

# ----------------------------------------------------------------------------
# Bit writer
# ----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, count):
        self.bits.extend((value >> i) & 1 for i in range(count))

    def ones(self, count):
        self.bits.extend([1] * count)

    def beats(self, padding=None):
        """Whole beats, the tail of the last one from padding or zero."""
        count = -(-len(self.bits) // model.BEAT_BITS)
        tail = count * model.BEAT_BITS - len(self.bits)
        bits = self.bits + [padding.getrandbits(1) if padding else 0 for _ in range(tail)]
        beats = []
        for b in range(count):
            word = 0
            for i, bit in enumerate(bits[b * model.BEAT_BITS:(b + 1) * model.BEAT_BITS]):
                word |= bit << i
            beats.append(word)
        return beats


def write_code(writer, k, e, force_escape):
    """One Rice code of residual e, returns (q, m) as the decoder sees them."""
    m = model.mapped(e)
    assert 0 <= m < 1 << model.ESCAPE_BITS
    q = m >> k
    if force_escape or q >= model.PREFIX_ESCAPE:
        writer.ones(model.PREFIX_ESCAPE)
        writer.write(m, model.ESCAPE_BITS)
        return model.PREFIX_ESCAPE, m
    writer.ones(q)
    writer.write(0, 1)
    writer.write(m, k)
    return q, m


# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

def seeds_from_parameters(cb_alpha, cb_beta, cr_alpha, cr_beta):
    """Nearest header seeds to block parameters."""
    return (model.saturate((cb_alpha + 2) >> 2, -512, 511),
            model.saturate((cb_beta + 1) >> 1, -4096, 4095),
            model.saturate((cr_alpha + 2) >> 2, -512, 511),
            model.saturate((cr_beta + 1) >> 1, -4096, 4095))


def seeds_from_first_block(luma, cb, cr):
    """Seeds from the fit of block 0 on its own samples."""
    fit = model.fit_block(0, model.average_luma(luma), cb, cr)
    return seeds_from_parameters(*fit.parameters())


# ----------------------------------------------------------------------------
# Tile encoder
# ----------------------------------------------------------------------------

class EncodedTile:
    def __init__(self):
        self.header = None
        self.luma_beats = []
        self.chroma_beats = []
        self.luma_bits = 0
        self.chroma_bits = 0
        self.luma_codes = []
        self.chroma_codes = []
        self.escapes = 0

    def beats(self):
        return len(self.luma_beats) + len(self.chroma_beats)

    def ratio(self):
        """Raw tile bits over payload beat bits."""
        return model.RAW_TILE_BITS / (model.BEAT_BITS * self.beats())


def check_planes(luma, cb, cr):
    assert len(luma) == model.LUMA_HEIGHT and all(len(row) == model.LUMA_WIDTH for row in luma)
    for plane in (cb, cr):
        assert len(plane) == model.CHROMA_HEIGHT and all(len(row) == model.CHROMA_WIDTH for row in plane)
    for plane in (luma, cb, cr):
        assert all(0 <= sample <= model.SAMPLE_MAX for row in plane for sample in row)


def encode_tile(luma, cb, cr, seeds, force_escape=False, padding=None, reserved=0):
    """Header and substreams of one tile. Code lists hold (start bit, q, k, m)."""
    check_planes(luma, cb, cr)
    tile = EncodedTile()

    luma_writer = BitWriter()
    k_state = [model.LUMA_K_START, model.LUMA_K_START]
    for row in range(model.LUMA_HEIGHT):
        for column in range(model.LUMA_WIDTH):
            parity = column & 1
            e = luma[row][column] - model.luma_prediction(luma, row, column)
            start = len(luma_writer.bits)
            q, m = write_code(luma_writer, k_state[parity], e, force_escape)
            tile.luma_codes.append((start, q, k_state[parity], m))
            tile.escapes += q == model.PREFIX_ESCAPE
            k_state[parity] = model.adapt(k_state[parity], q, m)

    averaged = model.average_luma(luma)
    header = model.Header(0, 0, seeds)
    parameters = header.seed_parameters()
    chroma_writer = BitWriter()
    k_state = [model.CHROMA_K_START, model.CHROMA_K_START]
    for block in range(model.BLOCKS):
        cb_alpha, cb_beta, cr_alpha, cr_beta = parameters
        for i, j in model.block_positions(block):
            x = averaged[i][j]
            for component, plane, alpha, beta in ((0, cb, cb_alpha, cb_beta), (1, cr, cr_alpha, cr_beta)):
                e = plane[i][j] - model.chroma_prediction(alpha, beta, x)
                start = len(chroma_writer.bits)
                q, m = write_code(chroma_writer, k_state[component], e, force_escape)
                tile.chroma_codes.append((start, q, k_state[component], m))
                tile.escapes += q == model.PREFIX_ESCAPE
                k_state[component] = model.adapt(k_state[component], q, m)
        parameters = model.fit_block(block, averaged, cb, cr).parameters()

    tile.luma_bits = len(luma_writer.bits)
    tile.chroma_bits = len(chroma_writer.bits)
    tile.luma_beats = luma_writer.beats(padding)
    tile.chroma_beats = chroma_writer.beats(padding)
    assert len(tile.luma_beats) <= model.LUMA_BEATS_MAX and len(tile.chroma_beats) <= model.CHROMA_BEATS_MAX
    header.luma_beats = len(tile.luma_beats)
    header.chroma_beats = len(tile.chroma_beats)
    header.reserved = reserved
    tile.header = header.pack()
    return tile
