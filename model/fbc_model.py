# Paulownia-FBC reference model

from dataclasses import dataclass, field

SAMPLE_OFFSET = 512
MAGNITUDE_LIMIT = (1 << 13) - 1
FIRST_PASS_STEPS = 16
STEP_LIMIT = 96
CYCLES_PER_STEP = 3

BUDGET_MIN = 16
BUDGET_MAX = 64
BUDGET_DEFAULT = 64

FRAME_START = 1 << 22
FRAME_END = 1 << 23

OKAY = 0
SLVERR = 2

END_BUDGET = "budget"
END_STEPS = "steps"
END_PLANES = "planes"


class ModelError(Exception):
    pass


# Wavelet

def lift(values):
    count = len(values)
    half = count // 2
    extended = list(values) + [values[count - 2]]
    high = [extended[2 * n + 1] - ((extended[2 * n] + extended[2 * n + 2]) >> 1)
            for n in range(half)]
    low = [extended[2 * n] + ((high[max(n - 1, 0)] + high[n] + 2) >> 2)
           for n in range(half)]
    return low + high


def unlift(values):
    count = len(values)
    half = count // 2
    low = values[:half]
    high = values[half:]
    result = [0] * (count + 1)

    # Undo the update, then the prediction
    for n in range(half):
        result[2 * n] = low[n] - ((high[max(n - 1, 0)] + high[n] + 2) >> 2)
    result[count] = result[count - 2]
    for n in range(half):
        result[2 * n + 1] = high[n] + ((result[2 * n] + result[2 * n + 2]) >> 1)
    return result[:count]


def _rows_pass(array, size, transform):
    for row in range(size):
        array[row][:size] = transform(array[row][:size])


def _columns_pass(array, size, transform):
    for column in range(size):
        values = transform([array[row][column] for row in range(size)])
        for row in range(size):
            array[row][column] = values[row]


def forward_wavelet(samples):
    """Two-level 5/3 lifting of 8 rows of 8 samples; returns C[row][column]."""
    array = [[sample - SAMPLE_OFFSET for sample in row] for row in samples]
    _rows_pass(array, 8, lift)
    _columns_pass(array, 8, lift)
    _rows_pass(array, 4, lift)
    _columns_pass(array, 4, lift)
    return array


def inverse_wavelet(coefficients):
    array = [list(row) for row in coefficients]
    _columns_pass(array, 4, unlift)
    _rows_pass(array, 4, unlift)
    _columns_pass(array, 8, unlift)
    _rows_pass(array, 8, unlift)
    return [[value + SAMPLE_OFFSET for value in row] for row in array]


# Quads and words

def quad_origin(quad):
    row = ((quad >> 3) & 1) << 1 | ((quad >> 1) & 1)
    column = ((quad >> 2) & 1) << 1 | (quad & 1)
    return 2 * row, 2 * column


def tile_quads(coefficients):
    quads = []
    for quad in range(16):
        row, column = quad_origin(quad)
        quads.append([coefficients[row][column], coefficients[row][column + 1],
                      coefficients[row + 1][column], coefficients[row + 1][column + 1]])
    return quads


def quads_to_coefficients(quads):
    coefficients = [[0] * 8 for _ in range(8)]
    for quad, values in enumerate(quads):
        row, column = quad_origin(quad)
        coefficients[row][column] = values[0]
        coefficients[row][column + 1] = values[1]
        coefficients[row + 1][column] = values[2]
        coefficients[row + 1][column + 1] = values[3]
    return coefficients


def quad_top(values):
    largest = max(abs(value) for value in values)
    if largest > MAGNITUDE_LIMIT:
        raise ModelError(f"coefficient magnitude {largest} needs more than 13 bits")
    return largest.bit_length()


def quad_word(values):
    word = 0
    for index, value in enumerate(values):
        sign = 1 if value < 0 else 0
        word |= (sign << 13 | abs(value)) << (14 * index)
    return word | quad_top(values) << 56


# Step sequence

def plane_steps(quad_tops):
    """Yield (quad, plane) for every step after the first pass."""
    for plane in range(max(quad_tops) - 1, -1, -1):
        for quad in range(16):
            if quad_tops[quad] > plane:
                yield quad, plane


def step_bits(values, top, plane):
    bits = "".join(str((abs(value) >> plane) & 1) for value in values)
    if top == plane + 1:
        bits += "".join("1" if value < 0 else "0" for value in values)
    return bits


def _check_budget(budget):
    if not BUDGET_MIN <= budget <= BUDGET_MAX:
        raise ModelError(f"budget {budget} bytes is outside {BUDGET_MIN} to {BUDGET_MAX}")
    return 8 * budget


def _end_of_step(length, budget_bits, steps, last_step):
    # Name the budget first when two conditions meet at one step. The code is the same.
    if length == budget_bits:
        return END_BUDGET
    if steps == STEP_LIMIT:
        return END_STEPS
    if last_step:
        return END_PLANES
    return None


@dataclass
class TileCode:
    bits: str
    steps: int
    end: str
    quad_tops: list
    budget: int
    cut_bits: int = 0

    @property
    def top_plane(self):
        return max(self.quad_tops)

    @property
    def sequence_length(self):
        return FIRST_PASS_STEPS + sum(self.quad_tops)

    @property
    def length(self):
        return (len(self.bits) + 7) // 8

    @property
    def payload(self):
        padded = self.bits + "0" * (8 * self.length - len(self.bits))
        return bytes(int(padded[8 * k:8 * k + 8], 2) for k in range(self.length))

    @property
    def cycles(self):
        return CYCLES_PER_STEP * self.steps


def code_quads(quads, budget):
    budget_bits = _check_budget(budget)
    quad_tops = [quad_top(values) for values in quads]

    # Send every quad's top plane
    bits = "".join(f"{top:04b}" for top in quad_tops)
    steps = FIRST_PASS_STEPS
    plane_sequence = list(plane_steps(quad_tops))
    end = _end_of_step(len(bits), budget_bits, steps, not plane_sequence)

    # Send planes until the budget, the step limit or the last plane
    cut_bits = 0
    for index, (quad, plane) in enumerate(plane_sequence):
        if end:
            break
        emitted = step_bits(quads[quad], quad_tops[quad], plane)
        room = budget_bits - len(bits)
        cut_bits = max(len(emitted) - room, 0)
        bits += emitted[:room]
        steps += 1
        end = _end_of_step(len(bits), budget_bits, steps, index == len(plane_sequence) - 1)
    return TileCode(bits, steps, end, quad_tops, budget, cut_bits)


def encode_tile(samples, budget):
    return code_quads(tile_quads(forward_wavelet(samples)), budget)


# Decoder

@dataclass
class DecodedTile:
    quad_tops: list
    magnitudes: list
    signs: list
    known_plane: list
    steps: int
    length_bits: int
    end: str

    def exact_quads(self):
        quads = []
        for quad in range(16):
            values = []
            for index in range(4):
                magnitude = self.magnitudes[quad][index]
                if self.known_plane[quad][index] != 0 or (magnitude and self.signs[quad][index] is None):
                    raise ModelError(f"quad {quad} coefficient {index} is not fully decoded")
                values.append(-magnitude if self.signs[quad][index] else magnitude)
            quads.append(values)
        return quads


def decode_payload(payload, budget):
    budget_bits = _check_budget(budget)
    bits = "".join(f"{byte:08b}" for byte in payload)
    if len(bits) < 64:
        raise ModelError("payload is shorter than the first pass")

    # Read the first pass
    quad_tops = [int(bits[4 * quad:4 * quad + 4], 2) for quad in range(16)]
    if max(quad_tops) > 13:
        raise ModelError("a quad's top plane is above 13")
    magnitudes = [[0] * 4 for _ in range(16)]
    signs = [[None] * 4 for _ in range(16)]
    known_plane = [[top] * 4 for top in quad_tops]
    length = 64
    steps = FIRST_PASS_STEPS
    plane_sequence = list(plane_steps(quad_tops))
    end = _end_of_step(length, budget_bits, steps, not plane_sequence)

    # Read each plane step, possibly cut by the budget
    for index, (quad, plane) in enumerate(plane_sequence):
        if end:
            break
        count = 8 if quad_tops[quad] == plane + 1 else 4
        count = min(count, budget_bits - length)
        chunk = bits[length:length + count]
        if len(chunk) < count:
            raise ModelError(f"payload ends inside step {steps + 1}")
        for position, bit in enumerate(chunk):
            if position < 4:
                magnitudes[quad][position] |= int(bit) << plane
                known_plane[quad][position] = plane
            else:
                signs[quad][position - 4] = int(bit)
        length += count
        steps += 1
        end = _end_of_step(length, budget_bits, steps, index == len(plane_sequence) - 1)

    # Check the length and the padding
    if len(payload) != (length + 7) // 8:
        raise ModelError(f"payload is {len(payload)} bytes, code is {length} bits")
    if "1" in bits[length:]:
        raise ModelError("padding bits are not zero")
    return DecodedTile(quad_tops, magnitudes, signs, known_plane, steps, length, end)


def verify_decoding(quads, code):
    """Decode a tile's payload and check it against the coefficients; raise on a mismatch."""
    decoded = decode_payload(code.payload, code.budget)
    if (decoded.steps, decoded.length_bits, decoded.end) != (code.steps, len(code.bits), code.end):
        raise AssertionError(f"decoder ends at step {decoded.steps}, bit {decoded.length_bits}"
                             f" ({decoded.end}), coder at step {code.steps},"
                             f" bit {len(code.bits)} ({code.end})")
    if decoded.quad_tops != code.quad_tops:
        raise AssertionError("decoded top planes differ")

    # Compare every coefficient down to the planes received
    for quad in range(16):
        for index in range(4):
            value = quads[quad][index]
            plane = decoded.known_plane[quad][index]
            magnitude = decoded.magnitudes[quad][index]
            if magnitude != (abs(value) >> plane) << plane:
                raise AssertionError(f"quad {quad} coefficient {index}: decoded magnitude"
                                     f" {magnitude}, coded {abs(value)} above plane {plane}")
            sign = decoded.signs[quad][index]
            if sign is not None and sign != (1 if value < 0 else 0):
                raise AssertionError(f"quad {quad} coefficient {index}: sign differs")
    if code.end == END_PLANES and decoded.exact_quads() != [list(values) for values in quads]:
        raise AssertionError("a tile coded to its last plane does not decode exactly")
    return decoded


# Block behaviour at the ports

SEEK_FRAME_START = "seek frame start"
COLLECT = "collect"
SKIP_TO_LAST = "skip to last"


def unpack_row(data):
    return [(data >> (10 * column)) & 0x3FF for column in range(8)]


def pack_row(samples):
    data = 0
    for column, sample in enumerate(samples):
        data |= (sample & 0x3FF) << (10 * column)
    return data


def pack_user(column, row, component, frame_start=False, frame_end=False):
    return (column | row << 10 | component << 20
            | (FRAME_START if frame_start else 0) | (FRAME_END if frame_end else 0))


@dataclass
class Tile:
    segment: int
    number: int
    user: int
    budget: int
    samples: list
    code: TileCode
    may_be_lost: bool = False

    @property
    def column(self):
        return self.user & 0x3FF

    @property
    def row(self):
        return (self.user >> 10) & 0x3FF

    @property
    def component(self):
        return (self.user >> 20) & 3

    @property
    def frame_end(self):
        return bool(self.user & FRAME_END)


@dataclass
class HeaderWord:
    segment: int
    index: int
    headers: list
    last: bool
    may_be_lost: bool = False

    @property
    def data(self):
        return int.from_bytes(bytes(self.headers), "little")


@dataclass
class Drop:
    segment: int
    number: int
    user: int


@dataclass
class Block:
    budget_register: int = BUDGET_DEFAULT
    segment: int = 0
    tiles: list = field(default_factory=list)
    words: list = field(default_factory=list)
    drops: list = field(default_factory=list)

    def __post_init__(self):
        self._clear_core()

    def _clear_core(self):
        self.state = SEEK_FRAME_START
        self.rows = []
        self.first_user = None
        self.frame_budget = None
        self.next_number = 0
        self.dropped = 0
        self.retire_number = 0
        self.word_headers = [0] * 8
        self.first_uncertain_tile = len(self.tiles)
        self.first_uncertain_word = len(self.words)

    # Control port

    def write_budget(self, value):
        if BUDGET_MIN <= value <= BUDGET_MAX:
            self.budget_register = value
            return OKAY
        return SLVERR

    def control_reset(self):
        self.budget_register = BUDGET_DEFAULT

    def joint_reset(self):
        self.control_reset()
        self.core_reset()

    # Resets and drains

    def core_reset(self):
        # Mark what was in flight since the last drain. A word that holds only
        # dropped tiles and skipped numbers can be in flight too.
        for tile in self.tiles[self.first_uncertain_tile:]:
            tile.may_be_lost = True
        for word in self.words[self.first_uncertain_word:]:
            word.may_be_lost = True
        self.segment += 1
        self._clear_core()

    def drain(self):
        if self.retire_number % 8 != 0:
            raise ModelError(f"drain while header word {self.retire_number // 8} is open")
        self.first_uncertain_tile = len(self.tiles)
        self.first_uncertain_word = len(self.words)

    # Pixel stream

    def beat(self, data, user, last):
        if self.state == SEEK_FRAME_START:
            if not user & FRAME_START:
                return
            self.state = COLLECT
        if self.state == SKIP_TO_LAST:
            if last:
                self.state = COLLECT
            return

        # Check the beat against the tile so far
        if not self.rows:
            self.first_user = user
            if user & FRAME_START:
                self.frame_budget = self.budget_register
        elif user != self.first_user:
            self._drop(skip=not last)
            return
        self.rows.append(unpack_row(data))
        if len(self.rows) < 8:
            if last:
                self._drop(skip=False)
            return
        if not last:
            self._drop(skip=True)
            return
        self._number_tile()

    def _drop(self, skip):
        # A counted drop takes a number with a zero header and its first beat's flags
        self.dropped = (self.dropped + 1) & 0xFFFFFFFF
        number = self._take_number(self.first_user)
        self.drops.append(Drop(self.segment, number, self.first_user))
        self._retire(number, 0, bool(self.first_user & FRAME_END))
        self._close_frame(self.first_user)
        self.rows = []
        self.state = SKIP_TO_LAST if skip else COLLECT

    def _number_tile(self):
        user = self.first_user
        number = self._take_number(user)
        code = encode_tile(self.rows, self.frame_budget)
        self.tiles.append(Tile(self.segment, number, user, self.frame_budget, self.rows, code))
        self._retire(number, code.length, bool(user & FRAME_END))
        self._close_frame(user)
        self.rows = []

    def _take_number(self, user):
        if self.frame_budget is None:
            raise ModelError("tile numbered before any frame start")

        # Round up to a word at a frame start
        if user & FRAME_START:
            start = ((self.next_number + 7) & ~7) & 0xFFFF
            while self.next_number != start:
                if self.next_number == self.retire_number:
                    self._retire(self.next_number, 0, False)
                self.next_number = (self.next_number + 1) & 0xFFFF

        number = self.next_number
        self.next_number = (number + 1) & 0xFFFF
        return number

    def _close_frame(self, user):
        # Round up to a word after a frame end
        if user & FRAME_END:
            self.next_number = ((self.next_number + 7) & ~7) & 0xFFFF

    # Header stream

    def _retire(self, number, header, frame_end):
        # A number in a word that already left with a frame end has no place on the
        # header stream, so the model refuses it rather than guess.
        if number != self.retire_number:
            raise ModelError(f"tile number {number} falls in header word {number // 8},"
                             " which has already left")
        self.word_headers[number % 8] = header
        self.retire_number = (number + 1) & 0xFFFF
        if frame_end or number % 8 == 7:
            self.words.append(HeaderWord(self.segment, number // 8, self.word_headers, frame_end))
            self.word_headers = [0] * 8
            self.retire_number = ((number | 7) + 1) & 0xFFFF
