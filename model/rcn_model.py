from dataclasses import dataclass, field

SLICES = 8
EGRESS_PORTS = 2
LANES = 8
LANE_MASK = 0xFFFF_FFFF
ADDR_BITS = 35
SETS = 64
WAYS = 4
HOT_ENTRIES = 4
TICK_CYCLES = 16
SWEEP_SET_CYCLES = 33
SWEEP_PERIOD = SETS * SWEEP_SET_CYCLES
SWEEPER_PATH = 3
SLICE_TO_EGRESS = 4
AGE_WRAP_CYCLES = 256 * TICK_CYCLES
EVICT_LATENCY = 9
EVICT_LIMIT = 9
TOP_MERGE_LIMIT = 8

OP_ADD = 0
OP_SMIN = 1
OP_SMAX = 2
OP_UMIN = 3
OP_UMAX = 4

CAUSE_EVICT = 0
CAUSE_TIMEOUT = 1
CAUSE_FENCE = 2


def signed(value):
    value &= LANE_MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def lane_op(op, old, new):
    if op == OP_ADD:
        return (old + new) & LANE_MASK
    if op == OP_SMIN:
        return old if signed(old) <= signed(new) else new
    if op == OP_SMAX:
        return old if signed(old) >= signed(new) else new
    if op == OP_UMIN:
        return min(old, new)
    if op == OP_UMAX:
        return max(old, new)
    raise ValueError(f"opcode {op} has no lane operation")


def decode_opcode(opcode):
    # bit 3 is ignored in the base design, codes 5 to 7 are dropped
    op = opcode & 0x7
    if op > OP_UMAX:
        return None
    return op


def mask_operands(mask, data):
    return [data[lane] & LANE_MASK if mask >> lane & 1 else 0 for lane in range(LANES)]


def merge(op, old_mask, old_data, new_mask, new_data):
    data = []
    for lane in range(LANES):
        in_old = old_mask >> lane & 1
        in_new = new_mask >> lane & 1
        if in_old and in_new:
            data.append(lane_op(op, old_data[lane], new_data[lane]))
        elif in_old:
            data.append(old_data[lane])
        elif in_new:
            data.append(new_data[lane])
        else:
            data.append(0)
    return old_mask | new_mask, data


def egress_of(addr):
    return bin(addr & ((1 << ADDR_BITS) - 1)).count("1") & 1


def set_of(addr):
    return addr & (SETS - 1)


def tag_of(addr):
    return addr >> 6


@dataclass
class Request:
    slice: int
    addr: int
    opcode: int
    mask: int
    data: list
    ident: int = 0


@dataclass
class Flush:
    slice: int
    addr: int
    opcode: int
    mask: int
    data: list
    cause: int
    idents: list = field(default_factory=list)

    @property
    def egress(self):
        return egress_of(self.addr)


@dataclass
class Copy:
    op: int
    mask: int
    data: list
    last_update: int
    idents: list


class L2Image:

    def __init__(self, initial=None):
        self.sectors = {}
        for addr, lanes in (initial or {}).items():
            self.sectors[addr] = list(lanes)

    def lanes(self, addr):
        return self.sectors.setdefault(addr, [0] * LANES)

    def apply(self, addr, opcode, mask, data):
        op = decode_opcode(opcode)
        if op is None or mask == 0:
            return
        lanes = self.lanes(addr)
        for lane in range(LANES):
            if mask >> lane & 1:
                lanes[lane] = lane_op(op, lanes[lane], data[lane])

    def snapshot(self):
        return {addr: list(lanes) for addr, lanes in self.sectors.items() if any(lanes)}


def reference_image(requests, initial=None):
    # one request at a time in acceptance order, with no combining
    image = L2Image(initial)
    for request in requests:
        image.apply(request.addr, request.opcode, request.mask, mask_operands(request.mask, request.data))
    return image


def ambiguous_lanes(requests):
    # lanes that slices reach with different operations have no single result, since order across slices is free
    users = {}
    for request in requests:
        op = decode_opcode(request.opcode)
        if op is None:
            continue
        for lane in range(LANES):
            if request.mask >> lane & 1:
                users.setdefault((request.addr, lane), {}).setdefault(op, set()).add(request.slice)
    ambiguous = set()
    for key, by_op in users.items():
        for op, slices in by_op.items():
            others = set().union(*(other for other_op, other in by_op.items() if other_op != op))
            if others - slices or (others and len(slices) > 1):
                ambiguous.add(key)
    return ambiguous


class Registers:

    ID = 0x00
    TIMEOUT = 0x01
    FENCE_STATUS = 0x02
    FLUSH_BASE = 0x10
    MERGE_BASE = 0x16
    ACCEPT_BASE = 0x20
    COMBINE_BASE = 0x28

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.timeout = 8
        self.fence_req = 0
        self.fence_ack = 0
        self.flushes = [[0] * EGRESS_PORTS for _ in range(3)]
        self.merges = [0] * EGRESS_PORTS
        self.accepts = [0] * SLICES
        self.combines = [0] * SLICES

    def register_reset(self):
        pass

    @staticmethod
    def bump(value):
        return (value + 1) & LANE_MASK

    def count_flush(self, cause, egress):
        self.flushes[cause][egress] = self.bump(self.flushes[cause][egress])

    def count_merge(self, egress):
        self.merges[egress] = self.bump(self.merges[egress])

    def read(self, addr):
        if addr == self.ID:
            return 0x5243_0100 | HOT_ENTRIES
        if addr == self.TIMEOUT:
            return self.timeout
        if addr == self.FENCE_STATUS:
            return (self.fence_ack & 0xFF) << 8 | (self.fence_req & 0xFF)
        if self.FLUSH_BASE <= addr < self.FLUSH_BASE + 6:
            index = addr - self.FLUSH_BASE
            return self.flushes[index // 2][index % 2]
        if self.MERGE_BASE <= addr < self.MERGE_BASE + 2:
            return self.merges[addr - self.MERGE_BASE]
        if self.ACCEPT_BASE <= addr < self.ACCEPT_BASE + SLICES:
            return self.accepts[addr - self.ACCEPT_BASE]
        if self.COMBINE_BASE <= addr < self.COMBINE_BASE + SLICES:
            return self.combines[addr - self.COMBINE_BASE]
        return 0

    def write(self, addr, value):
        if addr == self.TIMEOUT:
            self.timeout = (value & 0x3F) or 1


class Slice:

    def __init__(self, index, registers, merge_function=merge):
        self.index = index
        self.registers = registers
        self.merge = merge_function
        self.copies = {}
        self.order = []

    def holds(self, addr):
        return addr in self.copies

    def touch(self, addr):
        if addr in self.order:
            self.order.remove(addr)
        self.order.append(addr)

    def take(self, addr, cause):
        copy = self.copies.pop(addr)
        self.order.remove(addr)
        return Flush(self.index, addr, copy.op, copy.mask, copy.data, cause, copy.idents)

    def victim(self, addr):
        # which sector of a full set is evicted is free, the model takes the least recently used
        same_set = [held for held in self.order if set_of(held) == set_of(addr)]
        return same_set[0] if len(same_set) >= WAYS else None

    def accept(self, request, cycle=0):
        flushes = []
        self.registers.accepts[self.index] = Registers.bump(self.registers.accepts[self.index])
        op = decode_opcode(request.opcode)
        if op is None or request.mask == 0:
            return flushes
        operands = mask_operands(request.mask, request.data)

        held = self.copies.get(request.addr)
        if held is not None and held.op == op:
            held.mask, held.data = self.merge(op, held.mask, held.data, request.mask, operands)
            held.last_update = cycle
            held.idents.append(request.ident)
            self.touch(request.addr)
            self.registers.combines[self.index] = Registers.bump(self.registers.combines[self.index])
            return flushes

        if held is not None:
            flushes.append(self.take(request.addr, CAUSE_EVICT))
        else:
            evicted = self.victim(request.addr)
            if evicted is not None:
                flushes.append(self.take(evicted, CAUSE_EVICT))
        self.copies[request.addr] = Copy(op, request.mask, operands, cycle, [request.ident])
        self.touch(request.addr)
        return flushes

    def expire(self, now, timeout):
        # only copies past the latest bound without waits must have gone, younger ones may still be held
        due = [addr for addr in self.order if now >= timeout_bounds(self.copies[addr].last_update, timeout)[1]]
        return [self.take(addr, CAUSE_TIMEOUT) for addr in due]

    def fence(self):
        return [self.take(addr, CAUSE_FENCE) for addr in list(self.order)]

    def reset(self):
        self.copies.clear()
        self.order.clear()


class Block:

    def __init__(self, initial=None, merge_function=merge):
        self.registers = Registers()
        self.slices = [Slice(index, self.registers, merge_function) for index in range(SLICES)]
        self.l2 = L2Image(initial)
        self.flushes = []
        self.next_ident = 0

    def request(self, slice_index, addr, opcode, mask, data, cycle=0):
        request = Request(slice_index, addr, opcode, mask, list(data), self.next_ident)
        self.next_ident += 1
        self.hand_over(self.slices[slice_index].accept(request, cycle))
        return request

    def hand_over(self, flushes):
        for flush in flushes:
            self.registers.count_flush(flush.cause, flush.egress)
            self.flushes.append(flush)
            self.l2.apply(flush.addr, flush.opcode, flush.mask, flush.data)

    def expire(self, now):
        for slice_model in self.slices:
            self.hand_over(slice_model.expire(now, self.registers.timeout))

    def fence(self, slice_index):
        self.hand_over(self.slices[slice_index].fence())

    def drain(self):
        for index in range(SLICES):
            self.fence(index)

    def core_reset(self):
        # entries are cleared without a flush, so their contributions never reach L2
        for slice_model in self.slices:
            slice_model.reset()
        self.registers.core_reset()

    def egress_stream(self, egress):
        return [flush for flush in self.flushes if flush.egress == egress]


def top_merge(flushes):
    # every adjacent mergeable pair is assumed to meet in T2 and T3, so this is the fewest transfers possible
    transfers = []
    merges = 0
    run = 0
    for flush in flushes:
        if transfers:
            last = transfers[-1]
            if (last.addr == flush.addr and last.opcode == flush.opcode and not (last.opcode | flush.opcode) & 0x8
                    and run < TOP_MERGE_LIMIT):
                last.mask, last.data = merge(last.opcode & 0x7, last.mask, last.data, flush.mask, flush.data)
                last.idents = last.idents + flush.idents
                merges += 1
                run += 1
                continue
        transfers.append(Flush(flush.slice, flush.addr, flush.opcode, flush.mask, list(flush.data), flush.cause,
                               list(flush.idents)))
        run = 0
    return transfers, merges


def check_transfer(egress, addr, opcode, mask, data):
    errors = []
    if egress_of(addr) != egress:
        errors.append(f"sector {addr:#x} on egress {egress}, hash gives {egress_of(addr)}")
    if opcode & 0x8:
        errors.append(f"sector {addr:#x} sent with opcode bit 3 set")
    if decode_opcode(opcode) is None:
        errors.append(f"sector {addr:#x} sent with reserved opcode {opcode}")
    if mask == 0:
        errors.append(f"sector {addr:#x} sent with an empty mask")
    for lane in range(LANES):
        if not mask >> lane & 1 and data[lane] != 0:
            errors.append(f"sector {addr:#x} lane {lane} outside the mask is not zero")
    return errors


def check_slice_order(flushes):
    # contributions of one slice to one sector must leave in acceptance order
    errors = []
    last = {}
    for flush in flushes:
        key = (flush.slice, flush.addr)
        for ident in flush.idents:
            if key in last and ident <= last[key]:
                errors.append(f"slice {flush.slice} sector {flush.addr:#x} request {ident} after {last[key]}")
            last[key] = max(last.get(key, ident), ident)
    return errors


def check_counters(registers, transfers_per_egress):
    errors = []
    for egress in range(EGRESS_PORTS):
        flushed = sum(registers.flushes[cause][egress] for cause in range(3))
        expected = (flushed - registers.merges[egress]) & LANE_MASK
        if transfers_per_egress[egress] & LANE_MASK != expected:
            errors.append(f"egress {egress}: {transfers_per_egress[egress]} transfers, counters give {expected}")
    return errors


def compare_images(expected, observed, skip=()):
    errors = []
    for addr in sorted(set(expected) | set(observed)):
        want = expected.get(addr, [0] * LANES)
        got = observed.get(addr, [0] * LANES)
        for lane in range(LANES):
            if (addr, lane) not in skip and want[lane] != got[lane]:
                errors.append(f"sector {addr:#x} lane {lane}: expected {want[lane]:#x}, got {got[lane]:#x}")
    return errors


def timeout_bounds(last_update, timeout, waits=0):
    earliest = last_update + TICK_CYCLES * timeout + 1
    latest = last_update + TICK_CYCLES * (timeout + 1) + SWEEP_PERIOD + SWEEPER_PATH + waits
    return earliest, latest


def check_timeout(last_update, timeout, flush_cycle, waits=0):
    # flush_cycle is the first cycle in the slice's egress register
    earliest, latest = timeout_bounds(last_update, timeout, waits)
    if flush_cycle < earliest:
        return [f"timeout flush in cycle {flush_cycle}, earliest is {earliest}"]
    if waits < AGE_WRAP_CYCLES - TICK_CYCLES * (timeout + 1) - SWEEP_PERIOD - SWEEPER_PATH and flush_cycle > latest:
        return [f"timeout flush in cycle {flush_cycle}, latest is {latest}"]
    return []


def timeout_port_earliest(accept_cycle, timeout):
    return accept_cycle + TICK_CYCLES * timeout + 2 + SLICE_TO_EGRESS


def check_eviction_latency(accept_cycle, valid_cycle, contended=False):
    if contended:
        return []
    if valid_cycle - accept_cycle > EVICT_LIMIT:
        return [f"eviction took {valid_cycle - accept_cycle} cycles, limit {EVICT_LIMIT}"]
    return []
