import os
import random
import sys
import unittest
from collections import defaultdict, deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from hailstone_model import (  # noqa: E402
    ADDRESS, CONFIG_READ, CONFIG_WRITE, READ, TAG_MASK, WRITE, HailstoneModel,
)

DEPTHS = (64, 256)
VERSION = {64: 0x5C02, 256: 0x5C22}
BIST_STATUS = 0x1B
SPAN_BOUND = 1793
HALF_SPACE_BOUND = 2047
LATENCY = 7
LATENCY_LIMIT = 10
REFILL_GAP = 6
TIMER_NAMES = ("T_ACT", "T_RD_PRE", "T_WR_PRE", "T_RD_RD", "T_RD_WR", "T_WR_RD", "T_WR_WR", "T_BURST")


class Bench:
    def __init__(self, **options):
        self.model = HailstoneModel(**options)
        self.out = self.model.outputs()
        self.pending = deque()
        self.accepted = []
        self.commands = []
        self.words = []
        self.config = {name: value for name, value in
                       ((name, self.model.register(name)) for name in TIMER_NAMES)}
        self.timer_log = []
        self.max_span = 0
        self.track_span = False
        self.next_tag = 0

    @property
    def edge(self):
        return self.model.cycle

    @property
    def depth(self):
        return self.model.options.queue_depth

    def request(self, bank, source=0, op=READ, row=0, col=0, burst=0, tag=None):
        if tag is None:
            tag = self.next_tag
            self.next_tag = (self.next_tag + 1) & 0xFF
        self.pending.append(dict(req_op=op, req_source=source, req_rank=bank >> 3, req_bank=bank & 7,
                                 req_row=row, req_col=col, req_burst=burst, req_tag=tag))

    def configure(self, name, value):
        self.pending.append(dict(req_op=CONFIG_WRITE, req_col=ADDRESS[name], req_row=value))
        if name in self.config:
            self.config[name] = value

    def read_register(self, address, tag=0):
        self.pending.append(dict(req_op=CONFIG_READ, req_col=address, req_tag=tag))

    def tick(self, cmd_ready=1, sts_ready=1, **pins):
        inputs = dict(cmd_ready=cmd_ready, sts_ready=sts_ready, **pins)
        packet = self.pending[0] if self.pending else None
        if packet is not None:
            inputs.update(packet, req_valid=1)
        reset = not pins.get("core_rst_n", 1)
        req_fire = packet is not None and self.out["req_ready"] and not reset
        cmd_fire = self.out["cmd_valid"] and cmd_ready and not reset
        sts_fire = self.out["sts_valid"] and sts_ready and not reset
        before = self.out
        self.out = self.model.step(inputs)
        if reset:
            # requests already accepted are lost with the reset
            self.accepted.clear()
            self.commands.clear()
            self.timer_log.clear()
        if req_fire:
            self.pending.popleft()
            self.accepted.append((self.edge, packet))
        if cmd_fire:
            self.commands.append((self.edge, {name: value for name, value in before.items() if name.startswith("cmd_")}))
            self.timer_log.append((self.edge, dict(self.config)))
        if sts_fire:
            self.words.append((self.edge, before["sts_data"]))
        if self.track_span:
            self.max_span = max(self.max_span, tag_span(self.model))
        return req_fire, cmd_fire

    def run(self, cycles, **pins):
        for _ in range(cycles):
            self.tick(**pins)

    def drain(self, limit=5000):
        for _ in range(limit):
            if not self.pending and len(self.commands) >= self.issued_requests():
                return
            self.tick()
        raise AssertionError(f"{len(self.commands)} commands for {self.issued_requests()} requests "
                             f"and {len(self.pending)} unsent after {limit} cycles")

    def issued_requests(self):
        return sum(1 for _, packet in self.accepted if packet["req_op"] in (READ, WRITE))


def tag_span(model):
    tags = model.live_tags()
    if len(tags) < 2:
        return 0
    offsets = [((tag - model.v + 2048) & TAG_MASK) - 2048 for tag in tags]
    return max(offsets) - min(offsets)


def bank_of(fields, prefix):
    return fields[prefix + "rank"] * 8 + fields[prefix + "bank"]


def check_scoreboard(bench, complete=True):
    expected = defaultdict(deque)
    for _, packet in bench.accepted:
        if packet["req_op"] in (READ, WRITE):
            expected[(packet["req_source"], bank_of(packet, "req_"))].append(packet)
    open_rows = {}
    for edge, command in bench.commands:
        bank = bank_of(command, "cmd_")
        key = (command["cmd_source"], bank)
        assert expected[key], f"edge {edge}: command with no request {command}"
        packet = expected[key].popleft()
        for field in ("row", "col", "burst", "tag"):
            assert command["cmd_" + field] == packet["req_" + field], \
                f"edge {edge}: source {key[0]} bank {bank} {field} {command['cmd_' + field]} expected {packet['req_' + field]}"
        assert command["cmd_write"] == (packet["req_op"] == WRITE), f"edge {edge}: direction"
        miss = open_rows.get(bank) != command["cmd_row"]
        assert command["cmd_activate"] == miss, f"edge {edge}: activate {command['cmd_activate']} on bank {bank}"
        open_rows[bank] = command["cmd_row"]
    if complete:
        left = sum(len(queue) for queue in expected.values())
        assert left == 0, f"{left} accepted requests never issued"


def check_timer_spacing(bench):
    ready = defaultdict(lambda: {"act": 0, "pre": 0, "rd": 0, "wr": 0})
    opened = set()
    for (edge, command), (_, config) in zip(bench.commands, bench.timer_log):
        bank = bank_of(command, "cmd_")
        due = ready[bank]
        if command["cmd_activate"]:
            assert edge >= due["act"], f"edge {edge}: bank {bank} activate {due['act'] - edge} early"
            if bank in opened:
                assert edge >= due["pre"], f"edge {edge}: bank {bank} precharge {due['pre'] - edge} early"
        else:
            name = "wr" if command["cmd_write"] else "rd"
            assert edge >= due[name], f"edge {edge}: bank {bank} {name} hit {due[name] - edge} early"
        gap = command["cmd_burst"] * config["T_BURST"]
        prefix = "T_WR_" if command["cmd_write"] else "T_RD_"
        if command["cmd_activate"]:
            due["act"] = edge + config["T_ACT"]
        for name in ("pre", "rd", "wr"):
            due[name] = edge + config[prefix + name.upper()] + gap
        opened.add(bank)


def minimum_timers(bench):
    for name in TIMER_NAMES:
        bench.configure(name, 0)


# latency probe

def check_latency(**options):
    bench = Bench(**options)
    latencies = []
    for probe, bank in enumerate((0, 5, 9, 15, 7)):
        bench.run(40)
        bench.request(bank, source=probe * 3 % 16, op=probe % 2, row=probe, col=probe)
        bench.drain()
        accepted = bench.accepted[-1][0]
        transferred = bench.commands[-1][0]
        latencies.append(transferred - accepted)
    assert max(latencies) <= 10, f"latency {latencies} over the limit"
    assert latencies == [LATENCY] * len(latencies), f"latency {latencies}, expected {LATENCY}"
    return latencies


# a probe accepted at every offset behind another request to its bank

def check_latency_after_request(**options):
    results = []
    for offset in range(13):
        bench = Bench(**options)
        minimum_timers(bench)
        bench.drain()
        bench.run(20)
        bench.request(6, source=1, row=3)
        bench.run(offset)
        bench.request(6, source=2, row=3, tag=0x7F)
        queued = None
        while bench.pending:
            req_fire, _ = bench.tick()
            if req_fire and not bench.pending:
                queued = bench.model.banks[6].count
        bench.drain()
        accepted = bench.accepted[-1][0]
        transferred = [edge for edge, command in bench.commands if command["cmd_tag"] == 0x7F][0]
        results.append((offset, queued, transferred - accepted))
    empty = [latency for _, queued, latency in results if queued == 0]
    behind = [latency for _, queued, latency in results if queued]
    assert empty and behind, f"offsets reached only one case: {results}"
    assert max(empty) <= LATENCY_LIMIT and set(empty) == {LATENCY}, f"empty bank: {results}"
    # one request ahead: picked at the latest in the probe's cycle 3, refill pickable 6 cycles later
    assert max(behind) <= 3 + REFILL_GAP + 3, f"one request ahead: {results}"
    return results


# saturating traffic

def saturating_run(bench, rng, warm, window, source_plan, bank_plan):
    counts = {"accepted": 0, "issued": 0, "full": 0}
    index = 0
    for cycle in range(warm + window):
        if not bench.pending:
            source, burst = source_plan(index)
            bench.request(bank_plan(index), source=source, op=rng.randrange(2), row=rng.randrange(4),
                          col=rng.randrange(1024), burst=burst)
            index += 1
        req_fire, cmd_fire = bench.tick()
        if cycle >= warm:
            counts["accepted"] += bool(req_fire)
            counts["issued"] += bool(cmd_fire)
            counts["full"] += bool(bench.model.queue_full_flags())
    return counts["accepted"] / window, counts["issued"] / window, counts["full"]


def check_throughput(**options):
    bench = Bench(**options)
    rng = random.Random(11)
    minimum_timers(bench)
    accept, issue, full = saturating_run(bench, rng, 1000, 4000,
                                         lambda index: (index % 16, rng.randrange(8)), lambda index: index % 16)
    assert accept == 1.0 and issue == 1.0, f"accept_per_cycle {accept}, issue_per_cycle {issue}"
    assert full == 0, f"a bank queue was full in {full} cycles"
    return accept, issue


# a few active banks, each working from its SRAM queue

def few_banks_rates(banks, **options):
    bench = Bench(**options)
    rng = random.Random(banks)
    minimum_timers(bench)
    # fewer than six banks fill their queues, so these start 32 words short of full
    # at any depth
    load = (bench.depth - 32 if banks < REFILL_GAP else 32) * banks
    for index in range(load):
        bench.request(index % banks, source=index % 16, op=index % 2, row=rng.randrange(4))
    bench.run(load + 20, cmd_ready=0)
    accept, issue, _ = saturating_run(bench, rng, 200, 3000, lambda index: (index % 16, 0),
                                      lambda index: rng.randrange(banks))
    return accept, issue


def check_few_banks(**options):
    rates = {}
    for banks in (1, 2, 4, 8):
        accept, issue = few_banks_rates(banks, **options)
        expected = min(1.0, banks / REFILL_GAP)
        assert abs(issue - expected) < 0.005, f"{banks} banks: issue_per_cycle {issue:.4f}, expected {expected:.4f}"
        assert abs(accept - expected) < 0.02, f"{banks} banks: accept_per_cycle {accept:.4f}, expected {expected:.4f}"
        rates[banks] = issue
    return rates


# refill timing: the next request of a bank comes from its SRAM queue

def check_refill_timing(**options):
    bench = Bench(**options)
    minimum_timers(bench)
    bench.drain()
    for index in range(5):
        bench.request(5, source=index % 3, row=0)
    bench.drain()
    edges = [edge for edge, command in bench.commands if bank_of(command, "cmd_") == 5]
    gaps = [later - earlier for earlier, later in zip(edges, edges[1:])]
    assert gaps == [REFILL_GAP] * 4, f"transfer gaps {gaps}, expected {REFILL_GAP}"
    return gaps


# order per source and bank

def check_order(**options):
    bench = Bench(**options)
    rng = random.Random(5)
    for cycle in range(6000):
        if rng.random() < 0.45 and len(bench.pending) < 4:
            bench.request(rng.randrange(4), source=rng.randrange(4), op=rng.randrange(2),
                          row=rng.randrange(3), burst=rng.randrange(4))
        bench.tick(cmd_ready=int(rng.random() < 0.8))
    bench.drain()
    check_scoreboard(bench)
    return len(bench.commands)


# tag span

def check_span(cycles=40000, **options):
    bench = Bench(**options)
    rng = random.Random(23)
    bench.configure("INC0", 63)
    bench.configure("INC15", 1)
    bench.track_span = True
    stall_left = 0
    wraps = 0
    last_v = 0
    for cycle in range(cycles):
        if not bench.pending:
            draw = rng.random()
            if cycle % 3100 == 3000:
                bench.request(rng.randrange(16), source=15, op=READ, row=rng.randrange(8))
            elif draw < 0.3:
                bench.request(rng.randrange(16), source=0, op=rng.randrange(2), row=rng.randrange(8), burst=7)
            elif draw < 0.8:
                bench.request(rng.randrange(16), source=rng.randrange(1, 15), op=rng.randrange(2),
                              row=rng.randrange(8), burst=rng.randrange(4))
        if stall_left == 0 and rng.random() < 0.0005:
            stall_left = rng.choice((200, 900, 1500))
        stall_left = max(stall_left - 1, 0)
        bench.tick(cmd_ready=int(stall_left == 0 and rng.random() < 0.9))
        wraps += bench.model.v < last_v
        last_v = bench.model.v
        assert bench.max_span <= SPAN_BOUND, f"cycle {cycle}: live tags span {bench.max_span}"
    assert wraps >= 3, f"V wrapped only {wraps} times"
    bench.drain(20000)
    check_scoreboard(bench)
    return bench.max_span, wraps


# a refill held off by staged writes

def check_refill_gap(bound, **options):
    bench = Bench(**options)
    minimum_timers(bench)
    bench.configure("INC0", 63)
    bench.configure("INC1", 0)
    bench.configure("INC3", 63)
    for _ in range(3):
        bench.request(12, source=0, burst=7)
    bench.drain()
    for bank in (8, 9, 10, 11):
        bench.request(bank, source=2, row=1)
    for _ in range(2):
        bench.request(5, source=0, burst=7)
    bench.request(5, source=1, tag=0xEE)
    bench.run(1021, cmd_ready=0)

    # The second high tag issues just before it is stale, and a stream to the
    # same bank then keeps the staging register busy, so the refill of the low
    # tag waits while the window of bank 5 is empty and V runs on.
    bench.track_span = True
    for _ in range(70):
        bench.request(5, source=3, burst=7)
    bench.run(1, cmd_ready=0)
    bench.drain()
    check_scoreboard(bench)
    assert bench.max_span <= bound, f"live tags span {bench.max_span}, bound {bound}"
    return bench.max_span


# a bank drains a full queue of stale entries

def check_stale_drain(bound, **options):
    bench = Bench(**options)
    minimum_timers(bench)
    bench.configure("INC1", 63)
    bench.configure("INC2", 0)
    bench.configure("V_PRESCALE", 255)
    for _ in range(2):
        bench.request(12, source=1, burst=7)
    bench.drain()
    for bank in (8, 9, 10, 11):
        bench.request(bank, source=3, row=1)
    bench.request(5, source=1, burst=7)
    for _ in range(bench.depth - 1):
        bench.request(5, source=2, row=0)
    bench.configure("V_PRESCALE", 0)
    bench.run(1300, cmd_ready=0)

    # Every refill of bank 5 brings an entry far behind V, while source 1
    # keeps tags at V + LEAD live in the other banks. After 21 picks a burst
    # of 18 requests to bank 5 holds one refill back by its staged writes.
    bench.track_span = True
    picks = 0
    burst_cycle = None
    for cycle in range(2000 + REFILL_GAP * (bench.depth - 64)):
        if burst_cycle is None and picks >= 21:
            burst_cycle = cycle + 1
        if cycle == burst_cycle:
            for _ in range(18):
                bench.request(5, source=4, row=0)
        if not bench.pending:
            bench.request(cycle % 4, source=1, burst=7, row=cycle % 3)
        _, cmd_fire = bench.tick()
        picks += cmd_fire and bank_of(bench.commands[-1][1], "cmd_") == 5
    bench.drain()
    check_scoreboard(bench)
    assert bench.max_span <= bound, f"live tags span {bench.max_span}, bound {bound}"
    return bench.max_span


# sweep of stale last tags

def check_sweep(**options):
    bench = Bench(**options)
    for cycle in range(2700):
        if cycle % 2 == 0:
            bench.request(4 + cycle // 2 % 4, source=1, row=0)
        bench.tick()
    bench.drain()
    for bank in (8, 9, 10, 11):
        bench.request(bank, source=2, row=1)
    bench.request(2, source=1, row=5, tag=0xA1)
    bench.request(3, source=15, row=5, tag=0xAF)
    bench.run(30, cmd_ready=0)
    bench.drain()
    # source 15 has been idle since reset while V moved more than half the tag space
    order = [command["cmd_tag"] for _, command in bench.commands if command["cmd_row"] == 5]
    assert order == [0xAF, 0xA1], f"issue order {[hex(tag) for tag in order]}"
    return order


# timer spacing with back pressure

def check_timer_spacing_run(**options):
    bench = Bench(**options)
    rng = random.Random(8)
    for name, value in zip(TIMER_NAMES, (9, 5, 12, 4, 7, 10, 6, 2)):
        bench.configure(name, value)
    ready_left = 0
    stall_left = 0
    for cycle in range(8000):
        if rng.random() < 0.5 and len(bench.pending) < 4:
            bench.request(rng.randrange(4), source=rng.randrange(16), op=rng.randrange(2),
                          row=rng.randrange(3), burst=rng.randrange(8))
        if ready_left == 0 and stall_left == 0:
            ready_left, stall_left = rng.randrange(1, 30), rng.randrange(1, 90)
        if ready_left:
            ready_left -= 1
            bench.tick(cmd_ready=1)
        else:
            stall_left -= 1
            bench.tick(cmd_ready=0)
    bench.drain()
    check_scoreboard(bench)
    check_timer_spacing(bench)
    return len(bench.commands)


# anti-starvation

def check_anti_starvation(**options):
    bench = Bench(**options)
    bench.configure("INC0", 1)
    bench.configure("INC1", 1)
    bench.configure("T_RD_PRE", 63)
    bench.configure("T_RD_RD", 0)
    bench.configure("T_ACT", 0)
    bench.configure("T_BURST", 0)
    bench.request(3, source=0, row=5)
    bench.request(3, source=1, row=9, tag=0xEE)
    for cycle in range(1500):
        if cycle % 3 == 0:
            bench.request(3, source=0, row=5, tag=cycle & 0x7F)
        bench.tick()
    accepted = [edge for edge, packet in bench.accepted if packet.get("req_tag") == 0xEE][0]
    served = [edge for edge, command in bench.commands if command["cmd_tag"] == 0xEE and command["cmd_source"] == 1]
    assert served, "the row miss never issued"
    # V reaches the hold after H + 1 steps and the precharge timer needs 63 more
    assert served[0] - accepted <= 400, f"row miss waited {served[0] - accepted} cycles"
    hits_before = sum(1 for edge, command in bench.commands if edge < served[0] and command["cmd_source"] == 0)
    assert hits_before >= 30, f"only {hits_before} row hits were served ahead of the miss"
    return served[0] - accepted


# a stale row miss behind an older row hit of its own source

def check_stale_miss_progress(**options):
    bench = Bench(**options)
    bench.configure("INC0", 0)
    bench.configure("V_PRESCALE", 255)
    bench.request(4, source=1, row=0)
    bench.drain()
    for bank in (8, 9, 10, 11):
        bench.request(bank, source=2, row=1)
    bench.request(4, source=0, row=0, tag=0x51)
    bench.request(4, source=0, row=3, tag=0x52)
    bench.configure("V_PRESCALE", 0)
    bench.run(400, cmd_ready=0)
    window = bench.model.banks[4].window
    assert [entry.tag for entry in window] == [0x51, 0x52] and window[0].finish == window[1].finish
    bench.drain(2000)
    check_scoreboard(bench)
    return True


# rules that need a second window entry change nothing at depth 1

def mixed_traffic(bench, seed):
    rng = random.Random(seed)
    bench.configure("T_RD_PRE", 20)
    bench.configure("T_ACT", 12)
    stall_left = 0
    for cycle in range(6000):
        if rng.random() < 0.5 and len(bench.pending) < 4:
            bench.request(rng.randrange(4), source=rng.randrange(3), op=rng.randrange(2),
                          row=rng.randrange(3), burst=rng.randrange(4))
        if stall_left == 0 and rng.random() < 0.003:
            stall_left = rng.choice((100, 400))
        stall_left = max(stall_left - 1, 0)
        bench.tick(cmd_ready=int(stall_left == 0 and rng.random() < 0.9))
    bench.drain()
    check_scoreboard(bench)
    return bench.commands


def check_same_commands(variant, window_depth=1):
    for seed in (1, 2):
        reference = mixed_traffic(Bench(window_depth=window_depth), seed)
        changed = mixed_traffic(Bench(window_depth=window_depth, **variant), seed)
        assert changed == reference, f"seed {seed}: {variant} changes the commands at depth {window_depth}"
    return len(reference)


def check_bank_order(**options):
    for seed in (1, 2):
        bench = Bench(**options)
        commands = mixed_traffic(bench, seed)
        accepted = defaultdict(list)
        for _, packet in bench.accepted:
            if packet["req_op"] in (READ, WRITE):
                accepted[bank_of(packet, "req_")].append((packet["req_source"], packet["req_tag"]))
        issued = defaultdict(list)
        for _, command in commands:
            issued[bank_of(command, "cmd_")].append((command["cmd_source"], command["cmd_tag"]))
        for bank, order in accepted.items():
            assert issued[bank] == order, f"seed {seed}: bank {bank} issues out of channel order"
    return True


DEPTH_TWO_RULES = (
    {"faults": {"no_source_order"}},
    {"faults": {"no_anti_starvation"}},
    {"faults": {"pick_by_tag_only"}},
    {"stale_miss_scope": "window"},
)


# configuration read-back and queue-full words

def check_status(**options):
    bench = Bench(**options)
    bench.read_register(0x1F, tag=0x11)
    bench.read_register(0x03, tag=0x12)
    bench.configure("INC3", 0x55)
    bench.read_register(0x03, tag=0x13)
    bench.pending.append(dict(req_op=CONFIG_WRITE, req_col=0x1C, req_row=0x1234))
    bench.read_register(0x1C, tag=0x14)
    bench.run(30)
    words = [word for _, word in bench.words]
    assert words == [0x4000_0000 | 0x11 << 22 | 0x1F << 16 | VERSION[bench.depth],
                     0x4000_0000 | 0x12 << 22 | 0x03 << 16 | 16,
                     0x4000_0000 | 0x13 << 22 | 0x03 << 16 | 0x15,
                     0x4000_0000 | 0x14 << 22 | 0x1C << 16], [hex(word) for word in words]

    # a read-back holds the north side while bank 6 fills to exactly its depth
    count = len(bench.words)
    bench.read_register(0x1F, tag=0x15)
    for _ in range(bench.depth + 1):
        bench.request(6, source=1)
    bench.read_register(0x11, tag=0x16)
    bench.run(bench.depth + 56, cmd_ready=0, sts_ready=0)
    assert bench.model.queue_full_flags() == 1 << 6 and not bench.pending
    bench.run(10, cmd_ready=0)
    bench.run(300)
    words = [word for _, word in bench.words[count:]]
    assert words == [0x4000_0000 | 0x15 << 22 | 0x1F << 16 | VERSION[bench.depth],
                     0x4000_0000 | 0x16 << 22 | 0x11 << 16 | 7,
                     0x8000_0000 | 1 << 6,
                     0x8000_0000], [hex(word) for word in words]
    bench.drain()
    check_scoreboard(bench)
    return True


# BIST_STATUS: done and any fail of the memory test, read through the request channel

def memory_test_wait(bench, cycles):
    # a wait that must outlast memory tests, given at 64 words
    return cycles * bench.depth // 64


def run_memory_test(bench, limit=2000, **pins):
    limit = memory_test_wait(bench, limit)
    bench.run(3, mbist_start=0, **pins)
    for _ in range(limit):
        bench.tick(mbist_start=1, **pins)
        if bench.out["mbist_done"]:
            return
    raise AssertionError(f"memory test not done after {limit} cycles")


def check_bist_status(**options):
    bench = Bench(**options)
    after = 0b11 if bench.model.options.bist_failing else 0b01
    bench.read_register(BIST_STATUS, tag=1)
    bench.pending.append(dict(req_op=CONFIG_WRITE, req_col=BIST_STATUS, req_row=0xFFFF))
    bench.read_register(BIST_STATUS, tag=2)
    bench.run(20)
    run_memory_test(bench)
    bench.read_register(BIST_STATUS, tag=3)
    bench.pending.append(dict(req_op=CONFIG_WRITE, req_col=BIST_STATUS, req_row=0))
    bench.read_register(BIST_STATUS, tag=4)
    bench.run(20)

    # a read held behind a stopped status channel leaves once the next test has started
    bench.read_register(ADDRESS["STS_CTRL"], tag=5)
    bench.read_register(BIST_STATUS, tag=6)
    bench.run(20, sts_ready=0)
    assert not bench.pending, "reads not accepted"
    bench.run(3, sts_ready=0, mbist_start=0)
    bench.run(20, sts_ready=0, mbist_start=1)
    assert not bench.out["req_ready"] and not bench.out["mbist_done"], "second test not started"
    run_memory_test(bench)
    bench.read_register(BIST_STATUS, tag=7)
    bench.run(20)

    bench.run(4, core_rst_n=0)
    bench.run(3)
    bench.read_register(BIST_STATUS, tag=8)
    bench.run(20)
    values = {word >> 22 & 0xFF: word & 0xFFFF for _, word in bench.words if word >> 16 & 0x3F == BIST_STATUS}
    expected = {1: 0, 2: 0, 3: after, 4: after, 6: 0, 7: after, 8: 0}
    assert values == expected, f"BIST_STATUS read {values}, expected {expected}"
    return values


# R1: credits and the east buffer under random back pressure

def check_credits(**options):
    bench = Bench(**options)
    rng = random.Random(3)
    minimum_timers(bench)
    for cycle in range(6000):
        if not bench.pending:
            bench.request(rng.randrange(16), source=rng.randrange(16), op=rng.randrange(2),
                          row=rng.randrange(4), burst=rng.randrange(8))
        bench.tick(cmd_ready=int(rng.random() < 0.6))
    bench.drain(20000)
    bench.run(4)
    check_scoreboard(bench)
    assert bench.model.credits == bench.model.options.credits, "credits lost"
    return len(bench.commands)


# R2: the bank offers its lowest eligible entry

def check_lowest_eligible(**options):
    bench = Bench(**options)
    bench.configure("V_PRESCALE", 255)
    for source, increment in ((1, 1), (2, 2), (3, 3)):
        bench.configure(f"INC{source}", increment)
    for name, value in (("T_RD_RD", 0), ("T_RD_WR", 63), ("T_RD_PRE", 0), ("T_ACT", 0), ("T_BURST", 0)):
        bench.configure(name, value)
    bench.request(2, source=0, op=READ, row=7, tag=0x10)
    bench.drain()
    for bank in (4, 5, 6, 7):
        bench.request(bank, source=bank, row=1, tag=0x20 + bank)
    bench.request(2, source=1, op=WRITE, row=7, tag=0xA0)
    bench.request(2, source=2, op=READ, row=7, tag=0xB0)
    bench.request(9, source=3, op=READ, row=1, tag=0xC0)
    bench.run(20, cmd_ready=0)
    bench.drain()
    order = [command["cmd_tag"] for _, command in bench.commands if command["cmd_tag"] >= 0xA0]
    assert order == [0xB0, 0xC0, 0xA0], f"issue order {[hex(tag) for tag in order]}"
    check_scoreboard(bench)
    return order


# R3: a bypass never overtakes a refill

def check_bypass_order(**options):
    for gap in range(14):
        for row_step in (0, 1):
            bench = Bench(**options)
            for index in range(3):
                bench.request(5, source=0, row=index * row_step)
            bench.run(gap + 3)
            for index in range(3, 6):
                bench.request(5, source=0, row=index * row_step)
            bench.drain()
            try:
                check_scoreboard(bench)
            except AssertionError as error:
                raise AssertionError(f"gap {gap}, row step {row_step}: {error}") from None
    return True


# R4: neither reset alone starts the memory test

def check_reset_never_starts_test(**options):
    bench = Bench(**options)
    rng = random.Random(4)

    def traffic(cycles, start, expect_ready=True, **pins):
        for _ in range(cycles):
            if not bench.pending and rng.random() < 0.3:
                bench.request(rng.randrange(16), source=rng.randrange(16), row=rng.randrange(4))
            bench.tick(mbist_start=start, **pins)
            if expect_ready:
                assert bench.out["req_ready"], f"edge {bench.edge}: request channel held"

    traffic(20, 0)
    traffic(5, 1, expect_ready=False)
    for _ in range(memory_test_wait(bench, 2000)):
        bench.tick(mbist_start=1)
        if bench.out["mbist_done"]:
            break
    assert bench.out["mbist_done"] and bench.out["req_ready"], "first test did not finish"
    traffic(200, 1)

    bench.run(4, core_rst_n=0, mbist_start=1)
    bench.run(3, mbist_start=1)
    traffic(memory_test_wait(bench, 1500), 1)
    assert not bench.out["mbist_done"], "done survived a core reset"

    traffic(memory_test_wait(bench, 1500), 0)
    traffic(5, 1, expect_ready=False)
    for _ in range(memory_test_wait(bench, 2000)):
        bench.tick(mbist_start=1)
        if bench.out["mbist_done"]:
            break
    assert bench.out["mbist_done"], "second test did not run"
    bench.request(3, source=4, row=2, tag=0x77)
    bench.drain()
    assert bench.commands[-1][1]["cmd_tag"] == 0x77
    check_scoreboard(bench)
    return True


# R5: a source far over its rate never holds the channel

def check_over_rate_source(**options):
    bench = Bench(**options)
    rng = random.Random(9)
    minimum_timers(bench)
    bench.configure("INC0", 63)
    bench.track_span = True
    accept, issue, full = saturating_run(bench, rng, 1000, 4000,
                                         lambda index: (index % 16, 7 if index % 16 == 0 else 0),
                                         lambda index: rng.randrange(16))
    assert accept == 1.0, f"accept_per_cycle {accept}"
    assert full == 0, f"a bank queue was full in {full} cycles"
    assert bench.max_span <= 2047, f"live tags span {bench.max_span}"
    return accept, bench.max_span


# R6: reloads of one never let a bank issue twice

def check_reload_one(**options):
    bench = Bench(**options)
    rng = random.Random(6)
    for name in TIMER_NAMES:
        bench.configure(name, 0 if name == "T_BURST" else 1)
    for cycle in range(3000):
        if not bench.pending:
            bench.request(rng.randrange(3), source=rng.randrange(16), op=rng.randrange(2),
                          row=rng.randrange(2), burst=rng.randrange(8))
        bench.tick()
    bench.drain()
    check_scoreboard(bench)
    check_timer_spacing(bench)
    return len(bench.commands)


class ModelTest(unittest.TestCase):
    def assert_caught(self, check, *args, **options):
        with self.assertRaises(AssertionError):
            check(*args, **options)

    def at_depths(self, check, *args, **options):
        for depth in DEPTHS:
            with self.subTest(queue_depth=depth):
                check(*args, queue_depth=depth, **options)

    def test_latency_probe(self):
        check_latency()

    def test_latency_probe_catches_fault(self):
        self.assert_caught(check_latency, faults={"no_bypass"})

    def test_latency_after_request(self):
        check_latency_after_request()

    def test_latency_after_request_catches_fault(self):
        self.assert_caught(check_latency_after_request, faults={"no_bypass"})

    def test_throughput(self):
        check_throughput()

    def test_throughput_catches_fault(self):
        self.assert_caught(check_throughput, east_depth=2)

    def test_few_banks(self):
        self.at_depths(check_few_banks)

    def test_few_banks_catch_slow_refill(self):
        self.at_depths(self.assert_caught, check_few_banks, refill_latency=5)

    def test_refill_timing(self):
        check_refill_timing()

    def test_refill_timing_catches_slow_refill(self):
        self.assert_caught(check_refill_timing, refill_latency=5)

    def test_order_per_source_and_bank(self):
        self.at_depths(check_order)

    def test_order_catches_unsafe_bypass(self):
        self.at_depths(self.assert_caught, check_order, faults={"unsafe_bypass"})

    def test_order_catches_fault_at_depth_two(self):
        self.assert_caught(check_order, window_depth=2, faults={"no_source_order"})

    def test_tag_span(self):
        self.at_depths(check_span)

    def test_tag_span_catches_missing_hold(self):
        self.at_depths(self.assert_caught, check_span, faults={"no_v_hold"})

    def test_refill_gap_within_bound(self):
        check_refill_gap(SPAN_BOUND)

    def test_refill_gap_catches_missing_hold(self):
        self.assert_caught(check_refill_gap, bound=SPAN_BOUND, faults={"no_hold_after_issue"})

    def test_stale_drain_within_bound(self):
        self.at_depths(check_stale_drain, SPAN_BOUND)

    def test_stale_drain_catches_missing_hold(self):
        self.at_depths(self.assert_caught, check_stale_drain, bound=SPAN_BOUND, faults={"no_hold_after_issue"})

    def test_stale_drain_without_hold_passes_half_space(self):
        self.at_depths(self.assert_caught, check_stale_drain, bound=HALF_SPACE_BOUND, faults={"no_hold_after_issue"})

    def test_sweep(self):
        check_sweep()

    def test_sweep_catches_fault(self):
        self.assert_caught(check_sweep, faults={"no_sweep"})

    def test_timer_spacing(self):
        self.at_depths(check_timer_spacing_run)

    def test_timer_spacing_catches_fault(self):
        self.at_depths(self.assert_caught, check_timer_spacing_run, faults={"no_timer_hold"})

    def test_bank_order_at_depth_one(self):
        check_bank_order()

    def test_bank_order_catches_unsafe_bypass(self):
        self.assert_caught(check_bank_order, faults={"unsafe_bypass"})

    def test_bank_order_differs_at_depth_two(self):
        self.assert_caught(check_bank_order, window_depth=2)

    def test_depth_one_ignores_depth_two_rules(self):
        for variant in DEPTH_TWO_RULES:
            check_same_commands(variant)

    def test_depth_two_rules_change_commands_at_depth_two(self):
        for variant in DEPTH_TWO_RULES[:3]:
            self.assert_caught(check_same_commands, variant=variant, window_depth=2)

    def test_anti_starvation_at_depth_two(self):
        check_anti_starvation(window_depth=2)

    def test_anti_starvation_catches_fault_at_depth_two(self):
        self.assert_caught(check_anti_starvation, window_depth=2, faults={"no_anti_starvation"})

    def test_stale_miss_progress_at_depth_two(self):
        check_stale_miss_progress(window_depth=2)

    def test_stale_miss_deadlock_as_first_written_at_depth_two(self):
        self.assert_caught(check_stale_miss_progress, window_depth=2, stale_miss_scope="window")

    def test_status(self):
        self.at_depths(check_status)

    def test_status_catches_fault(self):
        self.at_depths(self.assert_caught, check_status, faults={"flags_before_readback"})

    def test_bist_status(self):
        self.at_depths(check_bist_status)

    def test_bist_status_with_a_failing_sram(self):
        self.at_depths(check_bist_status, bist_failing={5})

    def test_bist_status_catches_fault(self):
        self.at_depths(self.assert_caught, check_bist_status, bist_failing={5}, faults={"bist_fail_ungated"})

    def test_r1_credits(self):
        self.at_depths(check_credits)

    def test_r1_credits_catch_fault(self):
        self.at_depths(self.assert_caught, check_credits, credits=5)

    def test_r2_lowest_eligible_at_depth_two(self):
        check_lowest_eligible(window_depth=2)

    def test_r2_catches_fault_at_depth_two(self):
        self.assert_caught(check_lowest_eligible, window_depth=2, faults={"pick_by_tag_only"})

    def test_r3_bypass_order(self):
        check_bypass_order()

    def test_r3_catches_fault(self):
        self.assert_caught(check_bypass_order, faults={"unsafe_bypass"})

    def test_r4_reset_never_starts_test(self):
        self.at_depths(check_reset_never_starts_test)

    def test_r4_catches_fault(self):
        self.at_depths(self.assert_caught, check_reset_never_starts_test, faults={"start_sync_resets_low"})

    def test_r5_over_rate_source(self):
        check_over_rate_source()

    def test_r5_catches_fault(self):
        self.assert_caught(check_over_rate_source, faults={"lead_input_hold"})

    def test_r6_reload_one(self):
        self.at_depths(check_reload_one)

    def test_r6_catches_fault(self):
        self.at_depths(self.assert_caught, check_reload_one, faults={"no_issued_last"})


if __name__ == "__main__":
    unittest.main()
