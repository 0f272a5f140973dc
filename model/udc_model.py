"""Reference model of udc_remap"""

from collections import Counter
from dataclasses import dataclass, field

TAP_OFFSETS = [(0, 0), (0, 1), (1, 0), (1, 1), (-1, 0), (2, 1), (0, -1), (1, 2),
               (-1, 1), (2, 0), (1, -1), (0, 2), (-1, -1), (2, 2), (-1, 2), (2, -1)]
DIRECTION_STEPS = [(0, 1), (-1, 2), (-1, 1), (-2, 1), (1, 0), (2, 1), (1, 1), (1, 2)]
CENTRE_POINTS = [(1, 1), (1, 2), (2, 1), (2, 2)]

CTRL, FORMAT, STATUS = 0x000, 0x004, 0x008
TBL_ADDR, TBL_WDATA0, TBL_WDATA1, TBL_CMD = 0x010, 0x014, 0x018, 0x01C
TBL_RDATA0, TBL_RDATA1 = 0x020, 0x024
REGISTER_OFFSETS = (CTRL, FORMAT, STATUS, TBL_ADDR, TBL_WDATA0, TBL_WDATA1, TBL_CMD, TBL_RDATA0, TBL_RDATA1)

FORMAT_RESET = 0x41FF00FF
FORMAT_MASK = 0x71FF00FF
CTRL_MASK = 0x3
TBL_ADDR_MASK = 0x31FF

TBL_BUSY, TBL_ERROR, PIX_RESET = 1 << 0, 1 << 1, 1 << 2
SHORT_LINE, LONG_LINE, BROKEN_FRAME = 1 << 8, 1 << 9, 1 << 10

TABLE_TILE, TABLE_OUTLINE, TABLE_COEF_0, TABLE_COEF_1 = 0, 1, 2, 3
TABLE_WIDTH = {TABLE_TILE: 48, TABLE_OUTLINE: 32, TABLE_COEF_0: 64, TABLE_COEF_1: 64}
TABLE_ENTRIES = 512


class UndefinedData(Exception):
    """An emitter or a row needs a memory word whose content the specification leaves open."""


class TileRuleBroken(Exception):
    """A tile row whose offsets decrease or reach P, for which the interface defines no result."""


def coefficient_width(taps):
    return 10 if taps <= 12 else 128 // taps


def sat(value, low, high):
    return max(low, min(high, value))


def channel(pixel, colour):
    return (pixel >> (10 * (2 - colour))) & 0x3FF


def luma(pixel):
    return (channel(pixel, 0) + 2 * channel(pixel, 1) + channel(pixel, 2)) >> 2


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Config:
    enable: int
    bank: int
    line_beats: int
    frame_lines: int
    tile_shift: int

    @classmethod
    def from_registers(cls, ctrl, fmt):
        return cls(enable=ctrl & 1, bank=(ctrl >> 1) & 1, line_beats=(fmt & 0xFF) + 1,
                   frame_lines=((fmt >> 16) & 0x1FF) + 1, tile_shift=(fmt >> 28) & 7)

    @property
    def columns(self):
        return 2 * self.line_beats


@dataclass(frozen=True)
class TileEntry:
    offset: int
    phase_x: int
    phase_y: int
    colour: int
    gain: int
    alpha: int

    @classmethod
    def unpack(cls, word):
        return cls(offset=word & 0x3F, phase_x=(word >> 6) & 3, phase_y=(word >> 8) & 3,
                   colour=(word >> 10) & 3, gain=(word >> 12) & 0x3FF, alpha=(word >> 22) & 0xFF)

    def pack(self):
        return (self.offset | self.phase_x << 6 | self.phase_y << 8 | self.colour << 10
                | self.gain << 12 | self.alpha << 22)


@dataclass(frozen=True)
class Outline:
    first: int
    last: int
    start: int
    pairs_m1: int

    @classmethod
    def unpack(cls, word):
        return cls(first=word & 0x1FF, last=(word >> 9) & 0x1FF, start=(word >> 18) & 0xFF,
                   pairs_m1=(word >> 26) & 0x3F)

    def pack(self):
        return self.first | self.last << 9 | self.start << 18 | self.pairs_m1 << 26


@dataclass
class Emitter:
    row: int
    column: int
    index: int
    colour: int
    direction: int
    values: tuple

    def word(self, lane):
        return (self.index & 0xFFF) << 12 | self.colour << 10 | self.values[lane]


def completing_read(column, line_beats):
    return min((column + 2) // 2, line_beats - 1)


def meets_lattice_rule(columns, line_beats):
    count = Counter(completing_read(x, line_beats) for x in columns)
    return all(count[j] + count[j + 1] <= 4 for j in range(line_beats))


def generate_row(tile, outline_word, line_beats, tile_shift):
    """(column, tile entry) of each emitter of a lattice row, in generation order."""
    outline = Outline.unpack(outline_word)
    if outline.first > outline.last:
        return []
    period = 1 << tile_shift
    end = min(outline.last, 2 * line_beats - 1)
    entries = [(2 * outline.start + i) % TABLE_ENTRIES for i in range(2 * (outline.pairs_m1 + 1))]
    base = outline.first & ~(period - 1)
    emitters = []
    offsets = []
    for number in entries:
        if tile[number] is None:
            raise UndefinedData(f"tile entry {number} was never written")
        offsets.append(TileEntry.unpack(tile[number]).offset)
    if offsets != sorted(offsets) or max(offsets) >= period:
        raise TileRuleBroken(f"tile row from entry {entries[0]} has offsets {offsets} with P = {period}")

    # A repetition that starts past the end holds no emitter; this also ends rows of colour 3 only.
    repetition = base
    while repetition <= end:
        for number in entries:
            if tile[number] is None:
                raise UndefinedData(f"tile entry {number} was never written")
            entry = TileEntry.unpack(tile[number])
            if entry.colour == 3:
                continue
            x = repetition + entry.offset
            if x < outline.first:
                continue
            if x > end:
                return emitters
            emitters.append((x, number))
        repetition += period
    return emitters


class Window:
    """Pixels of one frame as a row's sweep reads them, with the edges replicated."""

    def __init__(self, buffers, line_buffer, config):
        self.buffers = buffers
        self.line_buffer = line_buffer
        self.config = config

    def pixel(self, row, column):
        row = sat(row, 0, self.config.frame_lines - 1)
        column = sat(column, 0, self.config.columns - 1)
        buffer = self.line_buffer[row]
        word = self.buffers[buffer][column >> 1]
        if word is None:
            raise UndefinedData(f"row {row} column {column} (buffer {buffer}) holds no defined data")
        return (word >> (30 * (column & 1))) & 0x3FFFFFFF


def direction_of(window, row, column):
    lumas = [[luma(window.pixel(row - 1 + y, column - 1 + x)) for x in range(4)] for y in range(4)]
    sums = []
    for step_y, step_x in DIRECTION_STEPS:
        total = 0
        for p_y, p_x in CENTRE_POINTS:
            q_y, q_x = p_y + step_y, p_x + step_x
            if not (0 <= q_y <= 3 and 0 <= q_x <= 3):
                q_y, q_x = p_y - step_y, p_x - step_x
            total += abs(lumas[p_y][p_x] - lumas[q_y][q_x])
        sums.append(total)
    return sums.index(min(sums))


def emitter_value(window, row, column, entry, coefficient_word, taps):
    width = coefficient_width(taps)
    total = 0
    for t in range(taps):
        d_y, d_x = TAP_OFFSETS[t]
        tap = channel(window.pixel(row + d_y, column + d_x), entry.colour)
        coefficient = signed((coefficient_word >> (width * t)) & ((1 << width) - 1), width)
        total += tap * coefficient

    kernel = sat(total >> (width - 2), -2048, 2047)
    gained = sat((kernel * entry.gain) >> 8, -2048, 2047)
    nearest = channel(window.pixel(row + (entry.phase_y >= 2), column + (entry.phase_x >= 2)), entry.colour)
    blended = (gained * (256 - entry.alpha) + nearest * entry.alpha) >> 8
    return sat(blended, 0, 1023)


@dataclass
class Frame:
    config: object
    processed: bool
    line: int = 0
    beat: int = 0
    line_buffer: list = field(default_factory=list)
    complete: bool = False
    rows_started: int = 0


class Remapper:
    """The block as its ports and registers show it, with time left out.

    Each call is one event in the order the testbench makes them happen. A table
    access takes effect at its TBL_CMD write and a configuration write at once;
    the scenario keeps the spacing that makes this exact.
    """

    def __init__(self, taps=8):
        self.taps = taps
        self.tables = {table: [None] * TABLE_ENTRIES for table in TABLE_WIDTH}
        self.buffers = [[None] * 256 for _ in range(5)]
        self.emitters = []
        self.direction_count = Counter()
        self.saturations = Counter()
        self.apb_reset()
        self.pixel_reset()

    # APB domain

    def apb_reset(self):
        self.ctrl = 0
        self.fmt = FORMAT_RESET
        self.tbl_addr = 0
        self.wdata = [0, 0]
        self.rdata = [0, 0]
        self.tbl_error = 0
        self.tbl_error_known = True
        self.config = Config.from_registers(self.ctrl, self.fmt)
        self.flags = 0

    def status(self):
        """Expected STATUS value and the mask of the bits that are defined."""
        mask = 0xFFFFFFFF if self.tbl_error_known else 0xFFFFFFFF & ~TBL_ERROR
        return (self.flags | (self.tbl_error if self.tbl_error_known else 0)), mask

    def apb_read(self, address):
        address &= 0xFFC
        if address not in REGISTER_OFFSETS:
            return 0, 1
        if address in (TBL_RDATA0, TBL_RDATA1) and None in self.rdata:
            raise UndefinedData("TBL_RDATA read after a read whose data is open")
        value = {CTRL: self.ctrl, FORMAT: self.fmt, STATUS: self.status()[0], TBL_ADDR: self.tbl_addr,
                 TBL_WDATA0: self.wdata[0], TBL_WDATA1: self.wdata[1], TBL_CMD: 0,
                 TBL_RDATA0: self.rdata[0], TBL_RDATA1: self.rdata[1]}[address]
        return value, 0

    def apb_write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address not in REGISTER_OFFSETS:
            return 1
        if address == CTRL:
            self.ctrl = data & CTRL_MASK
            self._configure()
        elif address == FORMAT:
            self.fmt = data & FORMAT_MASK
            self._configure()
        elif address == TBL_ADDR:
            self.tbl_addr = data & TBL_ADDR_MASK
        elif address in (TBL_WDATA0, TBL_WDATA1):
            self.wdata[(address - TBL_WDATA0) // 4] = data
        elif address == TBL_CMD:
            if data not in (1, 2):
                return 1
            self._table_access(data == 1)
        return 0

    def _configure(self):
        self.config = Config.from_registers(self.ctrl, self.fmt)
        if not self.config.enable:
            self.flags = 0

    def _table_access(self, write):
        table = (self.tbl_addr >> 12) & 3
        index = self.tbl_addr & 0x1FF
        mask = (1 << TABLE_WIDTH[table]) - 1
        if write:
            self.tables[table][index] = (self.wdata[1] << 32 | self.wdata[0]) & mask
        else:
            value = self.tables[table][index]
            if value is None:
                raise UndefinedData(f"table {table} entry {index} read before it was written")
            self.rdata = [value & 0xFFFFFFFF, value >> 32]

    def table_entry(self, table, index):
        return self.tables[table][index]

    def mark_error_unknown(self):
        self.tbl_error_known = False

    def mark_read_data_unknown(self):
        self.rdata = [None, None]

    # pixel domain

    def pixel_reset(self, open_words=4):
        """Returns the number of emitters of all rows that had started; any prefix of the rest may be lost.

        The last open_words words accepted before the reset may or may not have reached the buffer.
        """
        for buffer, address in getattr(self, "recent_writes", [])[-open_words:]:
            self.buffers[buffer][address] = None
        self.frame = None
        self.lines_written = 0
        self.flags = 0
        self.recent_writes = []
        return len(self.emitters)

    def _set_flag(self, flag):
        if self.config.enable:
            self.flags |= flag

    def beat(self, data, sof=False, eol=False):
        if sof:
            if self.frame is not None and not self.frame.complete and self.frame.processed:
                self._set_flag(BROKEN_FRAME)
            self.frame = Frame(config=self.config, processed=bool(self.config.enable))
        frame = self.frame
        if frame is None or frame.complete or not frame.processed:
            return
        config = frame.config

        if frame.beat == 0:
            frame.line_buffer.append(self.lines_written % 5)
            if frame.line >= 3:
                self._sweep(frame, frame.line - 3)
        if frame.beat < config.line_beats:
            self.buffers[frame.line_buffer[frame.line]][frame.beat] = data
            self.recent_writes = self.recent_writes[-7:] + [(frame.line_buffer[frame.line], frame.beat)]
        else:
            self._set_flag(LONG_LINE)
        frame.beat += 1

        if eol:
            if frame.beat < config.line_beats:
                self._set_flag(SHORT_LINE)
            self.lines_written += 1
            frame.line += 1
            frame.beat = 0
            if frame.line == config.frame_lines:
                frame.complete = True
                for row in range(max(0, config.frame_lines - 3), config.frame_lines):
                    self._sweep(frame, row)

    def _sweep(self, frame, row):
        frame.rows_started = row + 1
        outline = self.tables[TABLE_OUTLINE][row]
        if outline is None:
            raise UndefinedData(f"outline entry {row} was never written")
        config = frame.config
        window = Window(self.buffers, frame.line_buffer, config)
        for index, (column, number) in enumerate(generate_row(self.tables[TABLE_TILE], outline,
                                                               config.line_beats, config.tile_shift)):
            entry = TileEntry.unpack(self.tables[TABLE_TILE][number])
            direction = direction_of(window, row, column)
            address = (config.bank << 7 | direction << 4 | entry.phase_y << 2 | entry.phase_x) << 1
            values = []
            for table in (TABLE_COEF_0, TABLE_COEF_1):
                low, high = self.tables[table][address], self.tables[table][address + 1]
                if low is None or high is None:
                    raise UndefinedData(f"coefficient table {table} entry {address >> 1} was never written")
                values.append(emitter_value(window, row, column, entry, high << 64 | low, self.taps))
            self.direction_count[direction] += 1
            self.saturations[values[0] in (0, 1023)] += 1
            self.emitters.append(Emitter(row, column, index, entry.colour, direction, tuple(values)))

    def row_columns(self, row, config=None):
        """Columns of a lattice row under a configuration, for the lattice rule."""
        config = config or self.config
        return [x for x, _ in generate_row(self.tables[TABLE_TILE], self.tables[TABLE_OUTLINE][row],
                                           config.line_beats, config.tile_shift)]

    def frame_meets_lattice_rule(self, config=None):
        config = config or self.config
        return all(meets_lattice_rule(self.row_columns(row, config), config.line_beats)
                   for row in range(config.frame_lines))
