"""Reference model of one Swingle-FRE channel and of the stream that merges four of them."""

ROW_WORDS = 16
WORD_BITS = 64
COLUMNS = ROW_WORDS * WORD_BITS
ROW_MOD = 1 << 14
COUNT_MAX = (1 << 14) - 1
LIST_DEPTH = 256


def runs_of(bits, width=COLUMNS):
    """Maximal runs of ones in an integer bit vector, as (start, end) column pairs."""
    runs = []
    col = 0
    while col < width:
        if (bits >> col) & 1:
            start = col
            while col < width and (bits >> col) & 1:
                col += 1
            runs.append((start, col - 1))
        else:
            col += 1
    return runs


def fragments(word):
    """Runs of ones inside one 64-bit word."""
    return len(runs_of(word, WORD_BITS))


def pack_rect(first, last, start, end, count):
    """The 62-bit rect_data word."""
    return (first << 48) | (last << 34) | (start << 24) | (end << 14) | count


def unpack_rect(word):
    return ((word >> 48) & 0x3FFF, (word >> 34) & 0x3FFF, (word >> 24) & 0x3FF,
            (word >> 14) & 0x3FF, word & 0x3FFF)


class Rect:
    __slots__ = ("start", "end", "first", "count")

    def __init__(self, start, end, first, count):
        self.start = start
        self.end = end
        self.first = first
        self.count = count


class Channel:
    """One channel, word by word. Closed rectangles collect in self.closed as packed rect_data, and self.cycles
    counts the input cycles of words offered back to back while the rest of the channel keeps up."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.cycles = 0
        self.closed = []
        self.active = []
        self.prev_row = None
        self.capture_en = 1
        self.dropped_words = 0
        self.full_rows = 0
        self.lane_stalls = 0
        self.list_full = False
        self.reset()

    # INPUT FRAMING

    def reset(self):
        """rst_n, or the restart after BIST: state is lost, words drop until a row start."""
        self.active = []
        self.prev_row = None
        self.row_open = False
        self.row_captured = False
        self.row_index = 0
        self.row_bits = 0
        self.row_words = 0
        self.pending_flushes = 0
        self.loaded_extra = None
        self.stall_left = 0

    def word(self, data, row=0, row_start=False):
        unfinished = self.row_open and self.row_captured and self.row_words < ROW_WORDS
        if row_start:
            present = bool(self.capture_en)
            kept = present or unfinished
        else:
            present = kept = unfinished
        extra = max(0, (fragments(data) + self.lanes - 1) // self.lanes - 1) if present else 0
        self._take(kept, extra)

        if row_start:
            self._end_row()
            self.row_open = True
            self.row_captured = bool(self.capture_en)
            self.row_index = row % ROW_MOD
            self.row_bits = 0
            self.row_words = 0
        if not self.row_open:
            self.dropped_words += 1
            return
        if not self.row_captured:
            return
        if self.row_words >= ROW_WORDS:
            self.dropped_words += 1
            return
        self.lane_stalls += extra
        self.row_bits |= data << (WORD_BITS * self.row_words)
        self.row_words += 1
        if self.row_words == ROW_WORDS:
            self._process_row()

    # INPUT TIMING
    # A kept word enters the extractor's first stage and moves on to the lanes in the next cycle that does
    # not stall. There it stalls the extractor for its extra cycles, in which only dropped words are taken.

    def _take(self, kept, extra):
        while True:
            self.cycles += 1
            stalled = self.stall_left > 0
            taken = not kept or not stalled
            if stalled:
                self.stall_left -= 1
            else:
                self.stall_left = self.loaded_extra or 0
                self.loaded_extra = extra if kept else None
            if taken:
                return

    def flush(self, end_row=False):
        """A flush command. With end_row the open row ends first and later words drop."""
        if end_row:
            self._end_row()
            self.row_open = False
        if self.row_open and self.row_captured and self.row_words < ROW_WORDS:
            self.pending_flushes += 1
        else:
            self._flush()

    def clear_counters(self):
        self.dropped_words = 0
        self.full_rows = 0
        self.lane_stalls = 0
        self.list_full = False

    def _end_row(self):
        if self.row_open and self.row_captured and self.row_words < ROW_WORDS:
            self._process_row()
        self.row_open = False

    def _process_row(self):
        self.row_words = ROW_WORDS
        self.merge_row(self.row_index, runs_of(self.row_bits))
        while self.pending_flushes:
            self.pending_flushes -= 1
            self._flush()

    def _flush(self):
        for rect in self.active:
            self._close(rect.first, self.prev_row, rect.start, rect.end, rect.count)
        self.active = []
        self.prev_row = None

    # MERGE

    def _close(self, first, last, start, end, count):
        self.closed.append(pack_rect(first, last, start, end, count))

    def merge_row(self, row, runs):
        """One row against the active list, step by step in column order, as the merge engine does."""
        prev = self.prev_row
        old = self.active
        if prev is not None and row != (prev + 1) % ROW_MOD:
            for rect in old:
                self._close(rect.first, prev, rect.start, rect.end, rect.count)
            old = []
        new = []
        refused = False

        def write(rect):
            nonlocal refused
            if len(new) < LIST_DEPTH:
                new.append(rect)
            else:
                refused = True
                self._close(rect.first, row, rect.start, rect.end, rect.count)

        # group state: joined rectangles, held run, run count, column reach of each kind
        group = None

        def finish(g):
            if g is None:
                return
            if g["runs"] == 0:
                acc = g["acc"]
                self._close(acc.first, prev, acc.start, acc.end, acc.count)
            elif g["runs"] == 1:
                run = g["held"]
                length = run[1] - run[0] + 1
                acc = g["acc"]
                if acc is None:
                    write(Rect(run[0], run[1], row, length))
                else:
                    write(Rect(min(acc.start, run[0]), max(acc.end, run[1]), acc.first,
                               min(COUNT_MAX, acc.count + length)))
            else:
                run = g["held"]
                write(Rect(run[0], run[1], row, run[1] - run[0] + 1))
                acc = g["acc"]
                self._close(acc.first, prev, acc.start, acc.end, acc.count)

        i = 0
        j = 0
        while i < len(runs) or j < len(old):
            take_run = j >= len(old) or (i < len(runs) and runs[i][0] <= old[j].start)
            if take_run:
                run = runs[i]
                i += 1
                if group is not None and group["acc"] is not None and run[0] <= group["rect_reach"]:
                    group["runs"] += 1
                    if group["runs"] >= 2:
                        held = group["held"]
                        write(Rect(held[0], held[1], row, held[1] - held[0] + 1))
                    group["held"] = run
                    group["run_reach"] = max(group["run_reach"], run[1])
                else:
                    finish(group)
                    group = {"acc": None, "held": run, "runs": 1,
                             "run_reach": run[1], "rect_reach": -1}
            else:
                rect = old[j]
                j += 1
                if group is not None and group["runs"] > 0 and rect.start <= group["run_reach"]:
                    acc = group["acc"]
                    if acc is None:
                        group["acc"] = Rect(rect.start, rect.end, rect.first, rect.count)
                    else:
                        group["acc"] = Rect(min(acc.start, rect.start), max(acc.end, rect.end),
                                            _earlier(acc.first, rect.first, row),
                                            min(COUNT_MAX, acc.count + rect.count))
                    group["rect_reach"] = max(group["rect_reach"], rect.end)
                else:
                    finish(group)
                    group = {"acc": Rect(rect.start, rect.end, rect.first, rect.count),
                             "held": None, "runs": 0, "run_reach": -1, "rect_reach": rect.end}
        finish(group)

        if refused:
            self.full_rows += 1
            self.list_full = True
        self.active = new
        self.prev_row = row


def _earlier(a, b, row):
    """The earlier of two first rows, both at most row, counted back from row modulo 16,384."""
    return a if (row - a) % ROW_MOD >= (row - b) % ROW_MOD else b


def stream_words(channel_lists):
    """Stream words per channel, {channel: [64-bit words]}, in each channel's own order."""
    return {n: [(n << 62) | rect for rect in rects] for n, rects in enumerate(channel_lists)}
