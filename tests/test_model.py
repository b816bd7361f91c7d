# =============================================================================
# test_model.py   Tests of the micro-op cache reference model
# =============================================================================

import pytest

from model.uoc_arrays import (
    PC_MASK, DuplicateLineError, data_address, decoder_ops, entry_fields,
    line_set, next_pc, plru_touch, plru_victim, tag_entry,
)
from model.uoc_model import (
    CACHE, DECODER, DELIVER, FILL, CaseError, LineBuilder, UocModel,
    block_packet, config_packet, main, parse_packet, run_case,
)


def line_pc(index, tag, slot=0, upper=0):
    return (upper << 31) | (tag << 11) | (index << 5) | (slot << 2)


def warm(model, pc, count=6):
    model.accept_block(pc, count)
    model.drain()


def burst(model, *pcs, count=6):
    for pc in pcs:
        model.accept_block(pc, count)
    model.drain()
    return model.deliveries[-len(pcs):]


def instruction_pcs(model):
    return [op & PC_MASK for op in model.ops]


def op_versions(delivery):
    return {op >> 48 for op in delivery.ops}


# -----------------------------------------------------------------------------
# Checks, each run on the model and on broken copies of it
# -----------------------------------------------------------------------------

def check_alias(model_class):
    model = model_class()
    home = line_pc(5, 0x12345)
    alias = line_pc(5, 0x12345, upper=0x1A5A5)
    neighbour = home ^ (1 << 30)

    warm(model, home)
    model.flush_redirect()
    hit, miss = burst(model, alias, neighbour)

    assert hit.source == CACHE
    assert hit.ops == decoder_ops(home, 6, 0)
    assert miss.source == DECODER
    assert miss.ops == decoder_ops(neighbour, 6, 0)


def check_victim_mask(model_class):
    model = model_class()
    model.configure(0xFF, 0)
    index = 9
    residents = [line_pc(index, 0x100 + way) for way in range(8)]
    for pc in residents:
        warm(model, pc)
    assert plru_victim(model.tags.plru[index]) == 0

    # New line A misses in the full set while D waits to read way 0
    newcomer = line_pc(index, 0x200)
    filled, waiting = burst(model, newcomer, residents[0])

    assert filled.source == DECODER
    assert waiting.source == CACHE and waiting.way == 0
    assert waiting.ops == decoder_ops(residents[0], 6, 0)
    assert model.lines[filled.seq].fill_result == "way 1"
    assert model.tags.lookup(residents[1], 6, 0xFF) is None


def check_disable_reenable(model_class):
    model = model_class()
    pc = line_pc(17, 0x777)
    index = line_set(pc)

    model.configure(0x08, 0)
    warm(model, pc)
    assert model.tags.valid_ways(index) == [3]

    model.configure(0xF7, 0)
    assert model.tags.valid_ways(index) == []
    (refill,) = burst(model, pc)
    assert refill.source == DECODER
    assert model.tags.valid_ways(index) == [0]

    model.configure(0xFF, 0)
    (again,) = burst(model, pc)
    assert again.source == CACHE and again.way == 0
    assert again.ops == decoder_ops(pc, 6, 0)


def expected_sources(threshold, hits):
    # Fill mode from the miss on, back to deliver after the threshold's hits
    sources = [DECODER]
    count = 0
    filling = threshold > 0
    for _ in range(hits):
        if not filling:
            sources.append(CACHE)
            continue
        sources.append(DECODER)
        count += 1
        if count == threshold:
            filling = False
    return sources


def check_hysteresis(model_class, threshold):
    model = model_class()
    model.configure(0xFF, threshold)
    residents = [line_pc(index, 0x40) for index in range(17)]
    for pc in residents:
        warm(model, pc)
    model.flush_redirect()

    newcomer = line_pc(40, 0x41)
    delivered = burst(model, newcomer, *residents)
    assert [delivery.source for delivery in delivered] == expected_sources(threshold, 17)

    assert model.tags.lookup(newcomer, 6, 0xFF) is not None
    assert model.mode == DELIVER


def check_line_joining(model_class):
    model = model_class()
    start = 0x1000
    for block in range(3):
        model.accept_block(start + 32 * block, 8)
    model.no_block()

    lines = [(line.pc, line.count) for line in model.lines]
    assert lines == [(start + 24 * n, 6) for n in range(4)]
    model.drain()
    assert instruction_pcs(model) == [start + 4 * n for n in range(24)]


def check_code_write(model_class):
    model = model_class()
    model.configure(0xFF, 0)
    cached = [line_pc(index, 0x55) for index in (1, 2, 3)]
    for pc in cached:
        warm(model, pc)
    fresh = line_pc(4, 0x56)
    order = [cached[0], fresh, cached[1], cached[2]]

    for pc in order:
        model.accept_block(pc, 6)
    model.commit(2)
    model.flush_code()
    model.drain()

    delivered = model.deliveries[-4:]
    assert [delivery.source for delivery in delivered] == [CACHE, DECODER, DECODER, DECODER]
    assert [op_versions(delivery) for delivery in delivered] == [{0}, {0}, {1}, {1}]
    expected = [pc + 4 * n for pc in order for n in range(6)]
    assert [op & PC_MASK for delivery in delivered for op in delivery.ops] == expected
    assert model.lines[delivered[1].seq].fill_result == "cancelled"
    assert [model.lines[delivery.seq].lookups for delivery in delivered] == [1, 1, 2, 2]

    # Old lines are gone, relooked lines were built from new code
    model.flush_redirect()
    first, second = burst(model, cached[0], cached[1])
    assert first.source == DECODER
    assert second.source == CACHE and op_versions(second) == {1}


def check_plru_order(model_class):
    model = model_class()
    model.configure(0xFF, 0)
    index = 3
    results = []
    for tag in range(16):
        (delivery,) = burst(model, line_pc(index, 0x300 + tag))
        results.append(model.lines[delivery.seq].fill_result)
    assert results == [f"way {way}" for way in [0, 1, 2, 3, 4, 5, 6, 7, 0, 4, 2, 6, 1, 5, 3, 7]]


def check_fill_drop(model_class):
    model = model_class()
    model.configure(0xFF, 0)
    home = line_pc(12, 0x9)
    alias = line_pc(12, 0x9, upper=0x3)
    index = line_set(home)

    first, second = burst(model, home, alias)
    assert model.lines[first.seq].fill_result == "way 0"
    assert model.lines[second.seq].fill_result == "dropped"
    assert model.tags.valid_ways(index) == [0]
    assert model.tags.plru[index] == plru_touch(0, 0)
    assert len(model.tags.matches(home, 6, 0xFF)) == 1


# -----------------------------------------------------------------------------
# Broken copies
# -----------------------------------------------------------------------------

class FullTagModel(UocModel):

    def clear_state(self):
        super().clear_state()
        self.stored = {}

    def write_fill(self, entry):
        super().write_fill(entry)
        if entry.line.fill_result.startswith("way"):
            self.stored[(entry.line.index, int(entry.line.fill_result[4:]))] = entry.line.pc

    def lookup(self, line):
        super().lookup(line)
        if line.hit and self.stored.get((line.index, line.way)) != line.pc:
            line.way = None
            line.source = DECODER


class NoMaskModel(UocModel):

    def pending_ways(self, index):
        return 0


class NoClearModel(UocModel):

    def configure(self, enables, threshold):
        self.enables = enables
        self.threshold = threshold


class EarlyDeliverModel(UocModel):

    def select_source(self, hit):
        if self.mode == FILL and hit and (self.hit_count + 1) & 0xF == self.threshold:
            self.mode = DELIVER
            return CACHE
        return super().select_source(hit)


class BlockLinesBuilder(LineBuilder):

    def accept(self, pc, count):
        lines = self.idle()
        if count > 6:
            return lines + [(pc, 6), (next_pc(pc, 6), count - 6)]
        return lines + [(pc, count)]


class BlockLinesModel(UocModel):

    def clear_state(self):
        super().clear_state()
        self.builder = BlockLinesBuilder()


class KeepResultsModel(UocModel):

    def flush_code(self):
        self.version += 1
        self.tags.clear_all()
        self.cancel_fills()


class InvertedPlruModel(UocModel):

    def select_victim(self, index):
        allowed = self.enables & ~self.pending_ways(index)
        invalid = self.tags.invalid_ways(index, allowed)
        if invalid:
            return invalid[0]
        return plru_victim(self.tags.plru[index] ^ 0x7F, allowed)


class NoDropModel(UocModel):

    def write_fill(self, entry):
        line = entry.line
        way = self.select_victim(line.index)
        self.tags.write(line.pc, line.count, way)
        self.data.write(way, line.index, entry.ops)
        self.tags.touch(line.index, way)
        line.fill_result = f"way {way}"


BROKEN = [
    (check_alias,                        FullTagModel),
    (check_victim_mask,                  NoMaskModel),
    (check_disable_reenable,             NoClearModel),
    (lambda cls: check_hysteresis(cls, 1),  EarlyDeliverModel),
    (lambda cls: check_hysteresis(cls, 15), EarlyDeliverModel),
    (check_line_joining,                 BlockLinesModel),
    (check_code_write,                   KeepResultsModel),
    (check_plru_order,                   InvertedPlruModel),
    (check_fill_drop,                    NoDropModel),
]


# -----------------------------------------------------------------------------
# Tests of the model
# -----------------------------------------------------------------------------

def test_alias_in_upper_pc_bits():
    check_alias(UocModel)


def test_victim_mask_protects_waiting_hit():
    check_victim_mask(UocModel)


def test_disabled_way_cleared_and_reenabled():
    check_disable_reenable(UocModel)


@pytest.mark.parametrize("threshold", [0, 1, 2, 15])
def test_mode_hysteresis(threshold):
    check_hysteresis(UocModel, threshold)


def test_fill_mode_miss_restarts_count():
    model = UocModel()
    residents = [line_pc(index, 0x60) for index in range(4)]
    for pc in residents:
        warm(model, pc)
    model.flush_redirect()

    misses = [line_pc(50, 0x61), line_pc(51, 0x61)]
    order = [misses[0], residents[0], misses[1], residents[1], residents[2], residents[3]]
    delivered = burst(model, *order)
    assert [delivery.source for delivery in delivered] == [DECODER] * 5 + [CACHE]


def test_line_joining_of_straight_line_blocks():
    check_line_joining(UocModel)


def test_line_cuts():
    builder = LineBuilder()
    start = 0x2000
    target = 0x8000

    assert builder.accept(start, 8) == [(start, 6)]
    assert builder.accept(target, 3) == [(start + 24, 2)]
    assert builder.accept(target + 12, 3) == [(target, 6)]
    assert builder.partial is None

    assert builder.accept(start, 4) == []
    assert builder.idle() == [(start, 4)]
    assert builder.accept(start + 16, 4) == []
    assert builder.accept(start + 32, 8) == [(start + 16, 6), (start + 40, 6)]
    assert builder.partial is None

    assert builder.accept(start, 5) == []
    assert builder.accept(start + 20, 8) == [(start, 6), (start + 24, 6)]
    assert builder.partial == (start + 48, 1)


def test_packet_sends_partial_line():
    model = UocModel()
    start = 0x3000
    model.packet(block_packet(start, 4))
    model.packet(config_packet(0x7F, 3))
    model.packet(3 << 62)
    model.packet(block_packet(start + 16, 2))

    assert [(line.pc, line.count) for line in model.lines] == [(start, 4)]
    assert model.builder.partial == (start + 16, 2)
    assert (model.enables, model.threshold) == (0x7F, 3)

    model.packet(block_packet(start + 24, 8))
    model.packet(2 << 62)
    assert [(line.pc, line.count) for line in model.lines] == [
        (start, 4), (start + 16, 6), (start + 40, 4)]
    assert model.builder.partial is None


def test_partial_line_with_block_start_leaves_at_next_block():
    builder = LineBuilder()
    start = 0x4000

    assert builder.accept(start, 2) == []
    assert builder.accept(start + 8, 2) == [(start, 4)]
    assert builder.accept(start + 16, 2) == []
    assert builder.idle() == [(start + 16, 2)]

    assert builder.accept(start, 3) == []
    assert builder.accept(start + 12, 5) == [(start, 6)]
    assert builder.partial == (start + 24, 2) and not builder.start
    assert builder.accept(start + 32, 3) == []
    assert builder.partial == (start + 24, 5) and builder.start
    assert builder.accept(start + 44, 1) == [(start + 24, 6)]
    assert builder.partial is None


def test_code_write_flush():
    check_code_write(UocModel)


def test_code_write_flush_with_held_requests():
    model = UocModel("held")
    model.configure(0xFF, 0)
    first = line_pc(20, 0x70)
    second = line_pc(21, 0x70)

    model.accept_block(first, 6)
    model.accept_block(second, 6)
    model.commit()
    model.flush_code()
    model.accept_block(first, 6)
    model.drain()

    assert [op_versions(delivery) for delivery in model.deliveries] == [{0}, {0}, {1}]
    assert instruction_pcs(model) == [pc + 4 * n for pc in (first, second, first) for n in range(6)]
    assert [line.fill_result for line in model.lines] == ["cancelled", "cancelled", "way 0"]


def test_code_write_keeps_partial_line():
    model = UocModel()
    start = 0x5000
    model.accept_block(start, 4)
    model.flush_code()
    model.accept_block(start + 16, 2)
    model.drain()

    (delivery,) = model.deliveries
    assert (delivery.pc, delivery.count) == (start, 6)
    assert op_versions(delivery) == {1}


def test_plru_victim_order_for_fresh_set():
    bits = 0
    order = []
    for _ in range(8):
        way = plru_victim(bits)
        order.append(way)
        bits = plru_touch(bits, way)
    assert order == [0, 4, 2, 6, 1, 5, 3, 7]
    assert bits == 0
    check_plru_order(UocModel)


def test_plru_victim_among_allowed_ways():
    assert plru_victim(0, 0b1111_1110) == 1
    assert plru_victim(0, 0b1111_0000) == 4
    assert plru_victim(0b111_1111, 0b0000_0001) == 0
    assert plru_victim(0, 0) is None


def test_fill_dropped_when_present():
    check_fill_drop(UocModel)


def test_fill_same_line_in_serial_burst():
    model = UocModel()
    model.configure(0xFF, 0)
    home = line_pc(30, 0x31)
    other = line_pc(31, 0x31)

    burst(model, home, home, other, home)
    assert [line.fill_result for line in model.lines] == ["way 0", "duplicate", "way 0", "dropped"]
    assert len(model.tags.matches(home, 6, 0xFF)) == 1


def test_held_decoder_runs_out_of_fill_entries():
    model = UocModel("held")
    pcs = [line_pc(index, 0x32) for index in (40, 41, 42)]
    burst(model, *pcs)
    assert [line.fill_result for line in model.lines] == ["way 0", "way 0", "buffer full"]


def test_no_victim_when_every_way_is_masked():
    model = UocModel()
    model.configure(0x01, 0)
    index = 7
    resident = line_pc(index, 0x1)
    warm(model, resident)

    newcomer = line_pc(index, 0x2)
    filled, waiting = burst(model, newcomer, resident)
    assert model.lines[filled.seq].fill_result == "no way"
    assert waiting.source == CACHE and waiting.ops == decoder_ops(resident, 6, 0)


def test_tag_entry_and_data_mapping():
    pc = line_pc(9, 0xABCDE, slot=5)
    entry = tag_entry(pc, 4)
    assert entry_fields(entry) == {"spare": 0, "count": 4, "slot": 5, "ptag": 0xABCDE}
    assert entry < 1 << 26

    model = UocModel()
    model.configure(0x20, 0)
    model.accept_block(pc, 4)
    model.drain()
    ops = decoder_ops(pc, 4, 0)
    address = data_address(5, 9)
    assert address == (1 << 6) | 9
    assert model.tags.entries[9][5] == entry
    assert [model.data.words[macro][address] for macro in (3, 4, 5)] == \
        [(ops[0], ops[1]), (ops[2], ops[3]), (None, None)]
    assert all(model.data.words[macro][address] == (None, None) for macro in (0, 1, 2))


def test_packet_fields():
    pc = 0xFEDC_BA98_7654
    assert parse_packet(block_packet(pc, 8)) == (0, (pc, 8))
    assert parse_packet(config_packet(0xA5, 15)) == (1, (0xA5, 15))
    assert parse_packet(2 << 62) == (2, None)


def test_redirect_empties_and_marks_prefix():
    model = UocModel("held")
    first = line_pc(1, 0x5)
    model.accept_block(first, 6)
    model.commit()
    model.accept_block(line_pc(2, 0x5), 6)
    model.accept_block(line_pc(3, 0x5), 3)
    model.flush_redirect()
    model.drain()

    assert [segment.exact for segment in model.segments[:-1]] == [False]
    assert [delivery.pc for delivery in model.deliveries] == [first]
    assert model.lines[0].fill_result == "cancelled"
    assert model.builder.partial is None and not model.ftq and not model.requests
    assert model.mode == DELIVER


def test_redirect_writes_returned_fill():
    model = UocModel()
    returned = line_pc(1, 0x6)
    waiting = line_pc(2, 0x6)
    model.accept_block(returned, 6)
    model.accept_block(waiting, 6)
    model.commit()
    model.decoder_return(1)
    model.flush_redirect()

    assert [line.fill_result for line in model.lines] == ["way 0", "cancelled"]
    assert model.tags.lookup(returned, 6, 0xFF) == 0


def test_reset_restores_configuration():
    model = UocModel()
    model.configure(0x0F, 9)
    warm(model, line_pc(1, 0x5))
    model.reset()
    assert (model.enables, model.threshold, model.mode) == (0xFF, 2, DELIVER)
    assert model.tags.valid_ways(1) == [] and model.tags.plru[1] == 0


def test_duplicate_ways_raise():
    model = UocModel()
    pc = line_pc(2, 0x2)
    model.tags.write(pc, 6, 1)
    model.tags.write(pc, 6, 6)
    with pytest.raises(DuplicateLineError):
        model.tags.lookup(pc, 6, 0xFF)


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

CASE = """
# straight line, then the same code again
block 0x400000 8
block 0x400020 8
block 0x400040 8
drain
block 0x400000 8
block 0x400020 8
block 0x400040 8
"""


def test_case_file(tmp_path, capsys):
    model = run_case(CASE)
    assert [delivery.source for delivery in model.deliveries] == [DECODER] * 6 + [CACHE] * 2

    path = tmp_path / "straight.case"
    path.write_text(CASE)
    assert main([str(path), "--ops"]) == 0
    printed = capsys.readouterr().out.splitlines()
    assert printed[0] == "// segment 0 exact"
    assert printed[1:25] == [f"{0x400000 + 4 * n:016x}" for n in range(24)]


@pytest.mark.parametrize("text", ["block 0x400000", "jump 4", "block 0x400002 4",
                                  "block 0x400000 9", "commit 1", "gap\ndecoder held"])
def test_bad_case_fails(text, tmp_path, capsys):
    with pytest.raises(CaseError):
        run_case(text)
    path = tmp_path / "bad.case"
    path.write_text(text)
    assert main([str(path)]) == 1
    assert main([str(tmp_path / "missing.case")]) == 1


# -----------------------------------------------------------------------------
# Every check fails on a broken model
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("check, broken", BROKEN,
                         ids=[broken.__name__ for _, broken in BROKEN])
def test_checks_fail_on_broken_model(check, broken):
    check(UocModel)
    with pytest.raises(AssertionError):
        check(broken)
