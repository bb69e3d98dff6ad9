"""Reference model of the Realgar-MSU fragment store."""

from dataclasses import dataclass, field

PIXELS = 1024
SLOTS = 2048
GROUPS = 64
GROUP_PIXELS = 16
POINTER_BANKS = 16
POINTER_DEPTH = 64
COLOR_BANKS = 8
COLOR_DEPTH = 256
BEAT_WORDS = 8
WORD_MASK = 0xFFFFFFFF

# Completion status codes
STATUS_DONE = 0
STATUS_OVERFLOW = 1
STATUS_FORMAT_ERROR = 2
STATUS_MISMATCH = 3
STATUS_REFUSED = 4

# Command operations
OPERATION_SPILL = 1
OPERATION_REFILL = 2

# Back-end request operation bits, [299:296] of the request
READ_ENTRY = 1
READ_SLOT = 2
WRITE_ENTRY = 4
WRITE_SLOT = 8

REQUEST_LANE_BITS = 74
RESPONSE_LANE_BITS = 53


# Pixels and maps

def pixel_number(x, y):
    return 32 * y + x


def pixel_xy(pixel):
    return pixel & 31, pixel >> 5


def pointer_bank(pixel):
    x, y = pixel_xy(pixel)
    return (((x >> 2) & 3) ^ (y & 3)) << 2 | (x & 3)


def pointer_address(pixel):
    x, y = pixel_xy(pixel)
    return (y << 1) | (x >> 4)


def color_bank(slot):
    return (slot & 7) ^ (((slot >> 3) & 1) << 2)


def color_address(slot):
    return (slot >> 3) & 0xFF


def plain_color_bank(slot):
    """Bank map without the XOR, kept to show the gather case it fixes."""
    return slot & 7


def group_pixels(group):
    y = group >> 1
    x0 = 16 * (group & 1)
    return [pixel_number(x0 + i, y) for i in range(GROUP_PIXELS)]


# Entries and descriptors

def pack_entry(count, base, indices):
    value = (count & 3) | (base & 0x7FF) << 2
    for sample, index in enumerate(indices):
        value |= (index & 3) << (13 + 2 * sample)
    return value


def unpack_entry(value):
    count = value & 3
    base = (value >> 2) & 0x7FF
    indices = tuple((value >> (13 + 2 * sample)) & 3 for sample in range(4))
    return count, base, indices


def entry_colors(entry):
    return (entry & 3) + 1


def sample_slot(entry, sample):
    _, base, indices = unpack_entry(entry)
    return (base + indices[sample]) % SLOTS


def descriptor_of_entry(entry):
    """Count and sample indices; the base is not sent."""
    return (entry & 3) | ((entry >> 13) & 0xFF) << 2


def pack_descriptor(count, indices, reserved=0):
    value = count & 3
    for sample, index in enumerate(indices):
        value |= (index & 3) << (2 + 2 * sample)
    return value | (reserved & 0x3F) << 10


def entry_of_descriptor(descriptor, base):
    return (descriptor & 3) | (base & 0x7FF) << 2 | ((descriptor >> 2) & 0xFF) << 13


# Beats and words

def beats_of_words(words):
    """Packs 32-bit words into 256-bit beats; the last beat is zero-filled."""
    beats = []
    for start in range(0, len(words), BEAT_WORDS):
        beat = 0
        for position, word in enumerate(words[start:start + BEAT_WORDS]):
            beat |= (word & WORD_MASK) << (32 * position)
        beats.append(beat)
    return beats


def words_of_beats(beats):
    return [(beat >> (32 * position)) & WORD_MASK for beat in beats for position in range(BEAT_WORDS)]


def stream_beats(fragments):
    return GROUPS + (fragments + BEAT_WORDS - 1) // BEAT_WORDS


# Tile

@dataclass
class Tile:
    entries: list = field(default_factory=lambda: [0] * PIXELS)
    slots: list = field(default_factory=lambda: [0] * SLOTS)

    def fragments(self):
        return sum(entry_colors(entry) for entry in self.entries)

    def copy(self):
        return Tile(list(self.entries), list(self.slots))

    def sample_color(self, pixel, sample):
        return self.slots[sample_slot(self.entries[pixel], sample)]


# Spill

def stream_words(descriptors, colors):
    """Words of a tile stream from the 1,024 descriptors (pixel order) and the colors in stream order."""
    words = []
    color_position = 0
    for group in range(GROUPS):
        pixels = group_pixels(group)
        group_descriptors = [descriptors[pixel] for pixel in pixels]
        for k in range(BEAT_WORDS):
            words.append(group_descriptors[2 * k] | group_descriptors[2 * k + 1] << 16)
        group_colors = sum((descriptors[pixel] & 3) + 1 for pixel in pixels)
        words.extend(colors[color_position:color_position + group_colors])
        color_position += group_colors
    return words


def gathered_colors(tile):
    """Colors of the tile in stream order: group by group, pixel by pixel, slots base..base+c."""
    colors = []
    for group in range(GROUPS):
        for pixel in group_pixels(group):
            count, base, _ = unpack_entry(tile.entries[pixel])
            for offset in range(count + 1):
                colors.append(tile.slots[(base + offset) % SLOTS])
    return colors


def spill_words(tile):
    descriptors = [descriptor_of_entry(entry) for entry in tile.entries]
    return stream_words(descriptors, gathered_colors(tile))


def spill(tile):
    """Returns the beats of the tile stream and the fragment count F."""
    beats = beats_of_words(spill_words(tile))
    fragments = tile.fragments()
    assert len(beats) == stream_beats(fragments)
    return beats, fragments


# Refill

@dataclass
class RefillResult:
    tile: Tile
    beats_taken: int
    groups_parsed: int
    descriptor_sum: int
    overflow: bool
    format_error: bool
    mismatch: bool

    @property
    def status(self):
        return refill_status(self.overflow, self.format_error, self.mismatch)


def refill_status(overflow, format_error, mismatch):
    if mismatch:
        return STATUS_MISMATCH
    if format_error:
        return STATUS_FORMAT_ERROR
    if overflow:
        return STATUS_OVERFLOW
    return STATUS_DONE


def refill(beats, fragments_command, tile=None):
    """Refills a tile from a stream, the way the block does.

    The block takes exactly stream_beats(fragments_command) beats. Words past
    the end of the list count as absent: a group whose descriptors or colors
    they would hold is not parsed or not fully written, and the refill then
    reports a mismatch. Colors go to slot j (the running color index); colors
    with j >= 2048 are dropped. Bases are the running index mod 2048. Overflow
    depends on the command's F alone.
    """
    result_tile = tile.copy() if tile is not None else Tile()
    beats_taken = stream_beats(fragments_command)
    taken = list(beats[:beats_taken])
    words = words_of_beats(taken)
    format_error = False
    position = 0
    color_index = 0
    groups_parsed = 0

    for group in range(GROUPS):
        if position + BEAT_WORDS > len(words):
            break
        block = words[position:position + BEAT_WORDS]
        position += BEAT_WORDS
        descriptors = []
        for word in block:
            descriptors.append(word & 0xFFFF)
            descriptors.append(word >> 16)
        groups_parsed += 1
        for pixel, descriptor in zip(group_pixels(group), descriptors):
            if descriptor >> 10:
                format_error = True
            result_tile.entries[pixel] = entry_of_descriptor(descriptor, color_index % SLOTS)
            for _ in range((descriptor & 3) + 1):
                if position < len(words) and color_index < SLOTS:
                    result_tile.slots[color_index] = words[position]
                position += 1
                color_index += 1

    descriptor_sum = color_index
    mismatch = groups_parsed < GROUPS or descriptor_sum != fragments_command
    overflow = fragments_command > SLOTS
    return RefillResult(result_tile, beats_taken, groups_parsed, descriptor_sum,
                        overflow, format_error, mismatch)


def refill_color_writes(beats):
    """Bank writes of the color words of a well-formed stream, beat by beat.

    Returns (beat, word position, bank, address, slot) for every color word,
    computed from the word's place in the stream the way the engine does.
    """
    words = words_of_beats(beats)
    writes = []
    position = 0
    color_index = 0
    for group in range(GROUPS):
        block = words[position:position + BEAT_WORDS]
        position += BEAT_WORDS
        counts = []
        for word in block:
            counts.append((word & 3) + 1)
            counts.append(((word >> 16) & 3) + 1)
        for _ in range(sum(counts)):
            beat, word_position = divmod(position, BEAT_WORDS)
            rotation = 4 if (color_index >> 3) & 1 else 0
            writes.append((beat, word_position, word_position ^ rotation, beat - group - 1, color_index))
            position += 1
            color_index += 1
    return writes


# Commands and completions

def pack_command(operation, tag, fragments=0):
    return (operation & 0xF) | (tag & 0xFFFF) << 16 | (fragments & 0x1FFF) << 32


def unpack_command(value):
    return value & 0xF, (value >> 16) & 0xFFFF, (value >> 32) & 0x1FFF


def pack_completion(tag, fragments, status):
    return (tag & 0xFFFF) | (fragments & 0x1FFF) << 16 | (status & 7) << 29


def unpack_completion(value):
    return value & 0xFFFF, (value >> 16) & 0x1FFF, (value >> 29) & 7


# Back-end port

@dataclass
class Lane:
    pixel: int = 0
    slot: int = 0
    entry: int = 0
    color: int = 0


def pack_request(lanes, operations):
    value = 0
    for k, lane in enumerate(lanes):
        bits = (lane.pixel & 0x3FF) | (lane.slot & 0x7FF) << 10 | (lane.entry & 0x1FFFFF) << 21 | (lane.color & WORD_MASK) << 42
        value |= bits << (REQUEST_LANE_BITS * k)
    return value | (operations & 0xF) << 296


def unpack_request(value):
    lanes = []
    for k in range(4):
        bits = (value >> (REQUEST_LANE_BITS * k)) & ((1 << REQUEST_LANE_BITS) - 1)
        lanes.append(Lane(bits & 0x3FF, (bits >> 10) & 0x7FF, (bits >> 21) & 0x1FFFFF, (bits >> 42) & WORD_MASK))
    return lanes, (value >> 296) & 0xF


def pack_response(entries, colors):
    value = 0
    for k in range(4):
        value |= ((entries[k] & 0x1FFFFF) | (colors[k] & WORD_MASK) << 21) << (RESPONSE_LANE_BITS * k)
    return value


def unpack_response(value):
    entries = []
    colors = []
    for k in range(4):
        bits = (value >> (RESPONSE_LANE_BITS * k)) & ((1 << RESPONSE_LANE_BITS) - 1)
        entries.append(bits & 0x1FFFFF)
        colors.append(bits >> 21)
    return entries, colors


def lane_roles(keys, bank_of):
    """Classifies the four lanes of one access kind as active, idle or dropped.

    A lane repeating a lower lane's key is idle. A lane whose bank a lower lane
    already uses is dropped. Returns the roles and whether any lane was dropped.
    """
    roles = []
    banks_used = set()
    for k, key in enumerate(keys):
        if key in keys[:k]:
            roles.append("idle")
        elif bank_of(key) in banks_used:
            roles.append("dropped")
        else:
            roles.append("active")
            banks_used.add(bank_of(key))
    return roles, "dropped" in roles


@dataclass
class BackendResult:
    response: object
    conflict: bool
    entry_roles: list
    slot_roles: list


def backend_request(tile, request):
    """Applies one back-end request to the tile in place.

    Reads return the values from before the request's writes. A request with
    a read bit returns a response value; a write-only request returns None.
    """
    lanes, operations = unpack_request(request)
    entry_access = bool(operations & (READ_ENTRY | WRITE_ENTRY))
    slot_access = bool(operations & (READ_SLOT | WRITE_SLOT))
    entry_roles, entry_conflict = lane_roles([lane.pixel for lane in lanes], pointer_bank)
    slot_roles, slot_conflict = lane_roles([lane.slot for lane in lanes], color_bank)
    if not entry_access:
        entry_roles, entry_conflict = ["none"] * 4, False
    if not slot_access:
        slot_roles, slot_conflict = ["none"] * 4, False

    entries = [0] * 4
    colors = [0] * 4
    for k, lane in enumerate(lanes):
        if entry_roles[k] == "active":
            if operations & READ_ENTRY:
                entries[k] = tile.entries[lane.pixel]
            if operations & WRITE_ENTRY:
                tile.entries[lane.pixel] = lane.entry
        if slot_roles[k] == "active":
            if operations & READ_SLOT:
                colors[k] = tile.slots[lane.slot]
            if operations & WRITE_SLOT:
                tile.slots[lane.slot] = lane.color

    response = None
    if operations & (READ_ENTRY | READ_SLOT):
        if not operations & READ_ENTRY:
            entries = [0] * 4
        if not operations & READ_SLOT:
            colors = [0] * 4
        response = pack_response(entries, colors)
    return BackendResult(response, entry_conflict or slot_conflict, entry_roles, slot_roles)


# Whole block, command level

@dataclass
class Block:
    tile: Tile = field(default_factory=Tile)
    errors: dict = field(default_factory=lambda: dict(conflict=False, overflow=False, format_error=False,
                                                      mismatch=False, refused=False))
    conflict_count: int = 0

    def backend(self, request):
        result = backend_request(self.tile, request)
        if result.conflict:
            self.errors["conflict"] = True
            self.conflict_count = min(self.conflict_count + 1, 0xFFFF)
        return result.response

    def command(self, value, fill_beats=()):
        """Runs one command; returns the completion and the spill beats sent."""
        operation, tag, fragments_command = unpack_command(value)
        if operation == OPERATION_SPILL:
            beats, fragments = spill(self.tile)
            return pack_completion(tag, fragments, STATUS_DONE), beats
        if operation == OPERATION_REFILL:
            result = refill(fill_beats, fragments_command, self.tile)
            self.tile = result.tile
            self.errors["overflow"] |= result.overflow
            self.errors["format_error"] |= result.format_error
            self.errors["mismatch"] |= result.mismatch
            return pack_completion(tag, fragments_command, result.status), []
        self.errors["refused"] = True
        return pack_completion(tag, 0, STATUS_REFUSED), []

    def clear_errors(self):
        for name in self.errors:
            self.errors[name] = False
        self.conflict_count = 0

    def errors_register(self):
        order = ["conflict", "overflow", "format_error", "mismatch", "refused"]
        return sum(1 << bit for bit, name in enumerate(order) if self.errors[name])


# Throughput

def cycle_bound(fragments, walk_width=16):
    """floor(1024/P + F/8 + 32), the refill limit and the spill workload limit."""
    assert walk_width in (8, 16)
    return (8 * PIXELS // walk_width + fragments + 8 * 32) // 8


def spill_gather_cycles(tile, bank_of=color_bank, window=32, read_latency=4, buffer_beats=8,
                        write_ports=False):
    """Cycle estimate of a spill's gather and output with the port never stalling.

    Each cycle the gather starts at most one read per color bank, oldest first,
    from the next `window` unread colors in stream order, and only into the
    `buffer_beats` beats after the last one sent. A color is in its beat
    `read_latency` cycles after its read. One complete beat leaves a cycle.
    Descriptors are taken as ready; the walker runs well ahead of the colors.
    With `write_ports`, a cycle also starts at most one read per word position
    and beat parity, as the assembly buffer has one write port for each.
    """
    words = spill_words(tile)
    slot_of_word = {}
    position = 0
    for group in range(GROUPS):
        position += BEAT_WORDS
        for pixel in group_pixels(group):
            count, base, _ = unpack_entry(tile.entries[pixel])
            for offset in range(count + 1):
                slot_of_word[position] = (base + offset) % SLOTS
                position += 1
    color_words = sorted(slot_of_word)
    beat_count = (len(words) + BEAT_WORDS - 1) // BEAT_WORDS
    ready_at = {}
    pending = list(color_words)
    unread = set(color_words)
    sent = 0
    cycle = 0
    while sent < beat_count:
        banks_busy = set()
        ports_busy = set()
        started = []
        for word in pending[:window]:
            if word // BEAT_WORDS >= sent + buffer_beats:
                break
            bank = bank_of(slot_of_word[word])
            port = (word % BEAT_WORDS, (word // BEAT_WORDS) % 2)
            if bank in banks_busy or (write_ports and port in ports_busy):
                continue
            banks_busy.add(bank)
            ports_busy.add(port)
            started.append(word)
            ready_at[word] = cycle + read_latency
        for word in started:
            pending.remove(word)
            unread.discard(word)
        beat_words = range(sent * BEAT_WORDS, min((sent + 1) * BEAT_WORDS, len(words)))
        if all(ready_at.get(word, -1) <= cycle for word in beat_words if word in slot_of_word) \
                and not any(word in unread for word in beat_words):
            sent += 1
        cycle += 1
    return cycle
