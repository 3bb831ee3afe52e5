"""Reference model of Calambac-DICT at page level."""

from collections import namedtuple

PAGE_VALUES = 1024
VALUE_MASK = (1 << 64) - 1
SIGN_BIT = 1 << 63
GROUP_VALUES = 8
BEAT_BYTES = 16
REGISTER_MASK = (1 << 32) - 1

InputBeat = namedtuple("InputBeat", "tlast tkeep tdata")
OutputBeat = namedtuple("OutputBeat", "tuser tlast tkeep tdata")

KEEP_ERROR = 1
OVERLONG = 2
EMPTY = 4
DONE = 8          # STATUS bit 3, set by every completed page (ECO 2)
STATUS_FLAGS = KEEP_ERROR | OVERLONG | EMPTY | DONE

VERSION = 0x0001_0002


class PageResult:
    """Everything the block produces for one input page."""

    def __init__(self, values, order_signed, keep_error, overlong):
        self.values = values
        self.order_signed = order_signed
        self.keep_error = keep_error
        self.overlong = overlong
        self.empty = not values
        self.dictionary = sorted(set(values), key=self.sort_key)
        rank_of = {value: rank for rank, value in enumerate(self.dictionary)}
        self.ranks = [rank_of[value] for value in values]
        self.width = bit_width(len(self.dictionary))
        self.index_page = encode_index_page(self.ranks, self.width)
        self.dictionary_beats = dictionary_beats(self.dictionary)
        self.index_beats = index_beats(self.index_page)

    def sort_key(self, value):
        if self.order_signed:
            return value ^ SIGN_BIT
        return value

    @property
    def flags(self):
        return (KEEP_ERROR * self.keep_error) | (OVERLONG * self.overlong) | (EMPTY * self.empty)

    @property
    def status_events(self):
        """The STATUS bits that the page sets when it completes: its flags and DONE."""
        return self.flags | DONE

    @property
    def output_beats(self):
        return self.dictionary_beats + self.index_beats

    @property
    def last_page_word(self):
        """LAST_PAGE: n in bits 10:0, D in 26:16, W in 31:28."""
        return (self.width << 28) | (len(self.dictionary) << 16) | len(self.values)


class StatusCounters:
    """PAGES, ENTRIES and LAST_PAGE of the pages completed since rst_n.

    ENTRIES adds the D of every page, the one that LAST_PAGE reports, and
    both counters keep the low 32 bits.
    """

    def __init__(self, pages=0, entries=0):
        self.pages = pages & REGISTER_MASK
        self.entries = entries & REGISTER_MASK
        self.last_page = 0

    def complete(self, result):
        self.pages = (self.pages + 1) & REGISTER_MASK
        self.entries = (self.entries + len(result.dictionary)) & REGISTER_MASK
        self.last_page = result.last_page_word


class StatusFlags:
    """The sticky bits of STATUS: KEEP_ERROR, OVERLONG, EMPTY and DONE.

    Each is set by the events of the snapshot that brings a completed page,
    and cleared by writing 1. A set in the same pclk cycle as a clear wins,
    writing 0 has no effect, and prst_n clears them all (rst_n keeps them).
    """

    def __init__(self):
        self.value = 0

    def cycle(self, events=0, write=None):
        """One pclk cycle: the events of a snapshot captured in it, and a STATUS write."""
        clear = (write & STATUS_FLAGS) if write is not None else 0
        self.value = (self.value & ~clear) | (events & STATUS_FLAGS)
        return self.value

    def reset(self):
        self.value = 0


def decode_input(beats):
    """Kept values, KEEP_ERROR and OVERLONG of one page of input beats."""
    values = []
    keep_error = False
    for number, beat in enumerate(beats):
        if bool(beat.tlast) != (number == len(beats) - 1):
            raise ValueError("tlast must be set on the last beat of the page only")
        lanes = [beat.tdata & VALUE_MASK, (beat.tdata >> 64) & VALUE_MASK]
        if beat.tkeep == 0xFFFF:
            values += lanes
        elif beat.tkeep == 0x00FF and beat.tlast:
            values += lanes[:1]
        elif beat.tkeep == 0x0000:
            pass
        else:
            values += lanes
            keep_error = True

    # values past the 1,024th are dropped, flags still count
    overlong = len(values) > PAGE_VALUES
    return values[:PAGE_VALUES], keep_error, overlong


def model_page(beats, order_signed):
    values, keep_error, overlong = decode_input(beats)
    return PageResult(values, bool(order_signed), keep_error, overlong)


def bit_width(dict_count):
    if dict_count <= 1:
        return 0
    return (dict_count - 1).bit_length()


def varint(number):
    encoded = bytearray()
    while number >= 0x80:
        encoded.append((number & 0x7F) | 0x80)
        number >>= 7
    encoded.append(number)
    return bytes(encoded)


def encode_index_page(ranks, width):
    """Width byte, then the RLE/bit-packing hybrid with the fixed run policy."""
    groups = [ranks[start:start + GROUP_VALUES] for start in range(0, len(ranks), GROUP_VALUES)]
    uniform = [len(set(group)) == 1 for group in groups]
    page = bytearray([width])

    g = 0
    while g < len(groups):
        start = g
        if uniform[g]:
            index = groups[g][0]
            while g < len(groups) and uniform[g] and groups[g][0] == index:
                g += 1
            count = sum(len(group) for group in groups[start:g])
            page += varint(count << 1)
            page += index.to_bytes((width + 7) // 8, "little")
        else:
            while g < len(groups) and not uniform[g]:
                g += 1
            packed = 0
            position = 0
            for group in groups[start:g]:
                for index in group + [0] * (GROUP_VALUES - len(group)):
                    packed |= index << (position * width)
                    position += 1
            page += varint(((g - start) << 1) | 1)
            page += packed.to_bytes((g - start) * width, "little")
    return bytes(page)


def dictionary_beats(dictionary):
    if not dictionary:
        return [OutputBeat(0, 1, 0x0000, 0)]
    beats = []
    for start in range(0, len(dictionary), 2):
        last = start + 2 >= len(dictionary)
        pair = dictionary[start:start + 2]
        if len(pair) == 2:
            beats.append(OutputBeat(0, int(last), 0xFFFF, (pair[1] << 64) | pair[0]))
        else:
            beats.append(OutputBeat(0, 1, 0x00FF, pair[0]))
    return beats


def index_beats(page):
    beats = []
    for start in range(0, len(page), BEAT_BYTES):
        chunk = page[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(page)
        beats.append(OutputBeat(1, int(last), (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))
    return beats


def input_beats(values, filler=0):
    """Beats of a well-formed page, with filler in the lanes that carry no value."""
    beats = []
    for start in range(0, len(values), 2):
        pair = values[start:start + 2]
        last = int(start + 2 >= len(values))
        if len(pair) == 2:
            beats.append(InputBeat(last, 0xFFFF, (pair[1] << 64) | pair[0]))
        else:
            beats.append(InputBeat(last, 0x00FF, pair[0] | (filler << 64)))
    if not beats:
        beats.append(InputBeat(1, 0x0000, filler))
    return beats
