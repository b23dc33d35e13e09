# ============================================================================
# mcs_model.py
# Cycle-accurate reference model of Duffel-MCS
# ============================================================================

from collections import Counter, deque, namedtuple

# ----------------------------------------------------------------------------
# Sizes and fixed values
# ----------------------------------------------------------------------------

QUEUE_DEPTH         = 32
SOURCES             = 32
BANKS_PER_SUB       = 32
CREDITS             = 4
OUTPUT_STAGE_DEPTH  = 4
CANCEL_DEPTH        = 8
MERGE_COUNT_MODULUS = 16
READY_FREE          = 2
DROP_FREE           = 3
FILTER_BANKS        = 16
FILTER_WORDS        = 256
NOTICE_QUEUE_DEPTH  = 4
CLEAR_CYCLES        = 256
TICK_PERIOD         = 32
AGE_MAX             = 0xFFF
COUNTER_MAX         = 0x1FFFF
STATUS_COUNTER_MAX  = 0xFFFF
INTERVAL_MIN        = 64
WORD_ONES           = (1 << 64) - 1

# register addresses
REG_ID          = 0x00
REG_PROMOTE     = 0x01
REG_BAND_EDGE   = 0x02
REG_INTERVAL    = 0x03
REG_DROP_AGE    = 0x04
REG_NOTICE_LOST = 0x08
REG_STATUS      = 0x09
REG_DROPPED     = 0x0A
REG_MERGED      = 0x0B
REG_BAND        = 0x20
REG_SENT        = 0x40
REG_USED        = 0x60
REG_POLLUTE     = 0x80
WRITE_CLEAR     = (REG_NOTICE_LOST, REG_DROPPED, REG_MERGED)

Outputs = namedtuple("Outputs", "mesh_req_ready cmd0_valid cmd0_data cmd1_valid cmd1_data "
                                "mesh_cxl_valid mesh_cxl_data")


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------

class Request:
    __slots__ = ("line", "write", "prefetch", "source", "tag", "attributes",
                 "ident", "accepted")

    @property
    def demand_read(self):
        return not self.prefetch and not self.write


def decode_request(data):
    request = Request()
    request.line = data & 0x3FFFFFFF
    request.prefetch = (data >> 31) & 1
    request.write = (data >> 30) & 1 if not request.prefetch else 0
    request.source = (data >> 32) & 0x1F
    request.tag = (data >> 52) & 0xFFF
    request.attributes = (data >> 64) & 0xFFFFFFFF
    return request


def line_subchannel(line):
    return line & 1


def line_bank(line):
    return (line >> 7) & 0x1F


def line_row(line):
    return line >> 12


def line_column(line):
    return (line >> 1) & 0x3F


def command_word(entry):
    return (line_row(entry.line)
            | line_bank(entry.line) << 18
            | line_column(entry.line) << 23
            | entry.write << 29
            | entry.prefetch << 30
            | entry.source << 31
            | entry.tag << 36
            | entry.attributes << 48)


def cancel_word(tag, source, reason, joined, subchannel, joined_source):
    return (tag | source << 12 | reason << 17 | joined << 18 | subchannel << 30
            | joined_source << 31)


def filter_hash(line):
    return (line & 0x1FFF) ^ ((line >> 13) & 0x1FFF) ^ ((line >> 26) & 0xF)


def filter_address(source, line):
    """Bank, word and bit of the filter bit of one source and line."""
    h = filter_hash(line)
    return h & 0xF, source << 3 | (h >> 4) & 0x7, h >> 7


# ----------------------------------------------------------------------------
# Queue entry and subchannel lane
# ----------------------------------------------------------------------------

class Entry:
    __slots__ = ("prefetch", "write", "source", "tag", "line", "attributes",
                 "critical", "urgent", "band", "row_hit", "age", "tail",
                 "dependency", "stamp", "ident", "merged", "boosted")


class Subchannel:
    """Queue, picker and command output of one subchannel."""

    def __init__(self, index, depth):
        self.index = index
        self.depth = depth
        self.entries = [None] * depth
        self.open_row = [None] * BANKS_PER_SUB
        self.grant = None
        self.victim = None
        self.credits = CREDITS
        self.command_pipe = None
        self.output_stage = deque()
        self.output_loaded = False
        self.pick_pairs = set()
        self.victim_pairs = set()
        self.victim_slots_past_older = set()
        self.match_drop_slots = set()
        self.gated_slots = set()
        self.passed_slots = set()

    def occupancy(self):
        return sum(entry is not None for entry in self.entries)


# ----------------------------------------------------------------------------
# Filter bank
# ----------------------------------------------------------------------------

class FilterBank:
    def __init__(self):
        # The macros power up with any contents. Ones make a missed clear visible.
        self.memory = [WORD_ONES] * FILTER_WORDS
        self.notices = deque()
        self.held_valid = False
        self.held_word = 0
        self.held_bits = 0
        self.held_data = None
        self.sweep_pending = False
        self.sweep_word = 0

    def busy(self):
        return self.held_valid or bool(self.notices)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class DuffelMcsModel:
    """Duffel-MCS at its ports, stepped one clk cycle at a time from C0."""

    def __init__(self, queue_depth=QUEUE_DEPTH, trace=False):
        check(32 <= queue_depth <= 56, "QUEUE_DEPTH outside 32 to 56")
        self.queue_depth = queue_depth
        self.trace = [] if trace else None
        self.cycle = 0
        self.coverage = Counter()
        self.ended = {}
        self.outcome = {}
        self.live = {}
        self.expectations = {}
        self.next_ident = 0
        self.last_line_command = {}
        self.sweep_history = {}
        self.shadow = {}
        self.cancel_occupancy_max = 0

        # registers
        self.promote = 85
        self.band_edge = [10, 30, 70]
        self.interval = 100000
        self.drop_age = [4, 47, 1563, 3125]
        self.notice_lost = 0
        self.lost_pending = False
        self.dropped = 0
        self.merged = 0
        self.drop_pending = False
        self.merge_pending = False

        # timed register accesses
        self.access = None
        self.reads_due = []
        self.read_values = []
        self.counted = {address: deque(maxlen=64) for address in WRITE_CLEAR}

        # ingress and hint registers
        self.ready = False
        self.ingress_register = None
        self.hint_register = None

        # lanes
        self.subchannels = [Subchannel(index, queue_depth) for index in range(2)]
        self.stamp = 0

        # cancel unit
        self.cancel_fifo = deque()
        self.merges_written = 0
        self.merges_transferred = 0
        self.delayed = set()
        self.joined_pending = set()

        # filter
        self.banks = [FilterBank() for _ in range(FILTER_BANKS)]
        self.sweep_count = 0
        self.sweep_next_word = 0

        # accuracy unit
        self.sent = [0] * SOURCES
        self.used = [0] * SOURCES
        self.pollute = [0] * SOURCES
        self.band = [3] * SOURCES
        self.promoted = [False] * SOURCES
        self.counter_events = {}
        self.interval_timer = 0
        self.evaluation_index = None
        self.evaluation_counts = None
        self.evaluation_products = None
        self.evaluation_result = None

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def interval_length(self):
        return max(INTERVAL_MIN, self.interval)

    def write_register(self, address, data):
        """A write performed before C0, or applied by a timed access."""
        data &= 0xFFFFFFFF
        if address == REG_PROMOTE:
            self.promote = data & 0x7F
        elif address == REG_BAND_EDGE:
            self.band_edge = [data & 0x7F, (data >> 8) & 0x7F, (data >> 16) & 0x7F]
        elif address == REG_INTERVAL:
            # The register keeps the written value and reads it back. Only the
            # timer and the sweep take a value below 64 as 64.
            self.interval = data & 0xFFFFF
        elif REG_DROP_AGE <= address < REG_DROP_AGE + 4:
            self.drop_age[address - REG_DROP_AGE] = data & 0xFFF
        elif address == REG_NOTICE_LOST:
            self.notice_lost = 0
        elif address == REG_DROPPED:
            self.dropped = 0
        elif address == REG_MERGED:
            self.merged = 0

    def perform(self, address, data=None):
        """Register access that the core performs in the next cycle stepped (cycle A),
        a write when data is given and a read otherwise."""
        check(self.access is None, f"cycle {self.cycle}: two register accesses in one cycle")
        self.access = (address, data)

    def read_register(self, address):
        if address == REG_ID:
            return 0x4D435300 | self.queue_depth
        if address == REG_PROMOTE:
            return self.promote
        if address == REG_BAND_EDGE:
            return self.band_edge[0] | self.band_edge[1] << 8 | self.band_edge[2] << 16
        if address == REG_INTERVAL:
            return self.interval
        if REG_DROP_AGE <= address < REG_DROP_AGE + 4:
            return self.drop_age[address - REG_DROP_AGE]
        if address == REG_NOTICE_LOST:
            return self.notice_lost
        if address == REG_STATUS:
            # The clear bit is high in cycles C0 to C0 + 255, the cycles that
            # write a cleared word.
            return (int(self.cycle < CLEAR_CYCLES)
                    | len(self.cancel_fifo) << 4
                    | self.subchannels[0].occupancy() << 8
                    | self.subchannels[1].occupancy() << 16)
        if address == REG_DROPPED:
            return self.dropped
        if address == REG_MERGED:
            return self.merged
        source = address & 0x1F
        if address & 0xE0 == REG_BAND:
            return self.band[source] | int(self.promoted[source]) << 2
        if address & 0xE0 == REG_SENT:
            return self.sent[source]
        if address & 0xE0 == REG_USED:
            return self.used[source]
        if address & 0xE0 == REG_POLLUTE:
            return self.pollute[source]
        return 0

    # ------------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------------

    def outputs(self):
        lane0, lane1 = self.subchannels
        return Outputs(
            int(self.ready),
            int(lane0.output_loaded),
            lane0.output_stage[0][0] if lane0.output_loaded else 0,
            int(lane1.output_loaded),
            lane1.output_stage[0][0] if lane1.output_loaded else 0,
            int(bool(self.cancel_fifo)),
            self.cancel_fifo[0][0] if self.cancel_fifo else 0)

    def step(self, request_valid=0, request_data=0, hint_valid=0, hint_data=0,
             cmd0_ready=1, cmd1_ready=1, cxl_ready=1):
        """Run cycle self.cycle with these inputs and return its outputs."""
        t = self.cycle
        self._check_latencies(t)
        outputs = self.outputs()

        # A write clears a WC counter ahead of the events of its own cycle,
        # which therefore count after the clear.
        access = self.access
        self.access = None
        if access is not None and access[1] is not None and access[0] in WRITE_CLEAR:
            self.write_register(*access)

        # notice lost in the cycle before
        if self.lost_pending:
            self.lost_pending = False
            self.notice_lost = min(STATUS_COUNTER_MAX, self.notice_lost + 1)
            self.counted[REG_NOTICE_LOST].append(t)

        # merge and drop in the cycle before
        if self.merge_pending:
            self.merge_pending = False
            self.merged = min(STATUS_COUNTER_MAX, self.merged + 1)
            self.counted[REG_MERGED].append(t)
        if self.drop_pending:
            self.drop_pending = False
            self.dropped = min(STATUS_COUNTER_MAX, self.dropped + 1)
            self.counted[REG_DROPPED].append(t)

        # transfers
        accepted = None
        if request_valid and self.ready:
            accepted = decode_request(request_data)
            self._accept(accepted)
        command_leaves = [lane.output_loaded and bool(ready)
                          for lane, ready in zip(self.subchannels, (cmd0_ready, cmd1_ready))]
        cancel_leaves = bool(self.cancel_fifo) and bool(cxl_ready)

        # merge cancel counts as the registers hold them in this cycle
        merges_written = self.merges_written
        merges_transferred = self.merges_transferred

        # The drop allowance counts the free places at the start of the cycle,
        # without the word that may leave in it.
        cancel_free = CANCEL_DEPTH - len(self.cancel_fifo)

        # broadcasts of this cycle
        band_broadcast = self.evaluation_result
        row_broadcasts = [self._row_broadcast(lane) for lane in self.subchannels]

        # drops
        drops = [self._drop(lane, t, cancel_free) for lane in self.subchannels]
        dropped = [lane.entries[slot] if slot is not None else None
                   for lane, slot in zip(self.subchannels, drops)]

        # cycle 1 of the request in the ingress register
        insertion, merge, lookup, sent = self._ingress(band_broadcast, row_broadcasts, drops)

        # picks, victims and grant capture, all from this cycle's flops
        picks = [self._pick(lane) for lane in self.subchannels]
        victims = [self._choose_victim(lane, drop) for lane, drop in zip(self.subchannels, drops)]
        captures = [self._capture(lane, merges_written) for lane in self.subchannels]

        # hint decode
        notice, used = self._hint()

        # filter
        pollute = self._filter(t, lookup, notice)

        # queue updates at the end of the cycle
        for index, lane in enumerate(self.subchannels):
            self._queue_update(t, lane, band_broadcast, row_broadcasts[index], drops[index],
                               insertion if insertion and insertion[0] is lane else None,
                               merge if merge and merge[0] is lane else None,
                               picks[index], victims[index])
            self._command_output(t, lane, command_leaves[index], captures[index],
                                 picks[index] is not None, merges_transferred)

        # cancel unit
        self._cancel(t, cancel_leaves, merge, dropped)

        # accuracy unit
        events = []
        if sent is not None:
            events.append(("sent", sent))
        if used is not None:
            events.append(("used", used))
        if merge is not None:
            events.append(("used", merge[3].source))
        if pollute is not None:
            events.append(("pollute", pollute))
        self._accuracy(t, events, band_broadcast)

        # input registers
        self.ingress_register = accepted
        self.hint_register = hint_data if hint_valid else None

        # ready for the next cycle
        free = [self.queue_depth - lane.occupancy() for lane in self.subchannels]
        cancel_free_next = CANCEL_DEPTH - len(self.cancel_fifo)
        self.ready = min(free) >= READY_FREE and cancel_free_next >= READY_FREE
        if not self.ready:
            self.coverage["ready low"] += 1
            if cancel_free_next < READY_FREE:
                self.coverage["ready low for cancel places"] += 1
            if min(free) < READY_FREE:
                self.coverage["ready low for queue slots"] += 1

        self.cycle += 1
        self._register_access(t, access)
        return outputs

    def _register_access(self, t, access):
        # Called at the end of cycle t, so that the state is that of cycle t + 1.
        # A write holds from t + 1. A read returns the per-source registers of
        # t + 1 and every other register of t + 2.
        if access is not None:
            address, data = access
            if data is not None:
                if address not in WRITE_CLEAR:
                    self.write_register(address, data)
            elif REG_BAND <= address < REG_POLLUTE + SOURCES:
                self.read_values.append((t, address, self.read_register(address)))
            else:
                self.reads_due.append((t + 2, t, address))
        while self.reads_due and self.reads_due[0][0] == self.cycle:
            _, cycle, address = self.reads_due.pop(0)
            self.read_values.append((cycle, address, self.read_register(address)))

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def _accept(self, request):
        request.ident = self.next_ident
        request.accepted = self.cycle
        self.next_ident += 1
        for other in self.live.values():
            check(not (other.source == request.source and other.tag == request.tag),
                  f"cycle {self.cycle}: tag {request.tag:03x} of source {request.source} "
                  "is still live")
        self.live[request.ident] = request
        lane = self.subchannels[line_subchannel(request.line)]
        previous = self.ingress_register
        if (lane.occupancy() == 0 and lane.grant is None and lane.command_pipe is None
                and not lane.output_stage and lane.credits == CREDITS
                and (previous is None or line_subchannel(previous.line) != lane.index)):
            self.expectations.setdefault(self.cycle + 5, []).append((lane.index, request.ident))
        self.coverage["requests"] += 1
        if request.prefetch:
            self.coverage["prefetches"] += 1
        elif request.write:
            self.coverage["demand writes"] += 1
        else:
            self.coverage["demand reads"] += 1

    def _ingress(self, band_broadcast, row_broadcasts, drops):
        request = self.ingress_register
        if request is None:
            return None, None, None, None
        lane = self.subchannels[line_subchannel(request.line)]

        # band and promotion, with this cycle's broadcast forwarded
        band = self.band[request.source]
        promoted = self.promoted[request.source]
        if band_broadcast is not None and band_broadcast[0] == request.source:
            band, promoted = band_broadcast[1], band_broadcast[2]
            self.coverage["insertions in a band broadcast cycle"] += 1
            if (band, promoted) != (self.band[request.source], self.promoted[request.source]):
                self.coverage["insertions in a band change cycle"] += 1

        # same-line match, and the entries of the line that a demand boosts
        match = None
        beside_grant = False
        boosts = []
        for slot, entry in enumerate(lane.entries):
            if entry is None or entry.line != request.line:
                continue
            if not request.prefetch and slot != lane.grant and slot != drops[lane.index]:
                boosts.append(slot)
            if not entry.tail:
                continue
            if slot == lane.grant:
                beside_grant = True
                continue
            if slot == drops[lane.index]:
                self.coverage["requests queued free beside a dropped prefetch"] += 1
                lane.match_drop_slots.add(slot)
                continue
            check(match is None, "two tail entries of one line")
            match = slot
        if match is None and beside_grant:
            self.coverage["requests queued free beside a granted entry"] += 1

        lookup = (request.source, request.line) if request.demand_read else None
        sent = request.source if request.prefetch else None

        # merge into the youngest entry of the line
        if match is not None and request.demand_read and lane.entries[match].prefetch:
            return None, (lane, match, request, lane.entries[match], boosts), lookup, sent

        # insertion
        entry = Entry()
        entry.prefetch = request.prefetch
        entry.write = request.write
        entry.source = request.source
        entry.tag = request.tag
        entry.line = request.line
        entry.attributes = request.attributes
        entry.band = band
        entry.critical = int(not request.prefetch or promoted)
        entry.urgent = int(not request.prefetch and not promoted)
        entry.age = 0
        entry.tail = 1
        entry.dependency = match
        entry.ident = request.ident
        entry.merged = False
        entry.boosted = False
        bank, row = line_bank(request.line), line_row(request.line)
        broadcast = row_broadcasts[lane.index]
        if broadcast is not None and broadcast[0] == bank:
            entry.row_hit = int(broadcast[1] == row)
            self.coverage["insertions in a row-hit broadcast cycle of their bank"] += 1
            if entry.row_hit != int(lane.open_row[bank] == row):
                self.coverage["insertions whose row hit differs from the open-row table"] += 1
        else:
            entry.row_hit = int(lane.open_row[bank] == row)
        if entry.row_hit:
            self.coverage["row hits at insertion"] += 1
        if match is not None:
            self.coverage["dependencies"] += 1
        return (lane, entry, match, boosts), None, lookup, sent

    # ------------------------------------------------------------------------
    # Picker
    # ------------------------------------------------------------------------

    def _row_broadcast(self, lane):
        if lane.grant is None:
            return None
        entry = lane.entries[lane.grant]
        return line_bank(entry.line), line_row(entry.line)

    def _pick(self, lane):
        # The age matrix orders entries by insertion, so an insertion stamp
        # gives the same comparison.
        if lane.credits == 0:
            return None
        best = None
        best_rank = None
        runner = None
        runner_rank = None
        for slot, entry in enumerate(lane.entries):
            if entry is None or entry.dependency is not None:
                continue
            if slot == lane.grant or slot == lane.victim:
                continue
            rank = (entry.critical << 2 | entry.row_hit << 1 | entry.urgent, -entry.stamp)
            if best is None or rank > best_rank:
                runner, runner_rank = best, best_rank
                best, best_rank = slot, rank
            elif runner is None or rank > runner_rank:
                runner, runner_rank = slot, rank

        # Slot pairs whose order the age matrix decides at a pick
        if runner is not None and runner_rank[0] == best_rank[0]:
            lane.pick_pairs.add((best, runner))
        return best

    def _choose_victim(self, lane, dropped):
        oldest = None
        runner = None
        for slot, entry in enumerate(lane.entries):
            if entry is None or not entry.prefetch or entry.dependency is not None:
                continue
            if slot == lane.grant or slot == dropped:
                continue
            if entry.age < self.drop_age[entry.band]:
                continue
            if oldest is None or entry.stamp < lane.entries[oldest].stamp:
                runner = oldest
                oldest = slot
            elif runner is None or entry.stamp < lane.entries[runner].stamp:
                runner = slot

        # Slot pairs that the victim choice orders, and victims chosen while
        # an older entry that is no candidate is queued
        if runner is not None:
            lane.victim_pairs.add((oldest, runner))
        if oldest is not None:
            stamp = lane.entries[oldest].stamp
            if any(entry is not None and entry.stamp < stamp for entry in lane.entries):
                lane.victim_slots_past_older.add(oldest)

        # An expired prefetch held in its grant cycle would name a slot that
        # is freed at the end of this cycle.
        held = lane.entries[lane.grant] if lane.grant is not None else None
        if (held is not None and held.prefetch and held.dependency is None
                and held.age >= self.drop_age[held.band]
                and (oldest is None or held.stamp < lane.entries[oldest].stamp)):
            self.coverage["expired prefetches passed over in their grant cycle"] += 1
            if self.trace is not None:
                self.trace.append(("passed over", self.cycle, lane.index, held.ident))
        return oldest

    def _drop(self, lane, t, cancel_free):
        slot = lane.victim
        if slot is None:
            return None
        entry = lane.entries[slot]
        check(entry is not None, "victim register names a free slot")
        if not entry.prefetch:
            self.coverage["victims kept by a merge the cycle before"] += 1
            return None
        if slot == lane.grant:
            self.coverage["victims kept by a grant the cycle before"] += 1
            return None
        # Expiry is not checked again here. A victim chosen under the old
        # DROP_AGE in the cycle of a write is still dropped in the next cycle.
        if t % 2 != lane.index:
            return None
        if cancel_free < DROP_FREE:
            self.coverage["victims held back by the cancel allowance"] += 1
            return None
        return slot

    def _capture(self, lane, merges_written):
        # An entry merged into records the merge cancels written so far, its
        # own included, and its word waits for them all to be transferred.
        if lane.grant is None:
            return None
        entry = lane.entries[lane.grant]
        record = merges_written if entry.merged else None
        return command_word(entry), entry.ident, entry.line, record, lane.grant, merges_written

    # ------------------------------------------------------------------------
    # Queue state
    # ------------------------------------------------------------------------

    def _queue_update(self, t, lane, band_broadcast, row_broadcast, drop, insertion, merge,
                      pick, victim):
        entries = lane.entries

        # age tick
        if t % TICK_PERIOD == TICK_PERIOD - 1:
            for entry in entries:
                if entry is not None and entry.age < AGE_MAX:
                    entry.age += 1

        # band broadcast
        if band_broadcast is not None:
            source, band, promoted = band_broadcast
            for entry in entries:
                if entry is not None and entry.source == source:
                    entry.band = band
                    entry.critical = int(not entry.prefetch or promoted or entry.boosted)
                    entry.urgent = int(not entry.prefetch and not promoted or entry.boosted)

        # row-hit broadcast and open-row table
        if row_broadcast is not None:
            bank, row = row_broadcast
            for entry in entries:
                if entry is not None and line_bank(entry.line) == bank:
                    entry.row_hit = int(line_row(entry.line) == row)
            lane.open_row[bank] = row

        # merge
        if merge is not None:
            _, slot, request, entry, _ = merge

            # The joined entry becomes a demand of its own source, and the
            # boost below makes it urgent. A boosted prefetch is never the
            # youngest of its line, so it is never joined.
            check(not entry.boosted, "merge into a boosted prefetch")
            entry.prefetch = 0
            entry.merged = True
            check(t == request.accepted + 1, "merge outside cycle 1")
            self.outcome[request.ident] = ("merge", t, entry.ident)
            self.coverage["merges"] += 1
            if slot == lane.victim:
                self.coverage["merges into the victim of their cycle"] += 1

        # a demand boosts every entry of its line that it meets
        boosts = merge[4] if merge is not None else insertion[3] if insertion is not None else []
        for slot in boosts:
            entry = entries[slot]
            if entry.prefetch and not entry.boosted:
                self.coverage["prefetches boosted by a demand"] += 1
                if not entry.tail:
                    self.coverage["prefetches boosted behind a younger entry"] += 1
            entry.boosted = True
            entry.critical = 1
            entry.urgent = 1

        # grant and drop free their slots and release dependents
        for slot, reason in ((lane.grant, "grant"), (drop, "drop")):
            if slot is None:
                continue
            for entry in entries:
                if entry is not None and entry.dependency == slot:
                    entry.dependency = None
                    self.coverage[f"dependencies released by {reason}"] += 1
            if reason == "drop":
                self._drop_record(entries[slot], t)
            entries[slot] = None

        # insertion
        if insertion is not None:
            _, entry, match, _ = insertion
            if match is not None:
                entries[match].tail = 0
            free = [slot for slot in range(lane.depth) if entries[slot] is None
                    and slot != lane.grant and slot != drop]
            check(free, f"cycle {t}: queue {lane.index} overflow")
            entry.stamp = self.stamp
            self.stamp += 1
            entries[free[0]] = entry
            if match is not None:
                entry.dependency = match

        # grant and victim registers
        lane.grant = pick
        lane.victim = victim
        if self.trace is not None:
            if pick is not None:
                self.trace.append(("grant", t, lane.index, entries[pick].ident))
            if victim is not None:
                self.trace.append(("victim", t + 1, lane.index, entries[victim].ident))
            if insertion is not None:
                entry = insertion[1]
                target = entries[entry.dependency].ident if entry.dependency is not None else None
                self.trace.append(("insert", t, lane.index, entry.ident, target))

    def _drop_record(self, entry, t):
        self.coverage["drops"] += 1
        self.coverage[f"drops in band {entry.band}"] += 1
        self.outcome[entry.ident] = ("drop", t)

    # ------------------------------------------------------------------------
    # Command output
    # ------------------------------------------------------------------------

    def _command_output(self, t, lane, leaves, capture, picked, merges_transferred):
        stage = lane.output_stage
        if leaves:
            word, ident, line, *_ = stage.popleft()
            lane.output_loaded = False
            self._end(ident, "command", t)
            last = self.last_line_command.get(line)
            check(last is None or last < ident,
                  f"cycle {t}: commands of line {line:08x} leave out of acceptance order")
            self.last_line_command[line] = ident
            check(ident not in self.joined_pending,
                  f"cycle {t}: request {ident} leaves before its merge cancel")
        if lane.command_pipe is not None:
            stage.append(lane.command_pipe)
            check(len(stage) <= OUTPUT_STAGE_DEPTH,
                  f"cycle {t}: output stage {lane.index} overflow")
            if len(stage) == OUTPUT_STAGE_DEPTH:
                self.coverage["cycles with a full output stage"] += 1
        lane.command_pipe = capture

        # The head enters the output register unless it waits for merge
        # cancels, and the words behind it wait with it.
        if not lane.output_loaded and stage:
            _, ident, _, record, slot, written = stage[0]

            # Slots whose word is held back here, and slots of plain words
            # that pass while merge cancels written before their grant wait
            if record is not None and merges_transferred < record:
                lane.gated_slots.add(slot)
            if record is None and merges_transferred < written:
                lane.passed_slots.add(slot)

            if record is None or merges_transferred >= record:
                lane.output_loaded = True
                if record is not None and merges_transferred - record >= MERGE_COUNT_MODULUS // 2:
                    self.coverage["merged words released 8 or more merges past their record"] += 1
                if record is not None and merges_transferred - record >= MERGE_COUNT_MODULUS:
                    self.coverage["merged words released 16 or more merges past their record"] += 1
            else:
                self.delayed.add(ident)
                self.coverage["cycles a merged word waits for its merge cancel"] += 1
                if len(stage) > 1:
                    self.coverage["cycles a waiting merged word blocks its link"] += 1

        # A credit returned by a command leaving in this cycle is first spent by
        # the pick of the next cycle, since the counter is a flop.
        lane.credits += int(leaves) - int(picked)
        check(0 <= lane.credits <= CREDITS, f"cycle {t}: credit count {lane.credits}")

    # ------------------------------------------------------------------------
    # Cancel unit
    # ------------------------------------------------------------------------

    def _cancel(self, t, leaves, merge, dropped):
        if leaves:
            word, ident = self.cancel_fifo.popleft()
            self._end(ident, "cancel", t)
            if (word >> 17) & 1:
                self.merges_transferred += 1
                self.joined_pending.discard(self.outcome[ident][2])

        # merge first, then the drop. MERGED and DROPPED count words written
        # into the FIFO, at the edge ending the cycle after the merge or drop
        # cycle. That cycle is the event's cycle for a WC write, not the
        # counter latency of the accuracy unit.
        if merge is not None:
            lane, _, request, entry, _ = merge
            word = cancel_word(request.tag, request.source, 1, entry.tag, lane.index, entry.source)
            if not self.cancel_fifo:
                self.expectations.setdefault(t + 1, []).append(("cancel", request.ident))
            self.cancel_fifo.append((word, request.ident))
            self.merges_written += 1
            self.joined_pending.add(entry.ident)
            self.merge_pending = True
        for lane, entry in zip(self.subchannels, dropped):
            if entry is not None:
                word = cancel_word(entry.tag, entry.source, 0, 0, lane.index, 0)
                self.cancel_fifo.append((word, entry.ident))
                self.drop_pending = True
        if merge is not None and any(dropped):
            self.coverage["merge and drop in one cycle"] += 1

        check(len(self.cancel_fifo) <= CANCEL_DEPTH, f"cycle {t}: cancel FIFO overflow")
        gap = self.merges_written - self.merges_transferred
        check(gap < MERGE_COUNT_MODULUS, f"cycle {t}: merge counts {gap} apart")
        check(sum(entry is not None for entry in dropped) <= 1, "two drops in one cycle")
        self.cancel_occupancy_max = max(self.cancel_occupancy_max, len(self.cancel_fifo))

    # ------------------------------------------------------------------------
    # Hint decode
    # ------------------------------------------------------------------------

    def _hint(self):
        data = self.hint_register
        if data is None:
            return None, None
        kind = data & 0x3
        source = (data >> 2) & 0x1F
        if kind == 1:
            self.coverage["used hints"] += 1
            return None, source
        if kind == 2:
            self.coverage["notices"] += 1
            return (source, (data >> 7) & 0x3FFFFFFF), None
        self.coverage["hints of a reserved kind"] += 1
        return None, None

    # ------------------------------------------------------------------------
    # Pollution filter
    # ------------------------------------------------------------------------

    def _filter(self, t, lookup, notice):
        clearing = t < CLEAR_CYCLES
        lookup_bank = None
        polluting = None

        # A lookup takes its bank in its cycle 1 and compares its word and bit
        # with the held word and queue as the flops hold them in that cycle.
        if lookup is not None:
            source, line = lookup
            bank_index, word, bit = filter_address(source, line)
            lookup_bank = bank_index
            bank = self.banks[bank_index]
            self.coverage["lookups"] += 1
            if clearing:
                self.coverage["lookups in the clear window"] += 1
            else:
                stored = (bank.memory[word] >> bit) & 1
                held = bank.held_valid and bank.held_word == word and (bank.held_bits >> bit) & 1
                queued = (word, bit) in bank.notices
                if bank.held_valid:
                    self.coverage["lookups on a bank holding a notice word"] += 1
                if held:
                    self.coverage["lookups that see a held notice"] += 1
                if queued:
                    self.coverage["lookups that see a queued notice"] += 1
                if stored or held or queued:
                    polluting = source
                    self.coverage["polluting lookups"] += 1
                self._sweep_sensitivity(t, bank_index, word, bit, held or queued)

        # state that an arriving notice is compared with
        if notice is not None and not clearing:
            notice_address = filter_address(*notice)
            bank = self.banks[notice_address[0]]
            notice_view = (bank.held_valid, bank.held_word, list(bank.notices))

        # bank operations. A notice read issued in cycle n is captured in n + 1
        # and can be written back from n + 2, and the held word blocks sweep
        # writes and further reads from n + 1 until its write-back.
        written_back = [False] * FILTER_BANKS
        for index, bank in enumerate(self.banks):
            capture = bank.held_valid and bank.held_data is None
            if clearing:
                bank.memory[t] = 0
            elif index == lookup_bank:
                if bank.held_valid and bank.held_data is not None:
                    self.coverage["write-backs delayed by a lookup"] += 1
            elif bank.held_valid and bank.held_data is not None:
                bank.memory[bank.held_word] = bank.held_data | bank.held_bits
                bank.held_valid = False
                written_back[index] = True
            elif not bank.held_valid and bank.sweep_pending:
                bank.memory[bank.sweep_word] = 0
                bank.sweep_pending = False
                self.coverage["sweep writes"] += 1
            elif not bank.held_valid and bank.notices:
                word, bit = bank.notices.popleft()
                bank.held_valid = True
                bank.held_word = word
                bank.held_bits = 1 << bit
                bank.held_data = None
                continue
            if capture:
                bank.held_data = bank.memory[bank.held_word]

        # notice
        if notice is not None:
            if clearing:
                self.coverage["notices ignored in the clear window"] += 1
            else:
                self._notice(t, notice_address, notice_view, written_back)

        # The sweep counter starts at C0. At the end of cycles P - 1, 2P - 1, ...
        # it hands words 0, 1, 2, ... to every bank, replacing a word not yet
        # written. A changed INTERVAL applies from the cycle after the write,
        # like the timer's, and the counter is not restarted: one already at
        # or past the new period less one hands out its word in that cycle.
        period = max(1, self.interval_length() >> 8)
        if self.sweep_count >= period - 1:
            self.sweep_count = 0
            word = self.sweep_next_word
            for bank in self.banks:
                if bank.sweep_pending:
                    self.coverage["sweep words replaced before service"] += 1
                bank.sweep_pending = True
                bank.sweep_word = word
            self.sweep_history.setdefault(word, []).append(t)
            self.sweep_next_word = (word + 1) % FILTER_WORDS
        else:
            self.sweep_count += 1

        return polluting

    def _notice(self, t, address, view, written_back):
        # The notice is compared with the held word and queue as they stood at
        # the start of its cycle, as the flops hold them.
        bank_index, word, bit = address
        bank = self.banks[bank_index]
        held_valid, held_word, queued = view
        key = (bank_index, word, bit)

        # A notice to the held word merges from the capture cycle through the
        # write-back cycle. In the write-back cycle its bit is written with
        # the word.
        if held_valid and held_word == word:
            if written_back[bank_index]:
                bank.memory[word] |= 1 << bit
                self.coverage["notices merged in the write-back cycle"] += 1
            else:
                bank.held_bits |= 1 << bit
            self.shadow.setdefault(key, []).append(t)
            self.coverage["notices merged into the held word"] += 1
            return
        if (word, bit) in queued:
            self.coverage["notices merged with a queued notice"] += 1
            self.coverage[f"notices merged with a queued notice in bank {bank_index}"] += 1
            return

        # A place freed by a read issued in this cycle takes the notice. A
        # lost notice counts at the end of the next cycle, the second after
        # its acceptance.
        if len(bank.notices) >= NOTICE_QUEUE_DEPTH:
            self.lost_pending = True
            self.coverage["notices lost"] += 1
            self.coverage[f"notices lost in bank {bank_index}"] += 1
            return
        bank.notices.append((word, bit))
        self.shadow.setdefault(key, []).append(t)

    def _sweep_sensitivity(self, t, bank_index, word, bit, in_flight):
        # Whether a lookup near the sweep of its word sees older bits is free.
        # Lookups whose result rests on a stored bit while a sweep of that
        # word falls near the lookup or near a notice of the bit are counted,
        # so that the cases can avoid them. A sweep well between the two
        # clears the bit.
        notices = self.shadow.get((bank_index, word, bit))
        if in_flight or not notices:
            return
        margin = 2 * max(1, self.interval_length() >> 8) + 4
        sweeps = [sweep for sweep in self.sweep_history.get(word, ())
                  if notices[0] - margin <= sweep <= t + margin]
        for sweep in sweeps:
            if abs(sweep - t) <= margin or any(abs(sweep - notice) <= margin
                                               for notice in notices):
                self.coverage["sweep-sensitive lookups"] += 1
                return
        if sweeps:
            self.coverage["lookups after a sweep of their word"] += 1

    # ------------------------------------------------------------------------
    # Accuracy unit
    # ------------------------------------------------------------------------

    def _accuracy(self, t, events, band_broadcast):
        # Events of cycle 1 reach the counters at the edge ending cycle 3.
        if events:
            self.counter_events.setdefault(t + 2, []).extend(events)
        landing = self.counter_events.pop(t, [])

        # Band table write of the broadcast (cycle W + s + 3). BAND[s] holds the
        # new value from W + s + 4, when the queued entries hold it too.
        if band_broadcast is not None:
            source, band, promoted = band_broadcast
            if band != self.band[source]:
                self.coverage["band changes"] += 1
            if promoted and not self.promoted[source]:
                self.coverage["promotions"] += 1
            if self.promoted[source] and not promoted:
                self.coverage["promotions withdrawn"] += 1
            self.band[source] = band
            self.promoted[source] = promoted
            if self.trace is not None:
                self.trace.append(("band", t, source, band, promoted))

        # evaluation, third stage: compare (cycle W + s + 2)
        result = None
        if self.evaluation_products is not None:
            source, sent, hundred_net, edge_sents, promote_sent = self.evaluation_products
            if sent == 0:
                result = (source, self.band[source], self.promoted[source])
            else:
                band = sum(hundred_net >= edge_sent for edge_sent in edge_sents)
                result = (source, band, hundred_net >= promote_sent)

        # evaluation, second stage: NET and the products (cycle W + s + 1)
        products = None
        if self.evaluation_counts is not None:
            source, sent, used, pollute, promote, edges = self.evaluation_counts
            net = max(0, used - pollute)
            products = (source, sent, 100 * net, [edge * sent for edge in edges], promote * sent)

        # evaluation, first stage: read and restart one source (cycle W + s)
        # The products take PROMOTE and BAND_EDGE as they stand in this cycle,
        # so a write during the evaluation reaches only the later sources.
        counts = None
        if self.evaluation_index is not None:
            source = self.evaluation_index
            counts = (source, self.sent[source], self.used[source], self.pollute[source],
                      self.promote, list(self.band_edge))
            self.sent[source] = 0
            self.used[source] = 0
            self.pollute[source] = 0
            self.evaluation_index = source + 1 if source + 1 < SOURCES else None

        # counter events
        for kind, source in landing:
            counters = getattr(self, kind)
            counters[source] = min(COUNTER_MAX, counters[source] + 1)
            if kind == "pollute":
                self.coverage["POLLUTE events"] += 1

        self.evaluation_counts = counts
        self.evaluation_products = products
        self.evaluation_result = result

        # interval timer
        if self.interval_timer >= self.interval_length() - 1:
            check(self.evaluation_index is None and counts is None and products is None,
                  "interval ends during an evaluation")
            self.interval_timer = 0
            self.evaluation_index = 0
            self.coverage["interval ends"] += 1
        else:
            self.interval_timer += 1

    # ------------------------------------------------------------------------
    # Endings and idle state
    # ------------------------------------------------------------------------

    def _end(self, ident, how, t):
        check(ident in self.live, f"cycle {t}: request {ident} ends twice or was never accepted")
        self.live.pop(ident)
        self.ended[ident] = (how, t)

    def _check_latencies(self, t):
        # A request picked in cycle 2 presents its command in cycle 5, three
        # cycles after the pick, when its subchannel was idle.
        for kind, ident in self.expectations.pop(t, ()):
            if kind == "cancel":
                check(self.cancel_fifo and self.cancel_fifo[0][1] == ident,
                      f"cycle {t}: merge cancel of request {ident} not valid in cycle 2")
            elif ident not in self.delayed:
                lane = self.subchannels[kind]
                check(lane.output_loaded and lane.output_stage[0][1] == ident,
                      f"cycle {t}: request {ident} into an idle subchannel not valid in cycle 5")

    def idle(self):
        return (not self.live and self.ingress_register is None
                and self.access is None and not self.reads_due
                and self.hint_register is None
                and not self.cancel_fifo and not self.counter_events and not self.lost_pending
                and not self.merge_pending and not self.drop_pending
                and self.evaluation_index is None and self.evaluation_counts is None
                and self.evaluation_products is None and self.evaluation_result is None
                and all(lane.command_pipe is None and not lane.output_stage
                        and lane.grant is None and lane.occupancy() == 0
                        for lane in self.subchannels)
                and not any(bank.busy() for bank in self.banks))

    def check_drained(self):
        check(not self.live, f"{len(self.live)} accepted requests never ended")
