"""Reference model of the beaumaris cell fabric interface at frame, cell and slot level."""

N_FQ = 64
BEST_EFFORT_CLASSES = 4
CELL_PAYLOAD = 56
MAX_PAYLOAD = 1536
SLOT_TICKS = 128
SLOTS = 512
LINKS = 4
LEAD = 4
FRAMING = 0xB
FRAMING_BROKEN = 0x4
ID_REGISTER = 0xBEA00001


# Flows and queues

def is_scheduled(flow):
    return flow < N_FQ


def ingress_queue(flow):
    if is_scheduled(flow):
        return flow
    return N_FQ + (flow & 3)


# Frames

class Frame:
    """One host frame: flow ID byte then payload bytes."""

    def __init__(self, ident, flow, payload, group=0, gap=1, tagged=True):
        self.ident = ident
        self.flow = flow
        self.payload = bytes(payload)
        self.group = group
        self.gap = gap
        self.tagged = tagged

    def fate(self):
        """0: delivered, 1: discarded (no payload), 2: cut at ingress (too long)."""
        if len(self.payload) == 0:
            return 1
        if len(self.payload) > MAX_PAYLOAD:
            return 2
        return 0

    def cell_count(self):
        carried = min(len(self.payload), MAX_PAYLOAD)
        return (carried + CELL_PAYLOAD - 1) // CELL_PAYLOAD


def tagged_payload(ident, flow, length, rng):
    """Payload whose every 56-byte chunk starts with frame ID, chunk index and flow."""
    data = bytearray(rng.randrange(256) for _ in range(length))
    for start in range(0, length, CELL_PAYLOAD):
        tag = [(ident >> 8) & 0xFF, ident & 0xFF, (start // CELL_PAYLOAD) & 0xFF, flow]
        for k, value in enumerate(tag):
            if start + k < length:
                data[start + k] = value
    return bytes(data)


# Cells

class Cell:
    def __init__(self, flow, seq, first, last, abort, stamp, stamp_valid, payload):
        self.flow = flow
        self.seq = seq & 0xFF
        self.first = first
        self.last = last
        self.abort = abort
        self.stamp = stamp & 0xFFFFFFFF
        self.stamp_valid = stamp_valid
        self.payload = bytes(payload)

    def header(self):
        word = FRAMING << 60
        word |= self.seq << 52
        word |= self.flow << 44
        word |= 1 << 43
        word |= int(self.first) << 42
        word |= int(self.last) << 41
        word |= int(self.abort) << 40
        word |= int(not is_scheduled(self.flow)) << 39
        word |= int(self.stamp_valid) << 38
        word |= len(self.payload) << 32
        word |= self.stamp
        return word

    def words(self):
        padded = self.payload + bytes(CELL_PAYLOAD - len(self.payload))
        body = [int.from_bytes(padded[8 * w:8 * w + 8], "big") for w in range(7)]
        return [self.header()] + body


def idle_cell_words():
    return [FRAMING << 60] + [0] * 7


def segment(frame, seq, stamp, stamp_valid):
    """Cells of one frame as the ingress side cuts them; returns (cells, next sequence number)."""
    if frame.fate() == 1:
        return [], seq
    carried = frame.payload[:MAX_PAYLOAD]
    chunks = [carried[k:k + CELL_PAYLOAD] for k in range(0, len(carried), CELL_PAYLOAD)]
    cells = []
    for index, chunk in enumerate(chunks):
        last = index == len(chunks) - 1
        abort = last and frame.fate() == 2
        cells.append(Cell(frame.flow, seq, index == 0, last, abort, stamp, stamp_valid, chunk))
        seq = (seq + 1) & 0xFF
    return cells, seq


# Link framing and scrambler (x^58 + x^39 + 1, self-synchronous, MSB of each nibble first)

class Scrambler:
    def __init__(self, state=0):
        self.state = state

    def nibble(self, value):
        out = 0
        for bit in range(3, -1, -1):
            data = (value >> bit) & 1
            scrambled = data ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)
            self.state = ((self.state << 1) | scrambled) & ((1 << 58) - 1)
            out = (out << 1) | scrambled
        return out


class Descrambler:
    def __init__(self, state=0):
        self.state = state

    def nibble(self, value):
        out = 0
        for bit in range(3, -1, -1):
            received = (value >> bit) & 1
            data = received ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)
            self.state = ((self.state << 1) | received) & ((1 << 58) - 1)
            out = (out << 1) | data
        return out


def cell_nibbles(words):
    nibbles = []
    for word in words:
        for k in range(15, -1, -1):
            nibbles.append((word >> (4 * k)) & 0xF)
    return nibbles


def transmit(cells_words, scrambler):
    """Nibble stream of whole cells: framing nibble as is, the other 127 scrambled."""
    stream = []
    for words in cells_words:
        nibbles = cell_nibbles(words)
        stream.append(nibbles[0])
        stream.extend(scrambler.nibble(n) for n in nibbles[1:])
    return stream


# Calendar

class Calendar:
    """Operating and shadow copies; a swap armed over SPI happens at the engine's wrap."""

    def __init__(self, fill=0):
        self.copies = [[fill] * SLOTS, [fill] * SLOTS]
        self.operating = 0
        self.swap_armed = False

    def write_shadow(self, slot, entry):
        self.copies[1 - self.operating][slot] = entry & 0xFFFFFFFF

    def read_shadow(self, slot):
        return self.copies[1 - self.operating][slot]

    def engine_wrap(self):
        if self.swap_armed:
            self.operating = 1 - self.operating
            self.swap_armed = False

    def owner(self, slot, link, copy=None):
        """Scheduled flow that owns a link slot, or None for an idle slot."""
        if copy is None:
            copy = self.operating
        byte = (self.copies[copy][slot] >> (8 * link)) & 0xFF
        if byte & 0x80 and (byte & 0x7F) < N_FQ:
            return byte & 0x7F
        return None


def calendar_entry(owners):
    """Entry from a list of four owners (flow or None), link 0 first."""
    entry = 0
    for link, flow in enumerate(owners):
        if flow is not None:
            entry |= (0x80 | flow) << (8 * link)
    return entry


class SlotScheduler:
    """One entry per slot: scheduled flows in their own slots, best effort round-robin in idle ones."""

    def __init__(self, calendar):
        self.calendar = calendar
        self.queues = {}
        self.spray_link = 0
        self.spray_class = 0

    def enqueue(self, cell):
        self.queues.setdefault(ingress_queue(cell.flow), []).append(cell)

    def slot(self, slot):
        sent = [None] * LINKS
        for link in range(LINKS):
            owner = self.calendar.owner(slot, link)
            if owner is not None and self.queues.get(owner):
                sent[link] = self.queues[owner].pop(0)
        for k in range(LINKS):
            link = (self.spray_link + k) % LINKS
            if sent[link] is not None:
                continue
            for c in range(BEST_EFFORT_CLASSES):
                queue = N_FQ + (self.spray_class + c) % BEST_EFFORT_CLASSES
                if self.queues.get(queue):
                    sent[link] = self.queues[queue].pop(0)
                    self.spray_class = (queue - N_FQ + 1) % BEST_EFFORT_CLASSES
                    break
        self.spray_link = (self.spray_link + 1) % LINKS
        return sent


def spray_entry(counts, pointer, idle_links=LINKS):
    """Cells per best-effort class that one entry's idle links take, and the class pointer after it.

    The offer sequence starts at the class pointer: one cell of every class that has one, then a
    second of every class that has two, and so on. The idle links take the sequence in order,
    and the pointer moves to the class after the last one served.
    """
    taken = [0] * BEST_EFFORT_CLASSES
    served = 0
    last = None
    for row in range(LINKS):
        for k in range(BEST_EFFORT_CLASSES):
            class_index = (pointer + k) % BEST_EFFORT_CLASSES
            if counts[class_index] > row and served < idle_links:
                taken[class_index] += 1
                served += 1
                last = class_index
    if last is not None:
        pointer = (last + 1) % BEST_EFFORT_CLASSES
    return taken, pointer


def spray_group(counts, pointer, idle_links=LINKS):
    """Entries that spray a group of queued cells with nothing else arriving."""
    left = list(counts)
    entries = []
    while sum(left) > 0:
        taken, pointer = spray_entry(left, pointer, idle_links)
        entries.append(taken)
        left = [c - t for c, t in zip(left, taken)]
    return entries, pointer


# Release rule (egress)

def released(fabric_time, time_valid, stamp, stamp_valid, offset):
    """A frame may leave once its release time is not in the future (wrap-safe)."""
    if not time_valid or not stamp_valid:
        return True
    due = (stamp + offset) & 0xFFFFFFFF
    return ((fabric_time - due) & 0xFFFFFFFF) < (1 << 31)


def fabric_time(cycle, slot, tick):
    return ((cycle & 0xFFFF) << 16) | ((slot & 0x1FF) << 7) | (tick & 0x7F)


# Frames out at the host port

def expected_output(frames):
    """Frames that leave the host port, in order per flow."""
    per_flow = {}
    for frame in frames:
        if frame.fate() == 0:
            per_flow.setdefault(frame.flow, []).append(frame.ident)
    return per_flow


# Host port limits. Frames of fewer than SHORT_RUN_BYTES payload bytes arrive at line rate
# faster than the segmenter writes their cells (eight buffer words each, after the transmit
# fetch's reads), so only the 32-entry receive queue absorbs a run of them: a run of
# SHORT_RUN_FRAMES is taken whole, and the last first byte of it waits at most
# STAMP_QUEUE_TICKS before it is stamped. On transmit, the next frame's place in the bank is read
# from the last header of the frame before, so a one-cell frame of fewer than SHORT_FRAME_BYTES
# does not cover that read; the next frame then starts within CELL_CYCLES of its start, the
# rate at which the four links deliver cells.
RECEIVE_QUEUE_ENTRIES = 32
SHORT_RUN_BYTES = 10
SHORT_RUN_FRAMES = 6
STAMP_QUEUE_TICKS = 45
SHORT_FRAME_BYTES = 30
CELL_CYCLES = 32


def host_start_window(previous_length):
    """Cycles from the start of one frame at the host transmit port to the start of the next ready one."""
    shortest = previous_length + 2
    if previous_length < SHORT_FRAME_BYTES:
        return shortest, CELL_CYCLES
    return shortest, shortest


def run_taken_whole(lengths):
    """A line-rate run of frames that the host receive port takes whole."""
    short = [length for length in lengths if length < SHORT_RUN_BYTES]
    return len(short) <= SHORT_RUN_FRAMES or len(short) < len(lengths)


def line_rate_share(frames):
    """Share of host line rate that back-to-back frames occupy: (ID + payload) / (ID + payload + gap)."""
    busy = sum(1 + len(f.payload) for f in frames)
    total = busy + sum(f.gap for f in frames)
    return busy / total
