"""Cycle model of the lane credit loop: walker issue, update lanes and bank queues."""

import argparse
import random
import statistics
from collections import deque

BANKS = 8
COPIES_PER_CHUNK = 6
COUNTERS = 2048
QUEUE_DEPTH = 12
RELEASE_CREDITS = QUEUE_DEPTH - 1
ROOM_PACKETS = 4

# Seen on the block: the first chunk is at the walker's head 7 cycles after the first descriptor
# is offered, and a completion reaches the port 5 cycles after its last chunk issues.
FIRST_HEAD = 7
COMPLETION_LATENCY = 5

WORKLOAD_GROUPS = 64
WORKLOAD_WARMUP = 1000
WORKLOAD_WINDOW = 10000
HOT_BANK = 5
HOT_GROUPS = 8
HOT_CHUNKS = 4
HOT_WARMUP = 300
HOT_WINDOW = 3000

# fastest counter read of the AHB-Lite core, in cycles from a read's issue to the next take
CORE_READ_GAP = 6


def bank_of(index):
    return index & 7


def row_of(index):
    return (index >> 3) & 0xFF


class Descriptor:
    def __init__(self, copies):
        self.copies = copies
        self.issued = None


class Chunk:
    def __init__(self, indices, descriptor=None, last=True, ready=0):
        self.indices = list(indices)
        self.descriptor = descriptor
        self.last = last
        self.ready = ready


class Entry:
    def __init__(self, row, read=False):
        self.row = row
        self.read = read
        self.before_read = False
        self.packets = 0

    @property
    def macro(self):
        return self.row & 1


class BankQueue:
    """Coalescing queue of one bank, with entries kept oldest first."""

    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.entries = []
        self.credit = 0
        self.read_queued = False
        self.accept = False
        self.read_row = None
        self.targets = [None, None]

        self.peak_demand = 0
        self.peak_held = 0
        self.peak_lane = 0
        self.overflows = 0
        self.merges = 0

    def cycle(self, updates, read_row=None):
        """One cycle with the rows on ports 0 and 1 (or None) and a counter read request.

        Returns whether a counter read issued.
        """
        row0, row1 = updates
        if not self.entries and row0 is None and read_row is None and not self.accept and self.targets == [None, None]:
            self.credit = 0
            return False

        # oldest entry of each macro
        issuing = []
        for macro in (0, 1):
            for entry in self.entries:
                if entry.macro == macro:
                    issuing.append(entry)
                    break
        issue_read = any(entry.read for entry in issuing)
        freed = sum(1 for entry in issuing if not entry.read)

        # merge search
        same_row = row0 is not None and row0 == row1
        ports = [row0, None if same_row else row1]
        fresh = [target[0] for target in self.targets if target and target[1]]
        merged = [None, None]
        for port, row in enumerate(ports):
            if row is None:
                continue
            hits = [entry for entry in self.entries
                    if not entry.read and entry.row == row and entry not in issuing
                    and (entry.packets < ROOM_PACKETS or entry in fresh)
                    and not (entry.before_read and row == self.read_row)]
            assert len(hits) <= 1
            if hits:
                merged[port] = hits[0]
        allocate = [ports[port] is not None and merged[port] is None for port in (0, 1)]

        # demand
        held = len(self.entries)
        demand = held + sum(allocate) + int(self.accept)
        self.peak_demand = max(self.peak_demand, demand)
        self.peak_held = max(self.peak_held, held)
        self.peak_lane = max(self.peak_lane, sum(1 for entry in self.entries if not entry.read))
        if demand > self.depth:
            self.overflows += 1
        self.merges += sum(1 for entry in merged if entry is not None)
        returned = freed + int(merged[0] is not None) + int(same_row or merged[1] is not None)

        # pending adds
        for target in self.targets:
            if target:
                entry, is_fresh, amount = target
                entry.packets = (0 if is_fresh else entry.packets) + amount

        # fills, port 1 oldest and the read youngest
        kept = [entry for entry in self.entries if entry not in issuing]
        new = []
        targets = [None, None]
        for port in (1, 0):
            amount = 2 if port == 0 and same_row else 1
            if allocate[port]:
                entry = Entry(ports[port])
                new.append(entry)
                targets[port] = (entry, True, amount)
            elif merged[port] is not None:
                targets[port] = (merged[port], False, amount)
        if self.accept:
            new.append(Entry(self.read_row, read=True))
            for entry in kept + new:
                entry.before_read = True
        self.entries = kept + new
        self.targets = targets

        # counter read
        take = read_row is not None and not self.read_queued
        self.read_queued = take or (self.read_queued and not issue_read)
        self.accept = take
        if take:
            self.read_row = read_row

        self.credit = returned
        return issue_read


class Lanes:
    """Walker lane register, middle stage, bank stage and the credit return register."""

    def __init__(self):
        self.lane = []
        self.middle = []
        self.bank_stage = [(None, None)] * BANKS
        self.returned = [0] * BANKS

    def cycle(self, copies, bank_credit):
        stage = []
        for bank in range(BANKS):
            rows = [row_of(index) for index in self.middle if bank_of(index) == bank]
            stage.append((rows[0] if rows else None, rows[-1] if len(rows) > 1 else None))
        self.bank_stage = stage
        self.middle = self.lane
        self.lane = copies
        self.returned = list(bank_credit)


class Walker:
    """Issue of the head chunk, at most two copies a bank and one credit a copy."""

    def __init__(self, chunks, credits):
        self.chunks = deque(chunks)
        self.credit = [credits] * BANKS
        self.issued = set()
        self.allowed = []

    def cycle(self, now, credit_in):
        allowed = []
        pop = False
        head = self.chunks[0] if self.chunks and self.chunks[0].ready <= now else None
        if head is not None:
            before = [0] * BANKS
            remaining = 0
            for position, index in enumerate(head.indices):
                if position in self.issued:
                    continue
                bank = bank_of(index)
                remaining += 1
                if before[bank] == 0 and self.credit[bank] >= 1 or before[bank] == 1 and self.credit[bank] >= 2:
                    allowed.append(position)
                before[bank] += 1
            pop = len(allowed) == remaining

        taken = [0] * BANKS
        for position in allowed:
            taken[bank_of(head.indices[position])] += 1
        for bank in range(BANKS):
            self.credit[bank] += credit_in[bank] - taken[bank]

        self.allowed = allowed
        if pop:
            self.chunks.popleft()
            self.issued = set()
            if head.last and head.descriptor is not None:
                head.descriptor.issued = now
        elif head is not None:
            self.issued.update(allowed)
        return [head.indices[position] for position in allowed]


class Block:
    """Walker, lanes and the eight bank queues."""

    def __init__(self, chunks, credits):
        self.walker = Walker(chunks, credits)
        self.lanes = Lanes()
        self.queues = [BankQueue() for _ in range(BANKS)]
        self.now = 0
        self.issue_log = []

    def cycle(self):
        bank_credit = [queue.credit for queue in self.queues]
        credit_in = self.lanes.returned
        for bank, queue in enumerate(self.queues):
            queue.cycle(self.lanes.bank_stage[bank])
        copies = self.walker.cycle(self.now, credit_in)
        self.lanes.cycle(copies, bank_credit)
        self.issue_log.append(len(copies))
        self.now += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()


# stimulus

def packed_chunks(indices):
    return [indices[start:start + COPIES_PER_CHUNK] for start in range(0, len(indices), COPIES_PER_CHUNK)]


def workload_lists(seed, descriptors):
    """The bench's workload: 64 packed lists of 1 to 4 chunks on random counters, picked at random."""
    generator = random.Random(seed)
    groups = []
    for _ in range(WORKLOAD_GROUPS):
        count = 1 + generator.randrange(4)
        groups.append(packed_chunks([generator.randrange(COUNTERS) for _ in range(COPIES_PER_CHUNK * count)]))
    return [groups[generator.randrange(WORKLOAD_GROUPS)] for _ in range(descriptors)]


def hot_bank_lists(descriptors):
    """Copy n of the eight groups counts on row n of the hot bank, with the groups in round robin."""
    copies = HOT_CHUNKS * COPIES_PER_CHUNK
    groups = []
    for group in range(HOT_GROUPS):
        rows = range(group * copies, (group + 1) * copies)
        groups.append(packed_chunks([(row << 3) | HOT_BANK for row in rows]))
    return [groups[number % HOT_GROUPS] for number in range(descriptors)]


def chunk_stream(lists, ready=FIRST_HEAD):
    chunks = []
    descriptors = []
    for chunk_lists in lists:
        descriptor = Descriptor(sum(len(indices) for indices in chunk_lists))
        descriptors.append(descriptor)
        for position, indices in enumerate(chunk_lists):
            chunks.append(Chunk(indices, descriptor, position == len(chunk_lists) - 1, ready))
    return chunks, descriptors


def window_copies(descriptors, start, length):
    """Copies of the descriptors whose completions reach the port within the window."""
    total = 0
    for descriptor in descriptors:
        if descriptor.issued is not None and start <= descriptor.issued + COMPLETION_LATENCY < start + length:
            total += descriptor.copies
    return total


def measure(lists, credits, warmup, window, shifts=1):
    """Updates per cycle as the bench counts them, for each window start from warmup on.

    The first descriptor is offered at cycle 0.
    """
    chunks, descriptors = chunk_stream(lists)
    block = Block(chunks, credits)
    block.run(warmup + shifts + window + COMPLETION_LATENCY)
    if not block.walker.chunks:
        raise RuntimeError("the chunk stream ran out before the window closed")
    figures = [window_copies(descriptors, warmup + shift, window) / window for shift in range(shifts)]
    return figures, block


def workload_figure(seed, credits):
    figures, block = measure(workload_lists(seed, 6000), credits, WORKLOAD_WARMUP, WORKLOAD_WINDOW)
    return figures[0], block


def hot_bank_figure(credits, shifts=1):
    """The hot-bank figure and, with shifts, the figures of the windows that start later."""
    figures, block = measure(hot_bank_lists(1000), credits, HOT_WARMUP, HOT_WINDOW, shifts)
    return figures, block


# worst case of one bank

SEARCH_CHOICES = [(), (0,), (1,), (0, 0), (0, 1), (1, 1)]


def peak_search(credits, read_gap=None, limit=5_000_000):
    """Peak demand, held entries and held lane entries of one bank over every input.

    Each cycle the walker may send up to two copies to the bank within its credits, to either
    macro, and a counter read of either macro may be asked from read_gap cycles after the last
    read issued (never with None). Update rows never repeat. A merge or a same-row pair only
    hands its credit back early, exactly as if the walker had kept that copy, so rows that
    repeat reach nothing more. Returns the three peaks, the choices that reach the peak demand
    and the number of states.
    """
    # credit, lane, middle and bank stage macros, queue of each macro, credit and return
    # registers, read queued, read accepted (its macro, or -1), cycles since a read issued
    gap = read_gap or 0
    start = (credits, (), (), (), ("", ""), 0, 0, False, -1, gap)
    parent = {start: None}
    frontier = [start]
    peak_demand = peak_held = peak_lane = 0
    peak_state = start
    while frontier:
        following = []
        for state in frontier:
            credit, lane, middle, stage, queues, returned, register, queued, accepted, since = state
            held = len(queues[0]) + len(queues[1])
            peak_held = max(peak_held, held)
            peak_lane = max(peak_lane, held - queues[0].count("R") - queues[1].count("R"))

            heads = [queue[:1] for queue in queues]
            issue_read = "R" in heads
            freed = heads.count("L")
            demand = held + len(stage) + int(accepted >= 0)
            if demand > peak_demand:
                peak_demand = demand
                peak_state = state

            after = [queue[1:] for queue in queues]
            for macro in stage:
                after[macro] += "L"
            if accepted >= 0:
                after[accepted] += "R"
            after = tuple(after)

            queued_next = queued and not issue_read
            since_next = 1 if issue_read else min(since + 1, gap)
            reads = [-1]
            if read_gap is not None and not queued and since >= read_gap:
                reads += [0, 1]

            for copies in SEARCH_CHOICES:
                if len(copies) > credit:
                    continue
                for read in reads:
                    successor = (credit + register - len(copies), copies, lane, middle, after, freed, returned,
                                 read >= 0 or queued_next, read, since_next)
                    if successor not in parent:
                        parent[successor] = (state, copies, read)
                        following.append(successor)
            if len(parent) > limit:
                raise RuntimeError(f"search passed {limit} states")
        frontier = following

    choices = []
    state = peak_state
    while parent[state] is not None:
        state, copies, read = parent[state]
        choices.append((copies, read))
    choices.reverse()
    return peak_demand, peak_held, peak_lane, choices, len(parent)


def drive_bank(credits, choose, cycles, read_gap=None, depth=QUEUE_DEPTH):
    """Bank 0 of the cycle model, with the walker's copies and the reads from choose.

    choose(cycle, credit) gives the rows of up to two copies and a read row or None. A read is
    asked only from read_gap cycles after the last read issued.
    """
    lanes = Lanes()
    queue = BankQueue(depth)
    credit = credits
    read_issued = None
    for cycle in range(cycles):
        rows, read_row = choose(cycle, credit)
        if len(rows) > min(2, credit):
            raise ValueError(f"cycle {cycle}: {len(rows)} copies with {credit} credits")
        if read_gap is None or read_issued is not None and cycle < read_issued + read_gap:
            read_row = None
        bank_credit = [queue.credit] + [0] * (BANKS - 1)
        credit += lanes.returned[0] - len(rows)
        if queue.cycle(lanes.bank_stage[0], read_row):
            read_issued = cycle
        lanes.cycle([row << 3 for row in rows], bank_credit)
    return queue


def replay_choices(credits, choices, read_gap=1, depth=QUEUE_DEPTH):
    """A search's choices on the cycle model, with a new row for every copy."""
    rows = []
    for cycle, (copies, read) in enumerate(choices):
        rows.append(([(2 * (2 * cycle + slot) + macro) % 252 for slot, macro in enumerate(copies)],
                     None if read < 0 else 252 + read))

    def choose(cycle, credit):
        return rows[cycle] if cycle < len(rows) else ([], None)

    return drive_bank(credits, choose, len(choices) + 2, read_gap, depth)


# report

def table(credits_range, seeds, read_gap=CORE_READ_GAP):
    baseline = {seed: workload_figure(seed, RELEASE_CREDITS)[0] for seed in seeds}
    print(f"workload over seeds {seeds[0]} to {seeds[-1]}, gain paired by seed against {RELEASE_CREDITS} credits")
    print(f"hot bank from cycle {HOT_WARMUP}, and the lowest of the windows that start up to 47 cycles later")
    print(f"peak demand of one bank with reads from {read_gap} cycles after a read issues, and with reads "
          f"as soon as the queue takes them (held and lane held are for the latter)")
    header = ["credits", "workload", "sd", "min", "max", "gain", "hot bank", "lowest", "demand", "demand any",
              "held", "lane held"]
    print(" ".join(f"{name:>10}" for name in header))
    for credits in credits_range:
        workload = [baseline[seed] if credits == RELEASE_CREDITS else workload_figure(seed, credits)[0]
                    for seed in seeds]
        gain = statistics.mean(figure - baseline[seed] for figure, seed in zip(workload, seeds))
        hot, _ = hot_bank_figure(credits, shifts=48)
        demand = peak_search(credits, read_gap)[0]
        any_demand, held, lane, _, _ = peak_search(credits, 1)
        values = [statistics.mean(workload), statistics.pstdev(workload), min(workload), max(workload), gain,
                  hot[0], min(hot)]
        print(f"{credits:>10} " + " ".join(f"{value:>10.3f}" for value in values) + " "
              + " ".join(f"{value:>10}" for value in (demand, any_demand, held, lane)))


def witness(credits, read_gap):
    demand, _, _, choices, _ = peak_search(credits, read_gap)
    print(f"{credits} credits, reads from {read_gap} cycles after a read issues: peak demand {demand}")
    print("cycle  copies to macro  read of macro")
    for cycle, (copies, read) in enumerate(choices):
        print(f"{cycle:>5}  {' '.join(map(str, copies)) or '-':>15}  {read if read >= 0 else '-':>13}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--credits", type=int, nargs=2, default=[RELEASE_CREDITS, 17], metavar=("LOW", "HIGH"))
    parser.add_argument("--seeds", type=int, default=10, help="workload seeds, from 1")
    parser.add_argument("--read-gap", type=int, default=CORE_READ_GAP,
                        help="cycles from a counter read's issue to the next take")
    parser.add_argument("--witness", type=int, metavar="CREDITS", help="print the inputs of the peak demand instead")
    args = parser.parse_args()
    if args.witness is not None:
        witness(args.witness, args.read_gap)
    else:
        table(range(args.credits[0], args.credits[1] + 1), list(range(1, args.seeds + 1)), args.read_gap)


if __name__ == "__main__":
    main()
