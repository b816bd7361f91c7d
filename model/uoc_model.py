# =============================================================================
# uoc_model.py   Transaction-level reference model of the micro-op cache
# =============================================================================

# -----------------------------------------------------------------------------
# Event order
# -----------------------------------------------------------------------------
# The model has no clock. It takes events in the order the block sees them and
# fixes the order of the internal steps as follows. A testbench that uses it
# for directed cases must drive the block so that the same order holds.
#
# A line is looked up as soon as the line builder emits it, before any later
# commit, decoder return or fill. The lines of a burst of back-to-back blocks
# therefore never see each other's fills. The testbench keeps a burst within
# 14 lines and starts the first decoder beat only after every line of the
# burst has been looked up.
#
# A line commits (data read issued or miss request raised) only at a commit or
# drain event, in FTQ order. A cache line that follows decoder lines first lets
# every outstanding request return, as the order rule requires.
#
# A request returns all of its ops at once, and its fill (tag-read and write
# cycles) is written in the same step. With the serial decoder every earlier
# request has returned and been written when the next one is raised, so at
# most one other fill entry is busy. The testbench gets this by accepting a
# request only after the previous one has fully returned and its fill had time
# to finish (four idle cycles after dec_last). With the held decoder requests
# return only at a return or drain event or ahead of a cache line, and the
# testbench must then keep the raised requests within the FIFO and queue
# space, so that none of them waits for a return.
#
# A configuration packet takes effect between two lookups. Lines emitted
# before it were looked up under the old settings.
#
# A gap is at least one cycle with fb_valid low while the FTQ has a free entry.
# A drain is a gap followed by a wait until the block is quiet: every line
# committed, every request returned, every fill written, every op taken by
# rename.
#
# A redirect, code write or reset cancels the fill of every request that is
# still outstanding in the model. The testbench adds a return event for each
# request whose dec_last beat came before the flush.
#
# A redirect or reset closes the op stream's current segment as a prefix,
# because rename may have dropped its tail. A drain closes it as exact.
#
# The decoder gives a request the code version that is in force when the
# request is raised.

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

from model.uoc_arrays import (
    ALL_WAYS, BLOCK_INSNS, LINE_OPS, PC_MASK, RESET_ENABLES, RESET_H,
    DataArray, TagArray, decoder_ops, line_set, next_pc, plru_victim,
)

CACHE   = "cache"
DECODER = "decoder"
DELIVER = "deliver"
FILL    = "fill"

FILL_ENTRIES = 2


class CaseError(ValueError):
    pass


# -----------------------------------------------------------------------------
# Fetch-block packet
# -----------------------------------------------------------------------------

KIND_BLOCK  = 0
KIND_CONFIG = 1


def block_packet(pc, count):
    return (KIND_BLOCK << 62) | ((count - 1) << 46) | ((pc & PC_MASK) >> 2)


def config_packet(enables, threshold):
    return (KIND_CONFIG << 62) | ((threshold & 0xF) << 8) | (enables & 0xFF)


def parse_packet(data):
    kind = (data >> 62) & 0x3
    if kind == KIND_BLOCK:
        return kind, ((data & ((1 << 46) - 1)) << 2, ((data >> 46) & 0x7) + 1)
    if kind == KIND_CONFIG:
        return kind, (data & 0xFF, (data >> 8) & 0xF)
    return kind, None


# -----------------------------------------------------------------------------
# Line builder
# -----------------------------------------------------------------------------

class LineBuilder:
    """Line builder of the fetch link.

    A held partial line that holds the first instruction of a block (start)
    leaves at the next event: a joining block that leaves it under six
    instructions closes it at its joined count. A held line without a block's
    start waits for the next block while blocks follow, and leaves at a gap
    or a packet of another kind.
    """

    def __init__(self):
        self.partial = None
        self.start = False

    def accept(self, pc, count):
        lines = []
        if self.partial and pc == next_pc(*self.partial):
            start, total = self.partial[0], self.partial[1] + count
            if self.start and total < LINE_OPS:
                self.partial, self.start = None, False
                return [(start, total)]
        else:
            if self.partial:
                lines.append(self.partial)
            start, total = pc, count

        holds_start = total < LINE_OPS
        while total >= LINE_OPS:
            lines.append((start, LINE_OPS))
            start = next_pc(start, LINE_OPS)
            total -= LINE_OPS

        self.partial = (start, total) if total else None
        self.start = holds_start and self.partial is not None
        assert len(lines) <= 2
        return lines

    def idle(self):
        lines = [self.partial] if self.partial else []
        self.clear()
        return lines

    def clear(self):
        self.partial = None
        self.start = False


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass
class Line:
    seq:         int
    pc:          int
    count:       int
    looked_up:   bool = False
    way:         int | None = None
    source:      str | None = None
    lookups:     int = 0
    fill_result: str = "none"

    @property
    def hit(self):
        return self.way is not None

    @property
    def index(self):
        return line_set(self.pc)


@dataclass
class FillEntry:
    line: Line
    ops:  list | None = None


@dataclass
class Request:
    line:    Line
    version: int
    fill:    FillEntry | None


@dataclass
class Delivery:
    seq:     int
    pc:      int
    count:   int
    source:  str
    way:     int | None
    ops:     list
    segment: int


@dataclass
class Segment:
    number:     int
    exact:      bool = True
    deliveries: list = field(default_factory=list)

    @property
    def ops(self):
        return [op for delivery in self.deliveries for op in delivery.ops]


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class UocModel:

    def __init__(self, decoder="serial"):
        if decoder not in ("serial", "held"):
            raise CaseError(f"unknown decoder policy {decoder!r}")
        self.decoder = decoder
        self.version = 0
        self.data = DataArray()
        self.lines = []
        self.segments = [Segment(0)]
        self.clear_state()

    def clear_state(self):
        self.builder = LineBuilder()
        self.tags = TagArray()
        self.ftq = deque()
        self.requests = deque()
        self.fill = []
        self.enables = RESET_ENABLES
        self.threshold = RESET_H
        self.mode = DELIVER
        self.hit_count = 0

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    @property
    def deliveries(self):
        return [delivery for segment in self.segments for delivery in segment.deliveries]

    @property
    def ops(self):
        return [op for segment in self.segments for op in segment.ops]

    # -------------------------------------------------------------------------
    # Fetch blocks and configuration
    # -------------------------------------------------------------------------

    def accept_block(self, pc, count):
        if not 1 <= count <= BLOCK_INSNS:
            raise CaseError(f"fetch block of {count} instructions")
        if pc & 0x3 or pc > PC_MASK:
            raise CaseError(f"fetch block PC {pc:#x} not a 48-bit instruction address")
        self.allocate(self.builder.accept(pc, count))

    def no_block(self):
        self.allocate(self.builder.idle())

    def configure(self, enables, threshold):
        # The packet's settings are in force from the edge that samples it,
        # so the held line that leaves in its cycle is looked up under them.
        self.enables = enables & ALL_WAYS
        self.threshold = threshold & 0xF
        self.tags.clear_ways(~self.enables & ALL_WAYS)
        self.no_block()

    def packet(self, data):
        kind, fields = parse_packet(data)
        if kind == KIND_BLOCK:
            self.accept_block(*fields)
        elif kind == KIND_CONFIG:
            self.configure(*fields)
        else:
            self.no_block()

    def allocate(self, lines):
        for pc, count in lines:
            line = Line(len(self.lines), pc, count)
            self.lines.append(line)
            self.ftq.append(line)
        self.lookup_waiting()

    # -------------------------------------------------------------------------
    # Lookup and modes
    # -------------------------------------------------------------------------

    def lookup_waiting(self):
        for line in self.ftq:
            if not line.looked_up:
                self.lookup(line)

    def lookup(self, line):
        line.way = self.tags.lookup(line.pc, line.count, self.enables)
        line.source = self.select_source(line.hit)
        line.looked_up = True
        line.lookups += 1

    def select_source(self, hit):
        if self.mode == DELIVER:
            if hit:
                return CACHE
            if self.threshold > 0:
                self.mode = FILL
                self.hit_count = 0
            return DECODER

        # A lowered threshold ends fill mode at the next hit
        if hit:
            self.hit_count = min(self.hit_count + 1, 15)
            if self.hit_count >= self.threshold:
                self.mode = DELIVER
        else:
            self.hit_count = 0
        return DECODER

    # -------------------------------------------------------------------------
    # Commit in FTQ order
    # -------------------------------------------------------------------------

    def commit(self, count=None):
        count = len(self.ftq) if count is None else count
        if count > len(self.ftq):
            raise CaseError(f"commit of {count} lines with {len(self.ftq)} in the FTQ")
        for _ in range(count):
            self.commit_head()

    def commit_head(self):
        line = self.ftq[0]
        if line.source == CACHE:
            self.decoder_return()
            self.ftq.popleft()
            self.read_line(line)
        else:
            if self.decoder == "serial":
                self.decoder_return(max(len(self.requests) - 1, 0))
            self.ftq.popleft()
            self.raise_request(line)

    def read_line(self, line):
        ops = self.data.read(line.way, line.index, line.count)
        self.tags.touch(line.index, line.way)
        self.deliver(line, ops)

    def raise_request(self, line):
        entry = None
        if not line.hit:
            duplicate = any(held.line.pc == line.pc and held.line.count == line.count
                            for held in self.fill)
            if duplicate:
                line.fill_result = "duplicate"
            elif len(self.fill) < FILL_ENTRIES:
                entry = FillEntry(line)
                self.fill.append(entry)
                line.fill_result = "allocated"
            else:
                line.fill_result = "buffer full"

        self.requests.append(Request(line, self.version, entry))
        self.deliver(line, decoder_ops(line.pc, line.count, self.version))

    def deliver(self, line, ops):
        segment = self.segments[-1]
        segment.deliveries.append(
            Delivery(line.seq, line.pc, line.count, line.source, line.way, ops, segment.number))

    # -------------------------------------------------------------------------
    # Decoder return and fill write
    # -------------------------------------------------------------------------

    def decoder_return(self, count=None):
        count = len(self.requests) if count is None else count
        if count > len(self.requests):
            raise CaseError(f"return of {count} requests with {len(self.requests)} outstanding")
        for _ in range(count):
            request = self.requests.popleft()
            entry = request.fill
            if entry is None:
                continue
            entry.ops = decoder_ops(entry.line.pc, entry.line.count, request.version)
            self.fill.remove(entry)
            self.write_fill(entry)

    def pending_ways(self, index):
        mask = 0
        for line in self.ftq:
            if line.looked_up and line.source == CACHE and line.index == index:
                mask |= 1 << line.way
        return mask

    def select_victim(self, index):
        allowed = self.enables & ~self.pending_ways(index) & ALL_WAYS
        invalid = self.tags.invalid_ways(index, allowed)
        if invalid:
            return invalid[0]
        return plru_victim(self.tags.plru[index], allowed)

    def write_fill(self, entry):
        line = entry.line
        index = line.index

        # Tag-read cycle
        if self.tags.matches(line.pc, line.count, self.enables):
            line.fill_result = "dropped"
            return
        way = self.select_victim(index)
        if way is None:
            line.fill_result = "no way"
            return

        # Write cycle
        self.tags.write(line.pc, line.count, way)
        self.data.write(way, index, entry.ops)
        self.tags.touch(index, way)
        line.fill_result = f"way {way}"

    # -------------------------------------------------------------------------
    # Quiet point
    # -------------------------------------------------------------------------

    def drain(self):
        self.no_block()
        self.commit()
        self.decoder_return()
        self.close_segment(exact=True)

    def close_segment(self, exact):
        segment = self.segments[-1]
        if segment.deliveries or not exact:
            segment.exact = segment.exact and exact
            self.segments.append(Segment(segment.number + 1))

    # -------------------------------------------------------------------------
    # Flushes and reset
    # -------------------------------------------------------------------------

    def flush_redirect(self):
        self.builder.clear()
        self.ftq.clear()
        self.requests.clear()
        self.cancel_fills()
        self.mode = DELIVER
        self.hit_count = 0
        self.close_segment(exact=False)

    def flush_code(self):
        self.version += 1
        self.tags.clear_all()
        self.cancel_fills()

        # Committed lines have left the FTQ and finish on their own path
        self.mode = DELIVER
        self.hit_count = 0
        for line in self.ftq:
            line.looked_up = False
        self.lookup_waiting()

    def cancel_fills(self):
        for entry in self.fill:
            entry.line.fill_result = "cancelled"
        for request in self.requests:
            request.fill = None
        self.fill.clear()

    def reset(self):
        self.clear_state()
        self.close_segment(exact=False)


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
# A case file is plain text, one event a line, '#' starting a comment. Numbers
# are decimal or 0x hex. A drain is implied at the end of the file.
#
#   decoder serial|held      decoder policy, before the first event only
#   block   PC COUNT         fetch block, byte PC, 1 to 8 instructions
#   packet  DATA             raw 64-bit fb_data packet
#   config  ENABLES H        configuration packet
#   gap                      fb_valid low, the partial line is emitted
#   commit  [N]              next N lines of the FTQ commit (all by default)
#   return  [N]              oldest N requests return and fill (all by default)
#   drain                    gap, then wait until the block is quiet
#   redirect                 flush_redirect
#   codewrite                flush_code
#   reset                    rst_n pulse

def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"not a number: {text!r}") from None


ARGUMENTS = {
    "block":     (2, 2),
    "packet":    (1, 1),
    "config":    (2, 2),
    "gap":       (0, 0),
    "commit":    (0, 1),
    "return":    (0, 1),
    "drain":     (0, 0),
    "redirect":  (0, 0),
    "codewrite": (0, 0),
    "reset":     (0, 0),
}


def run_case(text):
    model = UocModel()
    started = False
    for line_number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "decoder":
                if started or len(words) != 2:
                    raise CaseError("decoder takes one policy, before the first event")
                model = UocModel(words[1])
            else:
                apply_event(model, words[0], [number(word) for word in words[1:]])
            started = True
        except CaseError as error:
            raise CaseError(f"line {line_number}: {error}") from None
    model.drain()
    return model


def apply_event(model, command, arguments):
    if command not in ARGUMENTS:
        raise CaseError(f"unknown event {command!r}")
    least, most = ARGUMENTS[command]
    if not least <= len(arguments) <= most:
        raise CaseError(f"{command} takes {least} to {most} arguments")

    actions = {
        "block":     model.accept_block,
        "packet":    model.packet,
        "config":    model.configure,
        "gap":       model.no_block,
        "commit":    model.commit,
        "return":    model.decoder_return,
        "drain":     model.drain,
        "redirect":  model.flush_redirect,
        "codewrite": model.flush_code,
        "reset":     model.reset,
    }
    actions[command](*arguments)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
# The table has one row a delivered line (sequence number, source, start PC,
# op count, hit way, ops). With --ops every op gets a line of its own, and each
# segment starts with a comment that $readmemh skips.

def format_table(model):
    rows = []
    for segment in model.segments:
        if not segment.deliveries:
            continue
        rows.append(f"# segment {segment.number} {'exact' if segment.exact else 'prefix'}")
        for delivery in segment.deliveries:
            way = "-" if delivery.source == DECODER else str(delivery.way)
            ops = " ".join(f"{op:016x}" for op in delivery.ops)
            rows.append(f"{delivery.seq:<5d} {delivery.source:<8s} {delivery.pc:#014x} "
                        f"{delivery.count:<2d} {way:<2s} {ops}")
    return "\n".join(rows)


def format_ops(model):
    rows = []
    for segment in model.segments:
        if not segment.deliveries:
            continue
        rows.append(f"// segment {segment.number} {'exact' if segment.exact else 'prefix'}")
        rows.extend(f"{op:016x}" for op in segment.ops)
    return "\n".join(rows)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m model.uoc_model",
                                     description="Expected line sources and op stream of a case")
    parser.add_argument("case", help="case file")
    parser.add_argument("--ops", action="store_true", help="one op a line, for $readmemh")
    options = parser.parse_args(argv)

    try:
        with open(options.case) as handle:
            model = run_case(handle.read())
    except (OSError, CaseError) as error:
        print(f"uoc_model: {error}", file=sys.stderr)
        return 1

    print(format_ops(model) if options.ops else format_table(model))
    return 0


if __name__ == "__main__":
    sys.exit(main())
