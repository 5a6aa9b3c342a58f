# ============================================================================
# isq_model.py : cycle-accurate port model of the isq scheduler
# ============================================================================

from dataclasses import dataclass, field

# ---- sizes -----------------------------------------------------------------
NUM_SLOTS = 4
NUM_PORTS = 4
NUM_LANES = 2
NUM_BANKS = 4
NUM_COPIES = 4
NUM_PREGS = 256
TABLE_WORDS = 32
TIME_BITS = 20
TIME_MASK = (1 << TIME_BITS) - 1
PAST = 1 << (TIME_BITS - 1)
REL_MAX = 127
KILL_WINDOW = 5
WHEEL_DEPTH = 48
QUEUE_DEPTH = 8
MISS_SLOTS = 16
WHEEL_GUARD = 2
WHEEL_FREE_MIN = 8
OP_MASK = (1 << 64) - 1

LATENCY_RESET = (1, 2, 3, 4, 5, 6, 8, 12)
RETRY_RESET = 4
HIGH_WATER_RESET = 6
COUNT_ENABLE_RESET = 0x1F
NUM_COUNTERS = 17

FREE, WAITING, HELD = 0, 1, 2
PRIMARY, REPLAY = 0, 1

# ---- counter addresses -----------------------------------------------------
CNT_ISSUE = 0x10
CNT_REPLAY = 0x14
CNT_KILL = 0x18
CNT_STALL_BANK = 0x1C
CNT_STALL_QUEUE = 0x1D
CNT_STALL_ROWS = 0x1E
CNT_MISS = 0x1F
CNT_CANCEL = 0x20


class UnknownValue(Exception):
    """A macro word never written since reset was read and used."""


class RuleViolation(Exception):
    """The inputs break a rule that rename or the load unit must keep."""


class HeldReadHazard(Exception):
    """A held group used a first-cycle table read that its own S5 overwrote."""


# ---- inputs ----------------------------------------------------------------
@dataclass
class Inputs:
    rst_n: int = 1
    disp_valid: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    disp_op: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    miss_valid: list = field(default_factory=lambda: [0] * NUM_LANES)
    miss_cancel: list = field(default_factory=lambda: [0] * NUM_LANES)
    miss_preg: list = field(default_factory=lambda: [0] * NUM_LANES)
    miss_time: list = field(default_factory=lambda: [0] * NUM_LANES)


# ---- op fields -------------------------------------------------------------
class Op:
    __slots__ = ("bits", "rob", "dst_v", "dst", "srcs", "cls")

    def __init__(self, bits):
        bits &= OP_MASK
        self.bits = bits
        self.rob = bits & 0x3FF
        self.dst = (bits >> 10) & 0xFF
        self.dst_v = (bits >> 18) & 1
        self.srcs = (((bits >> 27) & 1, (bits >> 19) & 0xFF),
                     ((bits >> 36) & 1, (bits >> 28) & 0xFF))
        self.cls = (bits >> 37) & 7

    def valid_sources(self):
        return [preg for valid, preg in self.srcs if valid]


def encode_op(rob=0, dst=None, src1=None, src2=None, cls=0, payload=0,
              hint1=0, hint2=0, port=0, junk=0):
    """Build a 68-bit dispatch word. A field given as None is invalid and
    carries bits of junk instead of a register number."""
    junk_dst, junk_src1, junk_src2 = junk & 0xFF, (junk >> 8) & 0xFF, (junk >> 16) & 0xFF
    word = rob & 0x3FF
    word |= (junk_dst if dst is None else (dst & 0xFF)) << 10
    word |= (0 if dst is None else 1) << 18
    word |= (junk_src1 if src1 is None else (src1 & 0xFF)) << 19
    word |= (0 if src1 is None else 1) << 27
    word |= (junk_src2 if src2 is None else (src2 & 0xFF)) << 28
    word |= (0 if src2 is None else 1) << 36
    word |= (cls & 7) << 37
    word |= (payload & 0xFFFFFF) << 40
    word |= (hint1 & 1) << 64
    word |= (hint2 & 1) << 65
    word |= (port & 3) << 66
    return word


# ---- pipeline records ------------------------------------------------------
class Slot:
    """One op of a dispatch group on its way from S1 to S6."""

    __slots__ = ("index", "op", "hints", "port", "E", "read", "value", "hazard",
                 "kind", "producer", "distance", "due", "delay", "lane",
                 "row", "select")

    def __init__(self, index, word, E):
        self.index = index
        self.op = Op(word)
        self.hints = ((word >> 64) & 1, (word >> 65) & 1)
        self.port = (word >> 66) & 3
        self.E = E
        self.read = [False, False]
        self.value = [None, None]
        self.hazard = [False, False]
        self.kind = [None, None]
        self.producer = [None, None]
        self.distance = [0, 0]
        self.due = [None, None]
        self.delay = None
        self.lane = False
        self.row = None
        self.select = None


class Group:
    __slots__ = ("slots", "E", "held", "s1_cycles")

    def __init__(self, slots, E, held):
        self.slots = slots
        self.E = E
        self.held = held
        self.s1_cycles = 0


class HistoryEntry:
    __slots__ = ("op", "wheel", "row", "killed")

    def __init__(self, op, wheel, row):
        self.op = op
        self.wheel = wheel
        self.row = row
        self.killed = False


class MissEntry:
    __slots__ = ("preg", "due", "written")

    def __init__(self, preg, due, written=False):
        self.preg = preg
        self.due = due
        self.written = written


# ---- model -----------------------------------------------------------------
class IsqModel:
    def __init__(self, depth=WHEEL_DEPTH, latency=LATENCY_RESET, retry=RETRY_RESET,
                 high_water=HIGH_WATER_RESET, count_enable=COUNT_ENABLE_RESET,
                 mask_in_reset=False):
        if not 48 <= depth <= 128:
            raise ValueError("wheel depth must be 48 to 128")
        self.depth = depth
        self.max_delay = depth - KILL_WINDOW - 3
        self.mask_in_reset = mask_in_reset
        self.reset_config = {
            "latency": [v & 0xF for v in latency],
            "retry": retry & 0x3F,
            "high_water": high_water & 0xF,
            "count_enable": count_enable & 0x1F,
        }

        # The synchroniser powers up holding 0, so the core stays in reset
        # until rst_n has been high for two edges.
        self.sync1 = 0
        self.sync2 = 0

        self.table = [[[[None, None] for _ in range(TABLE_WORDS)]
                       for _ in range(NUM_COPIES)] for _ in range(NUM_BANKS)]
        self.wheel_data = [[[None] * depth for _ in range(2)]
                           for _ in range(NUM_PORTS)]
        self.events = {}
        self.hazards = 0
        self.source_paths = {}
        self._clear()

    # ---- configuration and register map ------------------------------------
    def latency(self, cls):
        return self.config["latency"][cls] or 1

    def retry(self):
        return max(self.config["retry"], 3)

    def read_register(self, addr):
        if addr < 8:
            return self.config["latency"][addr]
        if addr == 0x08:
            return self.config["retry"]
        if addr == 0x09:
            return self.config["high_water"]
        if addr == 0x0A:
            return self.config["count_enable"]
        if 0x10 <= addr < 0x10 + NUM_COUNTERS:
            return self.counters[addr - 0x10]
        return None

    # ---- reset -------------------------------------------------------------
    def _clear(self):
        D = self.depth
        self.config = {
            "latency": list(self.reset_config["latency"]),
            "retry": self.reset_config["retry"],
            "high_water": self.reset_config["high_water"],
            "count_enable": self.reset_config["count_enable"],
        }
        self.counters = [0] * NUM_COUNTERS
        self.now = 0
        self.row_now = 0
        self.disp_ready = 0
        self.stall_causes = ()
        self.ready_seen = False
        self.s1 = self.s2 = self.s3 = self.s4 = self.s5 = self.s6 = None
        self.row_state = [[[FREE] * D for _ in range(2)] for _ in range(NUM_PORTS)]
        self.queue = [[] for _ in range(NUM_PORTS)]
        self.history = [[None] * KILL_WINDOW for _ in range(NUM_PORTS)]
        self.kill_out = [0] * NUM_PORTS
        self.ready = [1] * NUM_PREGS
        self.pending_set = [None] * NUM_PREGS
        self.set_schedule = {}
        self.producer_killed = [0] * NUM_PREGS
        self.miss_entries = [None] * MISS_SLOTS
        self.miss_reg = [None] * NUM_LANES

        # Macro contents survive reset in silicon but are never read before
        # a new write, so the model forgets them and such a read raises.
        for bank in self.table:
            for copy in bank:
                for word in copy:
                    word[0] = word[1] = None
        for port in self.wheel_data:
            for wheel in port:
                for row in range(D):
                    wheel[row] = None

    # ---- outputs -----------------------------------------------------------
    def outputs(self):
        # disp_ready is masked by core_reset in every reset cycle. The issue and
        # kill registers clear at the end of the first cycle in reset, so in
        # that cycle they still show the cycle before unless mask_in_reset is on.
        in_reset = self.sync2 == 0
        if in_reset and self.mask_in_reset:
            return {"disp_ready": 0, "iss_valid": [0] * NUM_PORTS,
                    "iss_op": [0] * NUM_PORTS, "kill": [0] * NUM_PORTS}
        iss_valid = []
        iss_op = []
        for p in range(NUM_PORTS):
            entry = self.history[p][0]
            iss_valid.append(1 if entry else 0)
            iss_op.append(entry.op.bits if entry else 0)
        return {"disp_ready": 0 if in_reset else self.disp_ready, "iss_valid": iss_valid,
                "iss_op": iss_op, "kill": list(self.kill_out)}

    # ---- rows, times and lookups -------------------------------------------
    def row_of(self, offset):
        return (self.row_now + offset) % self.depth

    def relative(self, time, base):
        r = (time - base) & TIME_MASK
        if r >= PAST:
            return 0
        return min(r, REL_MAX)

    def pending_entry(self, preg):
        for index, entry in enumerate(self.miss_entries):
            if entry is not None and entry.preg == preg:
                return index, entry
        return None, None

    def pending_count(self):
        return sum(1 for e in self.miss_entries if e is not None)

    def free_rows(self, port, wheel=PRIMARY):
        return self.row_state[port][wheel].count(FREE)

    def _search(self, port, wheel, offset):
        """First FREE row from the target offset, rows of offsets 0 and 1
        excluded, by the row states at the start of the cycle."""
        if not WHEEL_GUARD <= offset < self.depth:
            raise AssertionError("target offset %d outside the search" % offset)
        states = self.row_state[port][wheel]
        order = list(range(offset, self.depth)) + list(range(WHEEL_GUARD, offset))
        for o in order:
            row = self.row_of(o)
            if states[row] == FREE:
                return row, o
        return None, None

    def _row_op(self, port, wheel, row):
        bits = self.wheel_data[port][wheel][row]
        if bits is None:
            raise UnknownValue("port %d wheel %d row %d read before written"
                               % (port, wheel, row))
        return Op(bits)

    def _count(self, addr, amount=1, enable_bit=None):
        if enable_bit is not None and not (self.config["count_enable"] >> enable_bit) & 1:
            return
        index = addr - 0x10
        self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    # ---- one clk cycle -----------------------------------------------------
    def step(self, inputs):
        """Advance one cycle. Returns the outputs seen during this cycle."""
        if isinstance(inputs, dict):
            inputs = Inputs(**inputs)
        outputs = self.outputs()
        self.events = {"core_reset": self.sync2 == 0, "transfer": None,
                       "selected": [], "killed": [], "acted": [], "ignored": [],
                       "dropped": [], "entered": [0] * NUM_PORTS, "swap": [],
                       "table_writes": [], "miss_writes": [], "inserts": [],
                       "head_inserts": [], "dest_clears": [], "lost": [], "stall": ()}
        if self.sync2 == 0:
            self._clear()
        else:
            self._cycle(inputs)
        self.sync2 = self.sync1
        self.sync1 = inputs.rst_n & 1
        return outputs

    def _cycle(self, inp):
        D = self.depth
        x = self.now
        rowx = self.row_now
        ev = self.events
        if self.disp_ready:
            self.ready_seen = True

        # ---- D0 transfer and bank count ------------------------------------
        transfer = None
        if self.disp_ready and any(inp.disp_valid):
            transfer = self._transfer(inp, x)
            ev["transfer"] = transfer

        # ---- match cycle misses and cancels --------------------------------
        acted = []
        for lane in range(NUM_LANES):
            miss = self.miss_reg[lane]
            if miss is None:
                continue
            cancel, preg, time = miss
            if self.producer_killed[preg]:
                ev["ignored"].append((lane, cancel, preg))
                continue
            due = None if cancel else (x - 1 + max(time, 3)) & TIME_MASK
            acted.append((lane, cancel, preg, due))
        ev["acted"] = acted
        named = {preg for _, _, preg, _ in acted}

        # Kills, oldest entries first
        killed = []
        killed_dsts = set()
        for e in range(KILL_WINDOW - 1, -1, -1):
            level = []
            for p in range(NUM_PORTS):
                entry = self.history[p][e]
                if entry is None or entry.killed:
                    continue
                sources = entry.op.valid_sources()
                if any(s in named or s in killed_dsts for s in sources):
                    killed.append((p, e))
                    if entry.op.dst_v:
                        level.append(entry.op.dst)
            killed_dsts.update(level)
        killed_set = set(killed)
        ev["killed"] = [(p, e, self.history[p][e].op) for p, e in killed]

        dues = [due for _, cancel, _, due in acted if not cancel]
        if dues:
            kill_ready = max(dues, key=lambda t: (t - x) & TIME_MASK)
        else:
            kill_ready = (x + self.retry()) & TIME_MASK
        cleared = named | killed_dsts

        # ---- issue check ---------------------------------------------------
        fast = set()
        for p in range(NUM_PORTS):
            entry = self.history[p][0]
            if (entry is not None and entry.op.dst_v and (p, 0) not in killed_set
                    and self.latency(entry.op.cls) == 1):
                fast.add(entry.op.dst)

        def passes(op):
            for s in op.valid_sources():
                if self.ready[s] and s not in cleared:
                    continue
                if s in fast:
                    continue
                return False
            return True

        # ---- select and replay queue ---------------------------------------
        lane_slots = [None] * NUM_PORTS
        if self.s6 is not None:
            for slot in self.s6.slots:
                if slot is not None and slot.lane:
                    lane_slots[slot.port] = slot

        row_changes = {}

        def change(p, wheel, row, state):
            key = (p, wheel, row)
            if key in row_changes and row_changes[key] != state:
                raise AssertionError("two row updates at %r" % (key,))
            row_changes[key] = state

        wheel_writes = []
        selected = [None] * NUM_PORTS
        next_queue = [None] * NUM_PORTS
        for p in range(NUM_PORTS):
            states = self.row_state[p]
            lane = lane_slots[p]
            replay_op = self._row_op(p, REPLAY, rowx) if states[REPLAY][rowx] == WAITING else None
            primary_op = self._row_op(p, PRIMARY, rowx) if states[PRIMARY][rowx] == WAITING else None
            same = lane is not None and lane.row == rowx
            if same and (primary_op is None or primary_op.bits != lane.op.bits):
                raise AssertionError("lane op's wheel copy missing from its row")

            lane_ok = passes(lane.op) if lane is not None else False
            replay_ok = passes(replay_op) if replay_op is not None else False
            primary_ok = lane_ok if same else (passes(primary_op) if primary_op is not None else False)

            choice = None
            if lane is not None and lane_ok:
                choice = ("lane", lane.op, PRIMARY, lane.row)
            elif replay_op is not None and replay_ok:
                choice = ("replay", replay_op, REPLAY, rowx)
            elif primary_op is not None and primary_ok:
                choice = ("primary", primary_op, PRIMARY, rowx)
            if choice is not None:
                selected[p] = choice
                change(p, choice[2], choice[3], HELD)
                ev["selected"].append((p, choice[1], choice[0], choice[2], choice[3]))

            replay_left = replay_op is not None and (choice is None or choice[0] != "replay")
            primary_left = primary_op is not None and not (
                choice is not None and (choice[0] == "primary" or (choice[0] == "lane" and same)))
            offers = []
            if replay_left:
                ready = x + 3 if replay_ok else x + self.retry()
                offers.append((replay_op, ready & TIME_MASK, REPLAY, rowx, False))
                if replay_ok:
                    ev["lost"].append((p, replay_op))
            if primary_left:
                ready = x + 3 if primary_ok else x + self.retry()
                offers.append((primary_op, ready & TIME_MASK, PRIMARY, rowx, False))
                if primary_ok:
                    ev["lost"].append((p, primary_op))
            for e in range(KILL_WINDOW - 1, -1, -1):
                if (p, e) in killed_set:
                    entry = self.history[p][e]
                    offers.append((entry.op, kill_ready, entry.wheel, entry.row, True))

            # Queue head insert or swap
            queue = self.queue[p]
            room = QUEUE_DEPTH - len(queue)
            head_left = False
            swap = False
            if queue:
                head_op, head_ready = queue[0]
                rel = min(self.relative(head_ready, x + 2), self.max_delay)
                row, _ = self._search(p, REPLAY, 2 + rel)
                if row is not None:
                    head_left = True
                    change(p, REPLAY, row, WAITING)
                    wheel_writes.append((p, REPLAY, row, head_op.bits))
                    ev["head_inserts"].append((p, row, head_op))
                elif len(queue) == QUEUE_DEPTH and replay_left:
                    head_left = True
                    swap = True
                    change(p, REPLAY, rowx, WAITING)
                    wheel_writes.append((p, REPLAY, rowx, head_op.bits))
                    ev["swap"].append(p)

            entered = []
            for offer in offers:
                op, ready, wheel, row, was_killed = offer
                if swap:
                    takes = wheel == REPLAY and row == rowx and not was_killed
                else:
                    takes = len(entered) < 2 and len(entered) < room
                if takes:
                    entered.append((op, ready))
                    if not (swap and wheel == REPLAY and row == rowx):
                        change(p, wheel, row, FREE)
                elif was_killed:
                    change(p, wheel, row, WAITING)
            ev["entered"][p] = len(entered)
            next_queue[p] = (queue[1:] if head_left else list(queue)) + entered
            if len(next_queue[p]) > QUEUE_DEPTH:
                raise AssertionError("replay queue overflow")

        # ---- history, row release and kill outputs -------------------------
        for p, e in killed:
            self.history[p][e].killed = True
        next_kill = [0] * NUM_PORTS
        for p, e in killed:
            next_kill[p] |= 1 << e
        next_history = []
        for p in range(NUM_PORTS):
            oldest = self.history[p][KILL_WINDOW - 1]
            if oldest is not None and not oldest.killed:
                change(p, oldest.wheel, oldest.row, FREE)
            choice = selected[p]
            entry = HistoryEntry(choice[1], choice[2], choice[3]) if choice else None
            next_history.append([entry] + self.history[p][:KILL_WINDOW - 1])

        # ---- S5 table writes -----------------------------------------------
        table_writes = []
        idle_banks = []
        if self.s5 is not None:
            for i, slot in enumerate(self.s5.slots):
                if slot is not None and slot.op.dst_v:
                    time = (slot.select + self.latency(slot.op.cls)) & TIME_MASK
                    table_writes.append((i, slot.op.dst, time))
                else:
                    idle_banks.append(i)
        else:
            idle_banks = list(range(NUM_BANKS))
        new_entries = list(self.miss_entries)
        # No miss time is written while a held group makes its first reads.
        if self.s1 is not None and self.s1.held and self.s1.s1_cycles == 0:
            idle_banks = []
        for bank in idle_banks:
            for index, entry in enumerate(self.miss_entries):
                if entry is not None and not entry.written and entry.preg & 3 == bank:
                    table_writes.append((bank, entry.preg, entry.due))
                    new_entries[index] = MissEntry(entry.preg, entry.due, True)
                    ev["miss_writes"].append((bank, entry.preg, entry.due))
                    break
        ev["table_writes"] = table_writes
        written_halves = {(bank, preg >> 3, (preg >> 2) & 1) for bank, preg, _ in table_writes}

        # ---- S4 primary wheel search and write -----------------------------
        if self.s4 is not None:
            for slot in self.s4.slots:
                if slot is None:
                    continue
                p = slot.port
                row, offset = self._search(p, PRIMARY, 2 + slot.delay)
                if row is None:
                    raise AssertionError("primary wheel of port %d has no free row" % p)
                slot.row = row
                slot.select = slot.E if slot.lane else (x + offset) & TIME_MASK
                change(p, PRIMARY, row, WAITING)
                wheel_writes.append((p, PRIMARY, row, slot.op.bits))
                ev["inserts"].append((p, row, slot.op, slot.lane))

        # ---- S3 delay, lane and target -------------------------------------
        if self.s3 is not None:
            self._delays(self.s3)

        # ---- S1 reads, compares and clears ---------------------------------
        dest_clears = set()
        if self.s1 is not None:
            dest_clears = self._stage1(self.s1, written_halves)
        ev["dest_clears"] = sorted(dest_clears)

        # ---- ready vector, completions and producer-killed flags -----------
        next_cycle = (x + 1) & TIME_MASK
        sets = set()
        fired = self.set_schedule.pop(next_cycle, set())
        for preg in fired:
            if self.pending_set[preg] == next_cycle:
                sets.add(preg)
                self.pending_set[preg] = None
        for index, entry in enumerate(self.miss_entries):
            if entry is not None and entry.due == next_cycle:
                sets.add(entry.preg)
                new_entries[index] = None

        for p in range(NUM_PORTS):
            choice = selected[p]
            if choice is None or not choice[1].dst_v:
                continue
            op = choice[1]
            when = (x + max(self.latency(op.cls), 2)) & TIME_MASK
            self.pending_set[op.dst] = when
            self.set_schedule.setdefault(when, set()).add(op.dst)
            self.producer_killed[op.dst] = 0

        # Pending times, lane 1 newest
        for lane, cancel, preg, due in acted:
            index = None
            for i, entry in enumerate(new_entries):
                if entry is not None and entry.preg == preg:
                    index = i
                    break
            if index is None:
                old, _ = self.pending_entry(preg)
                index = old
            if cancel:
                if index is not None:
                    new_entries[index] = None
                continue
            if index is None:
                for i in range(MISS_SLOTS):
                    if self.miss_entries[i] is None and new_entries[i] is None:
                        index = i
                        break
            if index is None:
                ev["dropped"].append((lane, preg, due))
                continue
            new_entries[index] = MissEntry(preg, due, False)

        for i, entry in enumerate(new_entries):
            if entry is not None and (entry.preg in dest_clears or entry.preg in killed_dsts):
                new_entries[i] = None

        clears = cleared | dest_clears
        for preg in sets - clears:
            self.ready[preg] = 1
        for preg in clears:
            self.ready[preg] = 0
            self.pending_set[preg] = None
        for preg in dest_clears:
            self.producer_killed[preg] = 0
        for preg in killed_dsts:
            self.producer_killed[preg] = 1
        self.miss_entries = new_entries

        # ---- counters ------------------------------------------------------
        for p in range(NUM_PORTS):
            if self.history[p][0] is not None:
                self._count(CNT_ISSUE + p, 1, 0)
            if ev["entered"][p]:
                self._count(CNT_REPLAY + p, ev["entered"][p], 1)
            if self.kill_out[p]:
                self._count(CNT_KILL + p, bin(self.kill_out[p]).count("1"), 2)
        if not self.disp_ready:
            for cause in self.stall_causes:
                self._count(cause, 1, 3)
        for _, cancel, _, _ in acted:
            self._count(CNT_CANCEL if cancel else CNT_MISS, 1, 4)

        # ---- dispatch ready ------------------------------------------------
        causes = []
        if transfer is not None and transfer.held:
            causes.append(CNT_STALL_BANK)
        if any(len(q) > self.config["high_water"] for q in self.queue):
            causes.append(CNT_STALL_QUEUE)
        if any(self.free_rows(p) < WHEEL_FREE_MIN for p in range(NUM_PORTS)):
            causes.append(CNT_STALL_ROWS)
        self.stall_causes = tuple(causes)
        ev["stall"] = self.stall_causes
        next_ready = 0 if causes else 1

        # ---- commit the edge -----------------------------------------------
        for (p, wheel, row), state in row_changes.items():
            self.row_state[p][wheel][row] = state
        for p, wheel, row, bits in wheel_writes:
            self.wheel_data[p][wheel][row] = bits
        for bank, preg, time in table_writes:
            for copy in self.table[bank]:
                copy[preg >> 3][(preg >> 2) & 1] = time
        self.queue = next_queue
        self.history = next_history
        self.kill_out = next_kill
        self.disp_ready = next_ready

        held_first = self.s1 is not None and self.s1.held and self.s1.s1_cycles == 1
        self.s6 = self.s5
        self.s5 = self.s4
        self.s4 = self.s3
        self.s3 = self.s2
        if held_first:
            if transfer is not None:
                raise AssertionError("transfer while a group is held in S1")
            self.s2 = None
        else:
            self.s2 = self.s1
            self.s1 = transfer

        self.miss_reg = [None] * NUM_LANES
        for lane in range(NUM_LANES):
            if inp.miss_valid[lane]:
                if not self.ready_seen:
                    raise RuleViolation("miss presented before disp_ready rose")
                self.miss_reg[lane] = (inp.miss_cancel[lane] & 1, inp.miss_preg[lane] & 0xFF,
                                       inp.miss_time[lane] & TIME_MASK)

        self.now = next_cycle
        self.row_now = (rowx + 1) % D

    # ---- D0 ----------------------------------------------------------------
    def _transfer(self, inp, x):
        slots = [None] * NUM_SLOTS
        ports = set()
        counts = [0] * NUM_BANKS
        for i in range(NUM_SLOTS):
            if not inp.disp_valid[i]:
                continue
            slot = Slot(i, inp.disp_op[i], 0)
            if slot.port in ports:
                raise RuleViolation("two ops of one group on port %d" % slot.port)
            ports.add(slot.port)
            if slot.op.dst_v and slot.op.dst & 3 != i:
                raise RuleViolation("slot %d destination %d outside bank %d" % (i, slot.op.dst, i))
            for j, (valid, preg) in enumerate(slot.op.srcs):
                if valid and not slot.hints[j]:
                    counts[preg & 3] += 1
            slots[i] = slot
        held = max(counts) > 4
        E = (x + 6 + (1 if held else 0)) & TIME_MASK
        for slot in slots:
            if slot is not None:
                slot.E = E
        return Group(slots, E, held)

    # ---- S1 ----------------------------------------------------------------
    def _stage1(self, group, written_halves):
        first = group.s1_cycles == 0
        last = not group.held or not first
        group.s1_cycles += 1

        # Table reads, copy n of the bank or n - 4 in the second cycle
        numbers = [0] * NUM_BANKS
        for slot in group.slots:
            if slot is None:
                continue
            for j, (valid, preg) in enumerate(slot.op.srcs):
                if not valid or slot.hints[j]:
                    continue
                bank = preg & 3
                n = numbers[bank]
                numbers[bank] += 1
                if (n < 4) != first:
                    continue
                copy = n if n < 4 else n - 4
                slot.read[j] = True
                slot.value[j] = self.table[bank][copy][preg >> 3][(preg >> 2) & 1]
                if group.held and first and (bank, preg >> 3, (preg >> 2) & 1) in written_halves:
                    slot.hazard[j] = True

        if not last:
            return set()

        # Last S1 cycle compares
        flight = [(1, self.s2), (2, self.s3), (3, self.s4), (4, self.s5), (5, self.s6)]
        dest_clears = set()
        for slot in group.slots:
            if slot is None:
                continue
            for j, (valid, preg) in enumerate(slot.op.srcs):
                if not valid:
                    continue
                if slot.hints[j]:
                    slot.kind[j] = "hint"
                    continue
                producer = None
                for earlier in group.slots[:slot.index]:
                    if earlier is not None and earlier.op.dst_v and earlier.op.dst == preg:
                        producer = earlier
                if producer is not None:
                    slot.kind[j] = "group"
                    slot.producer[j] = producer
                    continue
                for k, ahead in flight:
                    if ahead is None:
                        continue
                    for other in ahead.slots:
                        if other is not None and other.op.dst_v and other.op.dst == preg:
                            producer = other
                    if producer is not None:
                        slot.kind[j] = "flight"
                        slot.producer[j] = producer
                        slot.distance[j] = k
                        break
                if producer is not None:
                    continue
                if self.ready[preg]:
                    slot.kind[j] = "ready"
                    continue
                _, entry = self.pending_entry(preg)
                if entry is not None and not entry.written:
                    slot.kind[j] = "pending"
                    slot.due[j] = entry.due
                    continue
                slot.kind[j] = "table"
            if slot.op.dst_v:
                dest_clears.add(slot.op.dst)
        return dest_clears

    # ---- S3 ----------------------------------------------------------------
    def _delays(self, group):
        for slot in group.slots:
            if slot is None:
                continue
            E = slot.E
            terms = [0]
            for j in range(2):
                kind = slot.kind[j]
                if kind is not None:
                    path = kind + (str(slot.distance[j]) if kind == "flight" else "")
                    self.source_paths[path] = self.source_paths.get(path, 0) + 1
                if kind is None or kind in ("hint", "ready"):
                    continue
                if kind == "group":
                    producer = slot.producer[j]
                    terms.append(producer.delay + self.latency(producer.op.cls))
                elif kind == "flight":
                    producer = slot.producer[j]
                    k = slot.distance[j]
                    if k == 1:
                        base = producer.delay
                    else:
                        base = (producer.select - producer.E) & TIME_MASK
                    base += self.latency(producer.op.cls)
                    terms.append(min(max(0, base - k), REL_MAX))
                elif kind == "pending":
                    terms.append(self.relative(slot.due[j], E))
                elif kind == "table":
                    if not slot.read[j]:
                        raise AssertionError("table source without a read")
                    value = slot.value[j]
                    if value is None:
                        raise UnknownValue("table word of register %d read before written"
                                           % slot.op.srcs[j][1])
                    if slot.hazard[j]:
                        self.hazards += 1
                        raise HeldReadHazard("held group read register %d in its first S1 "
                                             "while S5 wrote it" % slot.op.srcs[j][1])
                    terms.append(self.relative(value, E))
            slot.delay = min(self.max_delay, max(terms))
            slot.lane = slot.delay == 0
