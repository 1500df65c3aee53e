"""Cycle model of the vault engines and the top"""

import heapq
import random
from collections import deque

import lookup

VAULTS = 16
PARTITIONS = 8
PORTS = 8
TAGS = 256
BANKS = 16
FIFO_DEPTH = 16
INPUT_DEPTH = 2
WRITE_BUFFER = 4
LANE_DEPTH = 2
PORT_RESULTS = 16


class Config:
    """Block settings; the defaults are the plan's rules"""

    def __init__(self, **settings):
        self.queue_depth = 28
        self.bank_time = 28
        self.credits = 32
        self.latency = 80
        self.jitter = 16
        self.allowance = 32
        self.result_limit = 2
        self.fifo_depth = FIFO_DEPTH
        self.input_depth = INPUT_DEPTH
        self.fifo_reserve = 0
        self.admission = "plan"
        self.supply = "ports"
        self.ingress_depth = 1
        self.new_depth = 0
        self.lane_pass = False
        self.refill = "start"
        self.admit_writes = 2
        self.destinations = "pool"
        self.fill = "order"
        self.write_buffer = WRITE_BUFFER
        self.initial = "sram"
        self.fill_guard = 0
        self.park_limit = None
        self.seed = 1
        self.warmup = 4000
        self.cycles = 20000
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


class Lookup:
    __slots__ = ("port", "number", "vault", "walk", "expected", "accesses",
                 "status", "value")

    def __init__(self, port, number, vault, walk, expected):
        self.port = port
        self.number = number
        self.vault = vault
        self.walk = walk
        self.expected = expected
        self.accesses = 0
        self.status = None
        self.value = None


class Stats:
    def __init__(self):
        self.issued = 0
        self.issued_window = 0
        self.results = 0
        self.parked = 0
        self.replayed = 0
        self.result_parks = 0
        self.admit_parks = 0
        self.fifo_overflows = 0
        self.queue_sum = 0
        self.queue_samples = 0
        self.admission_stall_parked = 0
        self.busy_slots = 0
        self.slot_samples = 0
        self.mismatches = 0
        self.write_buffer_peak = 0
        self.causes = {}
        self.ports_blocked = 0
        self.lane_refusals = 0
        self.port_cycles = 0

    def count(self, cause):
        self.causes[cause] = self.causes.get(cause, 0) + 1


class VaultEngine:
    """One vault engine with its link and vault model"""

    def __init__(self, number, config, memory, partition, rng, stats):
        self.number = number
        self.config = config
        self.memory = memory
        self.partition = partition
        self.rng = rng
        self.stats = stats

        # admission and tags
        self.input = deque()
        self.free_tags = deque(range(TAGS))
        self.context = {}
        self.write_buffer = deque()

        # queue, pending FIFO and park
        self.queue = []
        self.fifo = deque()
        self.new_list = deque()
        self.head_skips = 0
        self.banks_queued = 0
        self.parked = deque()
        self.parked_new = deque()
        self.replays = []
        self.parked_results = deque()

        # scheduler
        self.bank_free = [0] * BANKS
        self.credits = 0
        self.credit_arrivals = deque()

        # vault side
        self.requests = deque()
        self.outstanding = set()
        self.vault_bank_free = [0] * BANKS
        self.ready = []
        self.sequence = 0
        self.second_flit = None
        self.initial_credits = config.credits

        # response pipeline
        self.read_slots = set()
        self.decisions = deque()
        self.block = None

    # vault model: start accesses, return credits, send flits
    def vault_side(self, cycle):
        config = self.config
        if self.initial_credits:
            self.initial_credits -= 1
            self.credit_arrivals.append(cycle + 1)
        while self.requests and self.requests[0][0] == cycle:
            _, tag, node = self.requests.popleft()
            assert tag not in self.outstanding, "second access for one tag"
            self.outstanding.add(tag)
            bank = node & 0xF
            assert self.vault_bank_free[bank] <= cycle, "vault bank overrun"
            self.vault_bank_free[bank] = cycle + config.bank_time
            self.credit_arrivals.append(cycle + 2)
            ready = cycle + config.latency + self.rng.randrange(config.jitter + 1)
            self.sequence += 1
            heapq.heappush(self.ready, (ready, self.sequence, tag, node))
        while self.credit_arrivals and self.credit_arrivals[0] <= cycle:
            self.credit_arrivals.popleft()
            self.credits += 1

        if self.second_flit is not None:
            self.second_flit = None
            return
        if self.ready and self.ready[0][0] <= cycle:
            _, _, tag, node = heapq.heappop(self.ready)
            self.outstanding.discard(tag)
            flit0, flit1 = self.memory.read(self.number, node)
            self.second_flit = tag
            self.capture(cycle, tag, flit0, flit1)

    # first flit at the port in cycle t0: read in t0 + 1, decide in t0 + 5
    def capture(self, cycle, tag, flit0, flit1):
        self.read_slots.add(cycle + 1)
        self.decisions.append((cycle + 5, tag, flit0, flit1))

    def read_context(self, tag):
        for entry_tag, payload in reversed(self.write_buffer):
            if entry_tag == tag:
                return payload
        return self.context[tag]

    def write(self, tag, payload):
        self.write_buffer.append((tag, payload))
        if len(self.write_buffer) > self.stats.write_buffer_peak:
            self.stats.write_buffer_peak = len(self.write_buffer)
        assert len(self.write_buffer) <= self.config.write_buffer, "write buffer overflow"

    def step(self, cycle, measuring):
        config = self.config
        stats = self.stats
        self.vault_side(cycle)
        queue_start = len(self.queue)
        queue_writes = 0
        if config.fill == "bank":
            self.banks_queued = 0
            for _, node in self.queue:
                self.banks_queued |= 1 << (node & 0xF)
        if measuring:
            snapshot = (len(self.fifo), len(self.new_list), len(self.input),
                        bool(self.parked or self.parked_new or self.replays))
        issued = False

        # issue the oldest entry whose bank is free
        if self.credits:
            for position, (tag, node) in enumerate(self.queue):
                bank = node & 0xF
                if self.bank_free[bank] <= cycle:
                    del self.queue[position]
                    self.bank_free[bank] = cycle + config.bank_time
                    self.credits -= 1
                    self.requests.append((cycle + 1, tag, node))
                    stats.issued += 1
                    issued = True
                    if measuring:
                        stats.issued_window += 1
                    break
        if measuring:
            self.classify(issued, queue_start, snapshot)
            if not self.input_ready():
                self.stats.count("refusing: " + self.refusal())
        if config.refill == "same":
            queue_start = len(self.queue)

        # node logic result for a first flit five cycles ago
        while self.decisions and self.decisions[0][0] == cycle:
            _, tag, flit0, flit1 = self.decisions.popleft()
            entry = self.read_context(tag)
            entry.accesses += 1
            outcome = lookup.node_step(entry.walk, flit0, flit1)
            if outcome[0] == "next":
                node = outcome[1]
                self.write(tag, entry)
                if queue_start < config.queue_depth and not queue_writes:
                    self.queue.append((tag, node))
                    queue_writes += 1
                elif len(self.fifo) + self.follow_replays() < config.fifo_depth:
                    self.fifo.append((tag, node))
                else:
                    self.parked.append(tag)
                    stats.parked += 1
            else:
                entry.status = outcome[1]
                entry.value = outcome[2]
                self.finish(cycle, tag, entry)

        # fill the queue from the pending FIFO, then the new-lookup list
        if not queue_writes and queue_start < config.queue_depth:
            if self.fifo:
                self.queue.append(self.take_pending(self.fifo))
                queue_writes += 1
            elif self.new_list:
                self.queue.append(self.take_pending(self.new_list))
                queue_writes += 1

        # replays read in an earlier free slot enter the FIFO
        while self.replays and self.replays[0][0] == cycle:
            _, kind, tag = self.replays.pop(0)
            entry = self.read_context(tag)
            if kind == "result":
                self.partition.send(self, tag, entry)
            else:
                self.fifo.append((tag, entry.walk.node))
                stats.replayed += 1

        # SRAM slot: first-flit read, then writes, then replay reads
        slot_busy = True
        if cycle in self.read_slots:
            self.read_slots.discard(cycle)
        elif len(self.write_buffer) >= 2:
            self.drain()
        elif self.parked_results and self.partition.has_credit(self.parked_results[0][1]):
            tag, port = self.parked_results.popleft()
            self.partition.take_credit(port)
            self.replays.append((cycle + 2, "result", tag))
        elif self.parked and len(self.fifo) + self.follow_replays() < config.fifo_depth:
            tag = self.parked.popleft()
            self.replays.append((cycle + 2, "follow", tag))
        elif self.parked_new and len(self.fifo) + len(self.replays) < config.fifo_depth:
            tag = self.parked_new.popleft()
            self.replays.append((cycle + 2, "follow", tag))
        elif self.write_buffer:
            self.drain()
        else:
            slot_busy = False
        if measuring:
            stats.slot_samples += 1
            stats.busy_slots += slot_busy
            stats.queue_sum += len(self.queue)
            stats.queue_samples += 1

        # admit a lookup from the input buffer
        if self.input:
            if config.admission == "park":
                self.admit_or_park()
            elif self.parked or any(kind == "follow" for _, kind, _ in self.replays):
                stats.admission_stall_parked += 1
            elif config.new_depth:
                if self.free_tags and len(self.write_buffer) < config.admit_writes and len(self.new_list) < config.new_depth:
                    tag = self.admit()
                    self.new_list.append((tag, self.context_node(tag)))
            elif (self.free_tags and len(self.write_buffer) < config.admit_writes
                  and len(self.fifo) + len(self.replays) < config.fifo_depth - config.fifo_reserve):
                tag = self.admit()
                self.fifo.append((tag, self.context_node(tag)))

    # Bank-aware fill takes the oldest pending entry whose bank had no queue
    # entry at the start of the cycle, else the head. The guard takes the head
    # after it has been passed fill_guard times, so no entry waits for ever.
    def take_pending(self, pending):
        config = self.config
        if config.fill == "bank" and not (config.fill_guard and self.head_skips >= config.fill_guard):
            for position, (tag, node) in enumerate(pending):
                if not (self.banks_queued >> (node & 0xF)) & 1:
                    del pending[position]
                    self.head_skips = self.head_skips + 1 if position else 0
                    return tag, node
        self.head_skips = 0
        return pending.popleft()

    def refusal(self):
        config = self.config
        if config.admission == "park":
            if not self.free_tags:
                return "no tag"
            return "write buffer" if len(self.write_buffer) >= 3 else "admitting"
        if self.parked or any(kind == "follow" for _, kind, _ in self.replays):
            return "follow-on parked"
        if not self.free_tags:
            return "no tag"
        if config.new_depth:
            if len(self.new_list) >= config.new_depth:
                return "new-lookup list full"
        elif len(self.fifo) + len(self.replays) >= config.fifo_depth - config.fifo_reserve:
            return "pending FIFO full"
        if len(self.write_buffer) >= config.admit_writes:
            return "write buffer"
        return "admitting"

    def follow_replays(self):
        if self.config.new_depth:
            return sum(1 for _, kind, _ in self.replays if kind == "follow")
        return len(self.replays)

    # Sort a cycle without issue by what kept a ready entry out of the queue.
    def classify(self, issued, queue_start, snapshot):
        config = self.config
        stats = self.stats
        fifo, new_list, waiting, parked = snapshot
        if issued:
            stats.count("issue")
        elif not self.credits:
            stats.count("credit")
        elif queue_start >= config.queue_depth:
            stats.count("banks, queue full")
        else:
            shape = "queue empty" if queue_start == 0 else "queue short"
            if fifo or new_list:
                reason = "fill lag, FIFO not empty"
            elif parked:
                reason = "follow-on parked or in replay"
            elif waiting:
                if not self.free_tags:
                    reason = "input held, no tag"
                elif len(self.write_buffer) >= config.admit_writes:
                    reason = "input held, write buffer"
                else:
                    reason = "input held, other"
            elif self.block is None:
                reason = "nothing offered"
            else:
                reason = self.block.upstream_reason(self.number)
            stats.count("%s: %s" % (shape, reason))

    # With the initial context in flops (port and a first-node flag per tag),
    # admission takes no context SRAM cycle.
    def admit(self, parking=False):
        entry = self.input.popleft()
        tag = self.free_tags.popleft()
        if self.config.initial == "flops" and not parking:
            self.context[tag] = entry
        else:
            self.write(tag, entry)
        return tag

    def context_node(self, tag):
        return self.read_context(tag).walk.node

    # Candidate fix: take every lookup that has a tag, so the input never
    # backs up into the steering lane, and park it when the FIFO is full.
    def admit_or_park(self):
        config = self.config
        room = len(self.fifo) + len(self.replays) < config.fifo_depth - config.fifo_reserve
        full = config.input_depth is not None and len(self.input) >= config.input_depth
        writes = config.initial != "flops" or not room
        if not self.free_tags or (writes and len(self.write_buffer) >= 3) or not (room or full):
            return
        if not room and config.park_limit is not None and len(self.parked_new) >= config.park_limit:
            return
        tag = self.admit(parking=not room)
        if room:
            self.fifo.append((tag, self.context_node(tag)))
        else:
            self.parked_new.append(tag)
            self.stats.admit_parks += 1

    def drain(self):
        tag, payload = self.write_buffer.popleft()
        self.context[tag] = payload

    def finish(self, cycle, tag, entry):
        port = entry.port
        if self.partition.has_credit(port):
            self.partition.take_credit(port)
            self.partition.send(self, tag, entry)
        else:
            self.write(tag, entry)
            self.parked_results.append((tag, port))
            self.stats.result_parks += 1

    def release(self, tag):
        self.free_tags.append(tag)

    def input_ready(self):
        return self.config.input_depth is None or len(self.input) < self.config.input_depth


class Partition:
    def __init__(self, number, config):
        self.number = number
        self.result_credits = [config.result_limit] * PORTS
        self.merge = deque()
        self.vaults = []

    def has_credit(self, port):
        return self.result_credits[port] > 0

    def take_credit(self, port):
        self.result_credits[port] -= 1

    def send(self, vault, tag, entry):
        vault.release(tag)
        self.merge.append(entry)


class Lane:
    """Bidirectional registered bus with one lane per direction"""

    def __init__(self, name, passing=False):
        self.name = name
        self.passing = passing
        self.east = [deque() for _ in range(PARTITIONS)]
        self.west = [deque() for _ in range(PARTITIONS)]
        self.pointer = [0] * PARTITIONS
        self.east_pointer = [0] * PARTITIONS
        self.west_pointer = [0] * PARTITIONS
        self.cut_count = [0] * PARTITIONS
        self.refusals = 0

    # one cycle: local(s) gives the stop's own source, sink(s, item) takes or refuses
    def step(self, local, destination, accept, measuring):
        moves = []
        for stop in range(PARTITIONS):
            east = self.east[stop]
            west = self.west[stop]
            own = local(stop)

            # With passing, the second entry of a hop may leave when the
            # head waits for a refusing vault at this stop.
            def candidates(buffer):
                if not buffer:
                    return []
                if destination(buffer[0]) != stop or accept(stop, buffer[0]):
                    return [0]
                if measuring:
                    self.refusals += 1
                return [0, 1] if self.passing and len(buffer) > 1 else [0]

            east_slots = candidates(east)
            west_slots = candidates(west)

            # deliver to this stop, round robin over east, west and own
            sources = []
            for index in east_slots:
                if destination(east[index]) == stop:
                    sources.append(("east", index, east[index]))
                    break
            for index in west_slots:
                if destination(west[index]) == stop:
                    sources.append(("west", index, west[index]))
                    break
            if own is not None and destination(own) == stop:
                sources.append(("own", 0, own))
            delivered = None
            if sources:
                start = self.pointer[stop]
                order = sorted(sources, key=lambda s: (("east", "west", "own").index(s[0]) - start) % 3)
                for name, index, item in order:
                    if accept(stop, item):
                        moves.append(("take", stop, name, index))
                        delivered = (name, index)
                        self.pointer[stop] = (("east", "west", "own").index(name) + 1) % 3
                        break

            # forward east
            if stop + 1 < PARTITIONS and len(self.east[stop + 1]) < LANE_DEPTH:
                options = []
                for index in east_slots:
                    if destination(east[index]) > stop and delivered != ("east", index):
                        options.append(("east", index))
                        break
                if own is not None and destination(own) > stop:
                    options.append(("own", 0))
                if options:
                    pick = options[self.east_pointer[stop] % len(options)] if len(options) > 1 else options[0]
                    self.east_pointer[stop] += 1
                    moves.append(("east", stop) + pick)
                    if measuring:
                        self.cut_count[stop] += 1

            # forward west
            if stop > 0 and len(self.west[stop - 1]) < LANE_DEPTH:
                options = []
                for index in west_slots:
                    if destination(west[index]) < stop and delivered != ("west", index):
                        options.append(("west", index))
                        break
                if own is not None and destination(own) < stop:
                    options.append(("own", 0))
                if options:
                    pick = options[self.west_pointer[stop] % len(options)] if len(options) > 1 else options[0]
                    self.west_pointer[stop] += 1
                    moves.append(("west", stop) + pick)

        # apply every move after all decisions, so each hop is registered
        taken_own = set()
        arrivals = []
        items = []
        for kind, stop, source, index in moves:
            if source == "east":
                item = self.east[stop][index]
            elif source == "west":
                item = self.west[stop][index]
            else:
                item = local(stop)
                taken_own.add(stop)
            items.append((kind, stop, item))
        for kind, stop, source, index in sorted(moves, key=lambda m: -m[3]):
            if source == "east":
                del self.east[stop][index]
            elif source == "west":
                del self.west[stop][index]
        for kind, stop, item in items:
            if kind == "take":
                arrivals.append((stop, item))
            elif kind == "east":
                self.east[stop + 1].append(item)
            else:
                self.west[stop - 1].append(item)
        return arrivals, taken_own


class Block:
    def __init__(self, config, workload):
        self.config = config
        self.workload = workload
        self.rng = random.Random(config.seed)
        self.stats = Stats()
        self.partitions = [Partition(q, config) for q in range(PARTITIONS)]
        self.vaults = []
        for v in range(VAULTS):
            engine = VaultEngine(v, config, workload.memory, self.partitions[v // 2],
                                 random.Random(config.seed * 100 + v), self.stats)
            if config.supply == "ports":
                engine.block = self
            self.vaults.append(engine)
            self.partitions[v // 2].vaults.append(engine)
        self.steering = Lane("steering", config.lane_pass)
        self.returns = Lane("return")
        self.ingress = [[] for _ in range(PORTS)]
        self.in_flight = [[0] * VAULTS for _ in range(PORTS)]
        self.injection = [deque() for _ in range(PARTITIONS)]
        self.port_results = [deque() for _ in range(PORTS)]
        self.credit_returns = deque()
        self.numbers = 0
        self.accesses_done = 0

    # With uniform destinations every lookup draws its vault first, so each
    # vault gets one sixteenth of the lookups whatever the table's spread.
    def new_lookup(self, port):
        if self.config.destinations == "uniform":
            key, root, expected = self.workload.next_key(self.rng, self.rng.randrange(VAULTS))
        else:
            key, root, expected = self.workload.next_key(self.rng)
        vault, node = lookup.first_access(self.workload.descriptor, key, root)
        walk = lookup.Walk(self.workload.descriptor.kind, key, node)
        self.numbers += 1
        return Lookup(port, self.numbers, vault, walk, expected)

    def step(self, cycle, measuring):
        if self.config.supply == "direct":
            self.step_direct(cycle, measuring)
        else:
            self.step_ports(cycle, measuring)

    # Feed every vault input straight from its own source, to measure the
    # vault engines without the ports and the steering and return networks.
    def step_direct(self, cycle, measuring):
        stats = self.stats
        for engine in self.vaults:
            engine.step(cycle, measuring)
        for partition in self.partitions:
            while partition.merge:
                entry = partition.merge.popleft()
                partition.result_credits[entry.port] += 1
                stats.results += 1
                if (entry.status, entry.value) != entry.expected:
                    stats.mismatches += 1
        for engine in self.vaults:
            while len(engine.input) < (self.config.input_depth or INPUT_DEPTH):
                key, root, expected = self.workload.next_key(self.rng, engine.number)
                vault, node = lookup.first_access(self.workload.descriptor, key, root)
                walk = lookup.Walk(self.workload.descriptor.kind, key, node)
                self.numbers += 1
                port = self.numbers % PORTS
                engine.input.append(Lookup(port, self.numbers, vault, walk, expected))

    def step_ports(self, cycle, measuring):
        config = self.config
        stats = self.stats

        # credits back from the port result buffers
        while self.credit_returns and self.credit_returns[0][0] <= cycle:
            _, partition, port = self.credit_returns.popleft()
            self.partitions[partition].result_credits[port] += 1

        # ports take one result each
        for port in range(PORTS):
            if self.port_results[port]:
                entry = self.port_results[port].popleft()
                self.in_flight[port][entry.vault] -= 1
                partition = entry.vault // 2
                self.credit_returns.append((cycle + 2 + abs(port - partition), partition, port))
                stats.results += 1
                if (entry.status, entry.value) != entry.expected:
                    stats.mismatches += 1

        # return network
        def result_local(stop):
            return self.injection[stop][0] if self.injection[stop] else None

        def result_accept(stop, item):
            return True

        arrivals, taken = self.returns.step(result_local, lambda e: e.port, result_accept, measuring)
        for stop in taken:
            self.injection[stop].popleft()
        for stop, entry in arrivals:
            self.port_results[stop].append(entry)
            assert len(self.port_results[stop]) <= PORT_RESULTS

        # steering network into the vault input buffers
        ready = [[engine.input_ready() for engine in partition.vaults] for partition in self.partitions]

        # each ingress offers its oldest lookup whose vault is under the allowance
        offered = []
        for port in range(PORTS):
            choice = None
            for entry in self.ingress[port]:
                if self.in_flight[port][entry.vault] < config.allowance:
                    choice = entry
                    break
            offered.append(choice)

        def request_local(stop):
            return offered[stop]

        def request_accept(stop, entry):
            return ready[stop][entry.vault & 1]

        arrivals, taken = self.steering.step(request_local, lambda e: e.vault // 2, request_accept, measuring)
        for stop in taken:
            entry = offered[stop]
            self.in_flight[stop][entry.vault] += 1
            self.ingress[stop].remove(entry)
        for stop, entry in arrivals:
            self.partitions[stop].vaults[entry.vault & 1].input.append(entry)
        if measuring:
            self.survey_upstream()

        # vault engines
        for engine in self.vaults:
            engine.step(cycle, measuring)

        # result merge sends one result a cycle
        for q, partition in enumerate(self.partitions):
            if partition.merge:
                self.injection[q].append(partition.merge.popleft())

        # ingress takes a new lookup from each port
        for port in range(PORTS):
            if len(self.ingress[port]) < config.ingress_depth:
                self.ingress[port].append(self.new_lookup(port))

    # Note where the lookups for each vault wait, for the cause of a short queue.
    def survey_upstream(self):
        config = self.config
        stats = self.stats
        self.in_lane = [0] * VAULTS
        for buffers in (self.steering.east, self.steering.west):
            for buffer in buffers:
                for entry in buffer:
                    self.in_lane[entry.vault] += 1
        self.at_port = [0] * VAULTS
        self.held_at_port = [0] * VAULTS
        self.held_ports = 0
        self.waiting_ports = sum(1 for port in range(PORTS) if self.ingress[port])
        for port in range(PORTS):
            held = True
            for entry in self.ingress[port]:
                if self.in_flight[port][entry.vault] < config.allowance:
                    self.at_port[entry.vault] += 1
                    held = False
                else:
                    self.held_at_port[entry.vault] += 1
            self.held_ports += held and bool(self.ingress[port])
        stats.ports_blocked += self.held_ports
        stats.port_cycles += PORTS

    def upstream_reason(self, vault):
        if self.in_lane[vault]:
            return "lookup waits in a lane"
        if self.held_at_port[vault]:
            return "lookup held at a port by the allowance"
        if self.at_port[vault]:
            return "lookup at a port, not yet sent"
        if self.held_ports:
            return "ports held by the allowance for other vaults"
        if self.waiting_ports:
            return "port heads for other vaults wait for a lane"
        return "nothing offered"

    def run(self):
        config = self.config
        total = config.warmup + config.cycles
        for cycle in range(total):
            self.step(cycle, cycle >= config.warmup)
        return self.report()

    def report(self):
        config = self.config
        stats = self.stats
        rate = 100.0 * stats.issued_window / (8.0 * config.cycles)
        return {
            "node_rate_pct": rate,
            "results": stats.results,
            "mismatches": stats.mismatches,
            "parked": stats.parked,
            "replayed": stats.replayed,
            "result_parks": stats.result_parks,
            "admit_parks": stats.admit_parks,
            "admission_stall_parked": stats.admission_stall_parked,
            "queue_mean": stats.queue_sum / max(1, stats.queue_samples),
            "slot_busy_pct": 100.0 * stats.busy_slots / max(1, stats.slot_samples),
            "write_buffer_peak": stats.write_buffer_peak,
            "middle_cut_east": self.steering.cut_count[3] / config.cycles,
            "causes": dict(stats.causes),
            "vault_cycles": VAULTS * config.cycles,
            "ports_blocked_pct": 100.0 * stats.ports_blocked / max(1, stats.port_cycles),
            "lane_refusals": self.steering.refusals / config.cycles,
        }
