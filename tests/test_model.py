import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import msu_model as m


def mixed_tile(seed, fragments):
    rng = random.Random(seed)
    counts = gen_cases.random_counts(rng, fragments)
    order = list(range(m.PIXELS))
    rng.shuffle(order)
    return gen_cases.allocated_tile(rng, counts, order, rng.randrange(m.SLOTS))


def dense_copy(tile):
    """The tile a refill rebuilds: the same samples, colors in stream order from slot 0."""
    beats, fragments = m.spill(tile)
    return m.refill(beats, fragments).tile


# Maps

def test_pointer_map_covers_every_bank_and_address():
    places = {(m.pointer_bank(p), m.pointer_address(p)) for p in range(m.PIXELS)}
    assert places == {(b, a) for b in range(m.POINTER_BANKS) for a in range(m.POINTER_DEPTH)}


def test_group_is_one_address_in_all_banks():
    for group in range(m.GROUPS):
        pixels = m.group_pixels(group)
        assert {m.pointer_address(p) for p in pixels} == {group}
        assert sorted(m.pointer_bank(p) for p in pixels) == list(range(16))


def test_quads_and_spans_use_distinct_pointer_banks():
    for y in range(32):
        for x in range(32):
            if x % 2 == 0 and y % 2 == 0:
                quad = [m.pixel_number(x + dx, y + dy) for dy in range(2) for dx in range(2)]
                assert len({m.pointer_bank(p) for p in quad}) == 4
            if x % 4 == 0:
                span = [m.pixel_number(x + dx, y) for dx in range(4)]
                assert len({m.pointer_bank(p) for p in span}) == 4


def test_color_map_covers_every_bank_and_address():
    places = {(m.color_bank(s), m.color_address(s)) for s in range(m.SLOTS)}
    assert places == {(b, a) for b in range(m.COLOR_BANKS) for a in range(m.COLOR_DEPTH)}
    for start in range(0, m.SLOTS, 8):
        assert {m.color_bank(s) for s in range(start, start + 8)} == set(range(8))
    for start in range(m.SLOTS - 3):
        assert len({m.color_bank(s) for s in range(start, start + 4)}) == 4


# Formats

def test_entry_and_descriptor_fields():
    entry = m.pack_entry(2, 2046, [0, 2, 1, 2])
    assert m.unpack_entry(entry) == (2, 2046, (0, 2, 1, 2))
    assert m.sample_slot(entry, 1) == 0
    descriptor = m.descriptor_of_entry(entry)
    assert descriptor == m.pack_descriptor(2, [0, 2, 1, 2])
    assert descriptor >> 10 == 0
    assert m.entry_of_descriptor(descriptor, 2046) == entry


def test_command_and_completion_fields():
    command = m.pack_command(m.OPERATION_REFILL, 0xBEEF, 4096)
    assert command == 0x1000_BEEF_0002
    assert m.unpack_command(command) == (2, 0xBEEF, 4096)
    completion = m.pack_completion(0x1234, 1500, m.STATUS_MISMATCH)
    assert completion == (3 << 29) | (1500 << 16) | 0x1234


# Stream

def test_stream_length_and_word_places():
    tile = mixed_tile(1, 1777)
    beats, fragments = m.spill(tile)
    assert fragments == 1777
    assert len(beats) == 64 + (1777 + 7) // 8
    words = m.words_of_beats(beats)
    colors = m.gathered_colors(tile)
    color = 0
    for group in range(m.GROUPS):
        for pixel in m.group_pixels(group):
            for _ in range(m.entry_colors(tile.entries[pixel])):
                assert words[8 * (group + 1) + color] == colors[color]
                color += 1
    assert all(word == 0 for word in words[64 * 8 + fragments:])


@pytest.mark.parametrize("seed,fragments", [(2, 1024), (3, 1500), (4, 2048), (5, 2047)])
def test_spill_refill_round_trip(seed, fragments):
    tile = mixed_tile(seed, fragments)
    beats, spilled = m.spill(tile)
    result = m.refill(beats, spilled)
    assert result.status == m.STATUS_DONE
    assert result.beats_taken == len(beats)
    for pixel in range(m.PIXELS):
        for sample in range(4):
            assert result.tile.sample_color(pixel, sample) == tile.sample_color(pixel, sample)
    again, _ = m.spill(result.tile)
    assert again == beats


def test_refill_bases_are_the_prefix_sum():
    tile = dense_copy(mixed_tile(6, 1600))
    running = 0
    for group in range(m.GROUPS):
        for pixel in m.group_pixels(group):
            count, base, _ = m.unpack_entry(tile.entries[pixel])
            assert base == running % m.SLOTS
            running += count + 1


def test_refill_color_words_rotate_by_slot_bit_3():
    beats, _ = m.spill(mixed_tile(7, 2000))
    writes = m.refill_color_writes(beats)
    for beat, position, bank, address, slot in writes:
        assert position == slot % 8
        assert bank == m.color_bank(slot)
        assert address == m.color_address(slot)
    by_beat = {}
    for beat, position, bank, address, slot in writes:
        by_beat.setdefault(beat, set()).add((address, (slot >> 3) & 1))
    assert all(len(places) == 1 for places in by_beat.values())


def test_quad_order_tile_spills_within_bound():
    tile = gen_cases.spill_quad_order(random.Random(1))
    fragments = tile.fragments()
    assert fragments == 2048
    slots = [m.unpack_entry(tile.entries[m.pixel_number(x, 0)])[1] for x in range(32)]
    assert slots[:4] == [0, 2, 8, 10]
    bound = m.cycle_bound(fragments)
    assert m.spill_gather_cycles(tile) <= bound
    assert m.spill_gather_cycles(tile, bank_of=m.plain_color_bank) > bound


def test_random_order_tile_is_held_by_the_beat_credits():
    tile = gen_cases.spill_random_order(random.Random(4))
    assert tile.fragments() == 2048
    # No window does better with 8 beat credits; more credits do
    assert m.spill_gather_cycles(tile) == 349
    assert m.spill_gather_cycles(tile, window=m.SLOTS) == 349
    assert m.spill_gather_cycles(tile, buffer_beats=12) == 329
    # One write port per word position and beat parity costs 4 cycles
    assert m.spill_gather_cycles(tile, write_ports=True) == 353
    assert m.spill_gather_cycles(tile, write_ports=True, buffer_beats=12) == 329


def test_cycle_bound():
    assert m.cycle_bound(1024) == 224
    assert m.cycle_bound(1025) == 224
    assert m.cycle_bound(2048, walk_width=8) == 416
    with pytest.raises(AssertionError):
        m.cycle_bound(1024, walk_width=12)


# Refill errors

def good_stream(seed, fragments):
    tile = mixed_tile(seed, fragments)
    beats, _ = m.spill(tile)
    return tile, beats


def test_refill_overflow_keeps_entries_and_drops_late_colors():
    tile, beats = good_stream(8, 2600)
    result = m.refill(beats, 2600)
    assert (result.overflow, result.format_error, result.mismatch) == (True, False, False)
    assert result.status == m.STATUS_OVERFLOW
    colors = m.gathered_colors(tile)
    assert result.tile.slots == colors[:m.SLOTS]
    last = m.group_pixels(63)[-1]
    assert m.unpack_entry(result.tile.entries[last])[1] == (2600 - m.entry_colors(tile.entries[last])) % m.SLOTS


def test_refill_format_error():
    _, beats = good_stream(9, 1300)
    words = m.words_of_beats(beats)
    words[3] |= 1 << 26
    result = m.refill(m.beats_of_words(words), 1300)
    assert (result.overflow, result.format_error, result.mismatch) == (False, True, False)
    assert result.status == m.STATUS_FORMAT_ERROR


def test_refill_mismatch_more_stops_at_command_length():
    _, beats = good_stream(10, 1600)
    result = m.refill(beats, 1560)
    assert result.beats_taken == 64 + 195
    assert result.mismatch and result.status == m.STATUS_MISMATCH


def test_refill_mismatch_less_reads_to_command_length():
    _, beats = good_stream(11, 1600)
    padded = beats + [0] * 10
    result = m.refill(padded, 1680)
    assert result.beats_taken == 64 + 210
    assert result.groups_parsed == 64 and result.descriptor_sum == 1600
    assert result.mismatch


def test_refill_overflow_follows_the_command():
    _, beats = good_stream(16, 2000)
    result = m.refill(beats + [0] * 13, 2100)
    assert result.overflow and result.mismatch
    assert result.status == m.STATUS_MISMATCH
    _, beats = good_stream(17, 2100)
    result = m.refill(beats[:m.stream_beats(2000)], 2000)
    assert not result.overflow and result.mismatch


def test_refill_same_beat_count_mismatch():
    _, beats = good_stream(12, 1030)
    assert m.refill(beats, 1032).mismatch
    assert m.refill(beats, 1030).status == m.STATUS_DONE


def test_status_priority():
    assert m.refill_status(True, True, True) == m.STATUS_MISMATCH
    assert m.refill_status(True, True, False) == m.STATUS_FORMAT_ERROR
    assert m.refill_status(True, False, False) == m.STATUS_OVERFLOW


def test_refill_never_needs_more_beats_than_the_command():
    rng = random.Random(13)
    for fragments_command in (0, 1, 1024, 4096, 8191):
        beats = [rng.getrandbits(256) for _ in range(m.stream_beats(fragments_command))]
        result = m.refill(beats, fragments_command)
        assert result.beats_taken == m.stream_beats(fragments_command)


# Back-end

def request(lanes, operations):
    return m.pack_request([m.Lane(*lane) for lane in lanes], operations)


def test_backend_read_before_write():
    tile = mixed_tile(14, 1200)
    old = list(tile.entries[:4])
    old_colors = list(tile.slots[:4])
    lanes = [(p, p, 0x1000 + p, 0xC0C0_0000 + p) for p in range(4)]
    response = m.backend_request(tile, request(lanes, 0xF)).response
    assert m.unpack_response(response) == (old, old_colors)
    assert tile.entries[:4] == [0x1000 + p for p in range(4)]
    assert tile.slots[:4] == [0xC0C0_0000 + p for p in range(4)]


def test_backend_write_only_has_no_response():
    tile = m.Tile()
    assert m.backend_request(tile, request([(0, 0, 5, 6)] * 4, m.WRITE_ENTRY)).response is None


def test_backend_idle_lanes_keep_live_data():
    tile = m.Tile()
    tile.slots[0:16] = [100 + s for s in range(16)]
    lanes = [(0, 0, 0, 0xA0), (1, 4, 0, 0xA4), (0, 0, 0, 0xFF), (1, 4, 0, 0xFF)]
    result = m.backend_request(tile, request(lanes, m.WRITE_SLOT | m.READ_SLOT))
    assert result.slot_roles == ["active", "active", "idle", "idle"]
    assert not result.conflict
    assert tile.slots[0] == 0xA0 and tile.slots[4] == 0xA4
    assert tile.slots[8] == 108 and tile.slots[12] == 112
    assert m.unpack_response(result.response)[1] == [100, 104, 0, 0]


def test_backend_bank_conflict_drops_higher_lanes():
    block = m.Block()
    block.tile.slots[0:16] = [100 + s for s in range(16)]
    lanes = [(0, 0, 0, 0), (1, 4, 0, 0), (2, 8, 0, 0), (3, 12, 0, 0)]
    response = block.backend(request(lanes, m.READ_SLOT))
    assert m.unpack_response(response)[1] == [100, 104, 0, 0]
    assert block.errors["conflict"] and block.conflict_count == 1
    for _ in range(70000):
        block.backend(request(lanes, m.READ_SLOT))
    assert block.conflict_count == 0xFFFF


def test_backend_entry_and_slot_rules_are_separate():
    tile = m.Tile()
    lanes = [(5, 0, 0, 0), (5, 1, 0, 0), (6, 2, 0, 0), (133, 3, 0, 0)]
    result = m.backend_request(tile, request(lanes, m.READ_ENTRY | m.READ_SLOT))
    assert result.entry_roles == ["active", "idle", "active", "dropped"]
    assert result.slot_roles == ["active"] * 4
    assert result.conflict


def test_block_commands():
    block = m.Block()
    block.tile = mixed_tile(15, 1400)
    completion, beats = block.command(m.pack_command(m.OPERATION_SPILL, 7, 99))
    assert m.unpack_completion(completion) == (7, 1400, m.STATUS_DONE)
    completion, _ = block.command(m.pack_command(m.OPERATION_REFILL, 8, 1400), beats)
    assert m.unpack_completion(completion) == (8, 1400, m.STATUS_DONE)
    completion, _ = block.command(m.pack_command(9, 10, 1400))
    assert m.unpack_completion(completion) == (10, 0, m.STATUS_REFUSED)
    assert block.errors_register() == 1 << 4
    block.clear_errors()
    assert block.errors_register() == 0


# Case files

def test_case_files_match_a_fresh_generation(tmp_path):
    names = gen_cases.generate(tmp_path)
    committed = ROOT / "tests" / "cases"
    for path in sorted(tmp_path.iterdir()):
        assert (committed / path.name).read_text() == path.read_text(), path.name
    assert len(list(committed.glob("*.hex"))) == 3 * len(names)


def test_case_files_agree_with_the_model():
    folder = ROOT / "tests" / "cases"
    for meta_path in sorted(folder.glob("*.meta.hex")):
        name = meta_path.name[:-len(".meta.hex")]
        lines = meta_path.read_text().splitlines()
        assert lines[0] == gen_cases.HEADER.strip()
        meta = [int(line, 16) for line in lines[1:]]
        assert len(meta) == 8
        beats = [int(line, 16) for line in (folder / f"{name}.stream.hex").read_text().splitlines()[1:]]
        values = [int(line, 16) for line in (folder / f"{name}.tile.hex").read_text().splitlines()[1:]]
        assert len(values) == 3072 and len(beats) == meta[4]
        tile = m.Tile(values[:1024], values[1024:])
        if meta[0] == gen_cases.KIND_SPILL:
            assert m.spill(tile) == (beats, meta[3])
        else:
            result = m.refill(beats, meta[1])
            assert result.status == meta[2]
            assert result.tile.entries == tile.entries
            assert result.tile.slots[:meta[5]] == tile.slots[:meta[5]]
