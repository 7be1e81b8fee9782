import dataclasses
from collections import deque

TAG_MASK = 0xFFF
TAG_HALF = 0x800
LEAD = 768
HOLD = 256
SWEEP_DISTANCE = 1024
QUEUE_DEPTH = 64
BANKS = 16
SOURCES = 16

READ, WRITE, CONFIG_WRITE, CONFIG_READ = range(4)

# writable registers by address: name, mask and reset value
REGISTERS = {
    **{source: (f"INC{source}", 0x3F, 16) for source in range(SOURCES)},
    0x10: ("V_PRESCALE", 0xFF, 0),
    0x11: ("T_ACT", 0x3F, 7),
    0x12: ("T_RD_PRE", 0x3F, 2),
    0x13: ("T_WR_PRE", 0x3F, 6),
    0x14: ("T_RD_RD", 0x3F, 2),
    0x15: ("T_RD_WR", 0x3F, 3),
    0x16: ("T_WR_RD", 0x3F, 4),
    0x17: ("T_WR_WR", 0x3F, 2),
    0x18: ("T_BURST", 0x07, 2),
    0x19: ("STS_CTRL", 0x01, 1),
}
QUEUE_FULL_ADDRESS = 0x1A
BIST_STATUS_ADDRESS = 0x1B
VERSION_ADDRESS = 0x1F
# bits 5:4 give log2 of the depth over 64
VERSIONS = {64: 0x5C02, 256: 0x5C22}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

# broken variants, each used only by the test that shows its check can fail
FAULTS = frozenset({
    "no_bypass",             # every request goes through the SRAM queue
    "unsafe_bypass",         # bypass sees only the SRAM count and the filled slots
    "no_source_order",       # a younger entry of a source may pass an older one in the window
    "no_v_hold",             # V never holds
    "no_hold_after_issue",   # an issued entry leaves the V test at once, even with its window empty
    "no_sweep",              # stale last tags are never pulled up
    "no_timer_hold",         # timers count while the bank's command waits in the east buffer
    "no_anti_starvation",    # row hits ignore a stale row miss in their window
    "pick_by_tag_only",      # each bank offers its lowest tag, eligible or not
    "no_issued_last",        # the bank that issued re-offers its stale candidate
    "lead_input_hold",       # a request over V + LEAD waits in the input register
    "start_sync_resets_low", # the start synchronizer resets to 0
    "flags_before_readback", # a pending queue-full word goes ahead of a read-back
    "bist_fail_ungated",     # BIST_STATUS bit 1 shows the last flags while done is low
})

INPUT_DEFAULTS = {
    "req_valid": 0, "req_op": 0, "req_source": 0, "req_rank": 0, "req_bank": 0,
    "req_row": 0, "req_col": 0, "req_burst": 0, "req_tag": 0,
    "cmd_ready": 1, "sts_ready": 1,
    "core_rst_n": 1, "test_mode": 0, "scan_en": 0,
    "mbist_start": 0,
}


def lower(a, b):
    return bool(((a - b) & TAG_MASK) & TAG_HALF)


def tag_max(a, b):
    return b if lower(a, b) else a


def tag_min(a, b):
    return a if lower(a, b) else b


def below_by_more(tag, v, distance):
    return lower(tag, v) and ((v - tag) & TAG_MASK) > distance


@dataclasses.dataclass
class Options:
    queue_depth: int = QUEUE_DEPTH
    window_depth: int = 1
    # A refill read decided in cycle r puts its entry in the window from cycle
    # r + refill_latency: tile address register, macro read, tile data register
    # and the wire to the window.
    refill_latency: int = 4
    # An entry written into the SRAM queue in cycle n can be read by a refill
    # decided in cycle n + sram_write_latency or later.
    sram_write_latency: int = 1
    # Cycles from the edge that transfers a command to the cycle in which its
    # bank's timers run again, the bank may issue again and its credit is back.
    # 0 follows the interface text literally, and a registered departure pulse
    # makes it 1.
    departure_delay: int = 0
    # "older" lets only a stale row miss older than the row hit block it.
    # "window" is the rule as first written, where any stale row miss in the
    # window blocks every row hit. It deadlocks when the miss sits behind an
    # older row hit of its own source.
    stale_miss_scope: str = "free"
    east_depth: int = 4
    credits: int | None = None
    # March C- takes ten accesses per word, and the stub four cycles more
    bist_cycles: int | None = None
    bist_failing: frozenset = frozenset()
    faults: frozenset = frozenset()

    def __post_init__(self):
        self.faults = frozenset(self.faults)
        unknown = self.faults - FAULTS
        if unknown:
            raise ValueError(f"unknown fault {sorted(unknown)}")
        if self.queue_depth not in VERSIONS:
            raise ValueError(f"queue depth {self.queue_depth}, not one of {sorted(VERSIONS)}")
        if self.credits is None:
            self.credits = self.east_depth
        if self.bist_cycles is None:
            self.bist_cycles = 10 * self.queue_depth + 4
        if self.stale_miss_scope not in ("free", "older", "window"):
            raise ValueError(f"unknown stale_miss_scope {self.stale_miss_scope}")


@dataclasses.dataclass(eq=False)
class Request:
    op: int
    source: int
    bank: int
    row: int
    col: int
    burst: int
    tag: int
    order: int
    finish: int = 0
    entered: int = 0

    @property
    def write(self):
        return self.op == WRITE


@dataclasses.dataclass
class Command:
    request: Request
    activate: bool


class Bank:
    def __init__(self):
        self.window = []
        self.sram = deque()
        self.staging = None
        self.refills = []
        self.count = 0
        self.open_row = None
        self.timers = {"act": 0, "pre": 0, "rd": 0, "wr": 0}
        self.waiting = False
        self.issued_last = False
        self.previous_offer = None
        self.kept = None

    def hit(self, entry):
        return self.open_row == entry.row

    def live(self):
        yield from self.window
        yield from (entry for entry, _ in self.sram)
        if self.staging is not None:
            yield self.staging
        yield from (entry for entry, _ in self.refills)


class HailstoneModel:
    def __init__(self, options=None, **settings):
        self.options = options or Options(**settings)
        self.cycle = 0
        self.start_sync = [1, 1]
        self.reset_sync = [1, 1]
        self._clear()
        self.req_ready = 1

    def _clear(self):
        opt = self.options
        self.registers = {address: reset for address, (_, _, reset) in REGISTERS.items()}
        self.input_register = None
        self.tag_stage = None
        self.enqueue_stage = None
        self.last = [0] * SOURCES
        self.v = 0
        self.prescale_count = 0
        self.sweep = 0
        self.banks = [Bank() for _ in range(BANKS)]
        self.credits = opt.credits
        self.mux_stage = None
        self.east = []
        self.departures = []
        self.status = None
        self.flags_sent = 0
        self.req_ready = 0
        self.order = 0
        self.start_sync = [0, 0] if "start_sync_resets_low" in opt.faults else [1, 1]
        self.start_seen_low = False
        self.bist_state = "idle"
        self.bist_left = 0
        self.bist_done = 0
        self.bist_fail = 0

    # configuration registers

    def register(self, name):
        return self.registers[ADDRESS[name]]

    def _read_register(self, address, flags):
        if address in self.registers:
            return self.registers[address]
        if address == QUEUE_FULL_ADDRESS:
            return flags
        if address == BIST_STATUS_ADDRESS:
            failed = self.bist_fail != 0
            if "bist_fail_ungated" not in self.options.faults:
                failed = failed and self.bist_done
            return int(failed) << 1 | self.bist_done
        if address == VERSION_ADDRESS:
            return VERSIONS[self.options.queue_depth]
        return 0

    def _write_register(self, address, value):
        if address in REGISTERS:
            self.registers[address] = value & REGISTERS[address][1]

    def queue_full_flags(self):
        depth = self.options.queue_depth
        head = self.input_register
        waiting = head.bank if head is not None and head.op in (READ, WRITE) else None
        return sum(1 << index for index, bank in enumerate(self.banks)
                   if bank.count >= depth or (bank.count == depth - 1 and index == waiting))

    # introspection for checks

    def live_tags(self):
        tags = []
        if self.tag_stage is not None:
            source = self.tag_stage.source
            tags.append(self._finish_tag(source, self.tag_stage.burst, self.last[source]))
        if self.enqueue_stage is not None:
            tags.append(self.enqueue_stage.finish)
        for bank in self.banks:
            tags.extend(entry.finish for entry in bank.live())
        return tags

    def outputs(self):
        out = {
            "req_ready": self.req_ready,
            "cmd_valid": 0, "cmd_rank": 0, "cmd_bank": 0, "cmd_row": 0, "cmd_col": 0,
            "cmd_write": 0, "cmd_activate": 0, "cmd_burst": 0, "cmd_source": 0, "cmd_tag": 0,
            "sts_valid": int(self.status is not None),
            "sts_data": self.status or 0,
            "tdo": 0, "scan_out": 0,
            "mbist_done": self.bist_done,
            "mbist_fail": self.bist_fail if self.bist_done else 0,
        }
        if self.east:
            command = self.east[0]
            request = command.request
            out.update(
                cmd_valid=1, cmd_rank=request.bank >> 3, cmd_bank=request.bank & 7,
                cmd_row=request.row, cmd_col=request.col, cmd_write=int(request.write),
                cmd_activate=int(command.activate), cmd_burst=request.burst,
                cmd_source=request.source, cmd_tag=request.tag,
            )
        return out

    # tag unit

    def _finish_tag(self, source, burst, last):
        increment = self.registers[source] * (burst + 1)
        tag = (tag_max(last, self.v) + increment) & TAG_MASK
        if "lead_input_hold" in self.options.faults:
            return tag
        return tag_min(tag, (self.v + LEAD) & TAG_MASK)

    def _over_lead(self, request):
        last = self.last[request.source]
        if self.tag_stage is not None and self.tag_stage.source == request.source:
            last = self.tag_stage.finish
        increment = self.registers[request.source] * (request.burst + 1)
        tag = (tag_max(last, self.v) + increment) & TAG_MASK
        return lower((self.v + LEAD) & TAG_MASK, tag)

    # eligibility and pick

    def _stale_miss(self, bank, position):
        scope = self.options.stale_miss_scope
        if scope == "older":
            entries = bank.window[:position]
        elif scope == "free":
            entries = [entry for index, entry in enumerate(bank.window)
                       if not any(older.source == entry.source for older in bank.window[:index])]
        else:
            entries = bank.window
        return any(not bank.hit(entry) and below_by_more(entry.finish, self.v, HOLD) for entry in entries)

    def _eligible(self, bank, position):
        entry = bank.window[position]
        faults = self.options.faults
        if entry.entered >= self.cycle:
            return False
        if "no_source_order" not in faults:
            if any(older.source == entry.source for older in bank.window[:position]):
                return False
        timers = bank.timers
        if bank.hit(entry):
            if timers["wr" if entry.write else "rd"]:
                return False
            if "no_anti_starvation" not in faults and self._stale_miss(bank, position):
                return False
            return True
        if timers["act"]:
            return False
        return bank.open_row is None or timers["pre"] == 0

    def _offer(self, bank):
        if bank.waiting:
            return None
        best = None
        if "pick_by_tag_only" in self.options.faults:
            for position, entry in enumerate(bank.window):
                if entry.entered < self.cycle and (best is None or lower(entry.finish, bank.window[best].finish)):
                    best = position
            if best is None or not self._eligible(bank, best):
                return None
            return bank.window[best]
        for position, entry in enumerate(bank.window):
            if self._eligible(bank, position) and (best is None or lower(entry.finish, bank.window[best].finish)):
                best = position
        return None if best is None else bank.window[best]

    def _pick(self):
        if self.credits <= 0:
            return None
        winner = None
        for index, bank in enumerate(self.banks):
            offer = exact = self._offer(bank)
            if bank.issued_last:
                # without the flag the offer formed a cycle ahead still names the entry just issued
                offer = bank.previous_offer if "no_issued_last" in self.options.faults else None
            bank.previous_offer = exact
            if offer is not None and (winner is None or lower(offer.finish, winner[1].finish)):
                winner = (index, offer)
        return winner

    # bank queues

    def _bypass_allowed(self, bank):
        depth = self.options.window_depth
        faults = self.options.faults
        if "no_bypass" in faults:
            return False
        if "unsafe_bypass" in faults:
            return not bank.sram and len(bank.window) < depth
        return not bank.sram and bank.staging is None and not bank.refills and len(bank.window) < depth

    def _queue_port(self, bank, arriving, enter):
        opt = self.options
        now = self.cycle
        readable = bool(bank.sram) and bank.sram[0][1] <= now
        want_refill = readable and len(bank.window) + len(bank.refills) < opt.window_depth
        written = now + opt.sram_write_latency
        refill = None

        if arriving is not None and self._bypass_allowed(bank):
            arriving.entered = enter
            return arriving, None

        if bank.staging is not None:
            if arriving is not None:
                # the staged write keeps the port so that staging never overflows
                bank.sram.append((bank.staging, written))
                bank.staging = arriving
            elif want_refill:
                refill = bank.sram.popleft()[0]
            else:
                bank.sram.append((bank.staging, written))
                bank.staging = None
        elif want_refill:
            refill = bank.sram.popleft()[0]
            bank.staging = arriving
        elif arriving is not None:
            bank.sram.append((arriving, written))

        if refill is not None:
            bank.refills.append((refill, now + opt.refill_latency))
        return None, refill

    # inputs are the pins during one cycle, the result is the outputs after the edge that ends it

    def step(self, inputs):
        pins = dict(INPUT_DEFAULTS)
        pins.update(inputs)
        opt = self.options
        faults = opt.faults
        now = self.cycle

        # reset and its synchronizer
        if not pins["core_rst_n"]:
            self._clear()
            self.reset_sync = [0, 0]
            self.cycle += 1
            return self.outputs()
        in_reset = not pins["test_mode"] and not self.reset_sync[1]
        self.reset_sync = [1, self.reset_sync[0]]
        if in_reset:
            self._clear()
            self.cycle += 1
            return self.outputs()

        # channel transfers at the coming edge
        req_fire = pins["req_valid"] and self.req_ready
        cmd_fire = bool(self.east) and pins["cmd_ready"]
        sts_fire = self.status is not None and pins["sts_ready"]
        status_free = self.status is None or sts_fire
        flags = self.queue_full_flags()
        flags_due = status_free and self.register("STS_CTRL") and flags != self.flags_sent
        register_write = None

        # pick
        winner = self._pick()

        # virtual time hold
        hold = False
        if "no_v_hold" not in faults:
            hold = any(below_by_more(entry.finish, self.v, HOLD) for bank in self.banks for entry in bank.window)
            hold = hold or any(bank.kept is not None and below_by_more(bank.kept.finish, self.v, HOLD)
                               for bank in self.banks)

        # tag stage
        tagged = self.tag_stage
        if tagged is not None:
            tagged.finish = self._finish_tag(tagged.source, tagged.burst, self.last[tagged.source])
            self.last[tagged.source] = tagged.finish

        # sweep
        visited = self.sweep
        self.sweep = (self.sweep + 1) % SOURCES
        if "no_sweep" not in faults and (tagged is None or tagged.source != visited):
            if below_by_more(self.last[visited], self.v, SWEEP_DISTANCE):
                self.last[visited] = (self.v - SWEEP_DISTANCE) & TAG_MASK

        # enqueue, refills and arrivals in the windows
        arriving = self.enqueue_stage
        for index, bank in enumerate(self.banks):
            entering = arriving if arriving is not None and arriving.bank == index else None
            bypassed, _ = self._queue_port(bank, entering, now + 1)
            landed = [entry for entry, due in bank.refills if due == now + 1]
            bank.refills = [(entry, due) for entry, due in bank.refills if due != now + 1]
            for entry in landed:
                entry.entered = now + 1
                bank.window.append(entry)
            if bypassed is not None:
                bank.window.append(bypassed)
            if landed or bypassed is not None:
                bank.kept = None
        self.enqueue_stage = tagged
        self.tag_stage = None

        # input register
        head = self.input_register
        counts = [bank.count for bank in self.banks]
        status_load = None
        if head is not None:
            if head.op == CONFIG_WRITE:
                register_write = (head.col & 0x3F, head.row)
                self.input_register = None
            elif head.op == CONFIG_READ:
                if status_free and not ("flags_before_readback" in faults and flags_due):
                    address = head.col & 0x3F
                    status_load = (1 << 30) | (head.tag << 22) | (address << 16) | self._read_register(address, flags)
                    self.input_register = None
            elif self.banks[head.bank].count < opt.queue_depth and not ("lead_input_hold" in faults and self._over_lead(head)):
                self.banks[head.bank].count += 1
                self.tag_stage = head
                self.input_register = None
        if req_fire:
            self.input_register = Request(
                op=pins["req_op"], source=pins["req_source"],
                bank=pins["req_rank"] * 8 + pins["req_bank"],
                row=pins["req_row"], col=pins["req_col"], burst=pins["req_burst"],
                tag=pins["req_tag"], order=self.order,
            )
            self.order += 1

        # status channel
        if sts_fire:
            self.status = None
        if status_load is not None:
            self.status = status_load
        elif flags_due:
            self.status = (2 << 30) | flags
            self.flags_sent = flags

        # east buffer
        if cmd_fire:
            departed = self.east.pop(0)
            self.departures.append((now + 1 + opt.departure_delay, departed.request.bank))
        # a command that finds the buffer full is lost, which only more credits than entries allow
        if self.mux_stage is not None:
            if len(self.east) < opt.east_depth:
                self.east.append(self.mux_stage)
            self.mux_stage = None

        # timers count unless held
        for bank in self.banks:
            if bank.waiting and "no_timer_hold" not in faults:
                continue
            for name, value in bank.timers.items():
                bank.timers[name] = max(value - 1, 0)

        # issue
        for bank in self.banks:
            bank.issued_last = False
        if winner is not None:
            index, entry = winner
            bank = self.banks[index]
            miss = not bank.hit(entry)
            burst_gap = entry.burst * self.register("T_BURST")
            prefix = "T_WR_" if entry.write else "T_RD_"
            if miss:
                bank.timers["act"] = self.register("T_ACT")
            bank.timers["pre"] = self.register(prefix + "PRE") + burst_gap
            bank.timers["rd"] = self.register(prefix + "RD") + burst_gap
            bank.timers["wr"] = self.register(prefix + "WR") + burst_gap
            if entry in bank.window:
                bank.window.remove(entry)
                bank.count -= 1
            bank.open_row = entry.row
            # with the window empty and the queue not, the entry stays in the V test until the next one arrives
            if not bank.window and bank.count and "no_hold_after_issue" not in faults:
                bank.kept = entry
            bank.issued_last = True
            bank.waiting = True
            self.credits -= 1
            self.mux_stage = Command(entry, miss)

        # departures return credits and release their banks
        due = [bank for edge, bank in self.departures if edge == now + 1]
        self.departures = [(edge, bank) for edge, bank in self.departures if edge != now + 1]
        for index in due:
            self.credits += 1
            self.banks[index].waiting = False

        # virtual time
        if not hold:
            if self.prescale_count >= self.register("V_PRESCALE"):
                self.v = (self.v + 1) & TAG_MASK
                self.prescale_count = 0
            else:
                self.prescale_count += 1

        # memory test stub
        start = self.start_sync[1]
        self.start_sync = [pins["mbist_start"], self.start_sync[0]]
        if self.bist_state == "waiting":
            if self.input_register is None and self.tag_stage is None and self.enqueue_stage is None \
                    and not any(bank.count for bank in self.banks):
                self.bist_state = "running"
                self.bist_left = opt.bist_cycles
        elif self.bist_state == "running":
            self.bist_left -= 1
            if self.bist_left == 0:
                self.bist_state = "idle"
                self.bist_done = 1
                self.bist_fail = sum(1 << index for index in opt.bist_failing)
        if not start:
            self.start_seen_low = True
        elif self.start_seen_low and self.bist_state == "idle":
            self.start_seen_low = False
            self.bist_state = "waiting"
            self.bist_done = 0

        if register_write is not None:
            self._write_register(*register_write)

        # request ready for the next cycle, from the counts before the edge
        head_kept = head is not None and self.input_register is head
        moved_to = head.bank if head is not None and not head_kept and head.op in (READ, WRITE) else None
        incoming = self.input_register if req_fire else None
        if self.bist_state != "idle":
            self.req_ready = 0
        elif incoming is None:
            self.req_ready = int(not head_kept)
        elif incoming.op == CONFIG_WRITE:
            self.req_ready = 1
        elif incoming.op == CONFIG_READ:
            self.req_ready = 0
        else:
            count = counts[incoming.bank]
            self.req_ready = int(count < opt.queue_depth
                                 and not (count == opt.queue_depth - 1 and moved_to == incoming.bank)
                                 and not ("lead_input_hold" in faults and self._over_lead(incoming)))

        self.cycle += 1
        return self.outputs()
