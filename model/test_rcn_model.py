import random
import unittest

import rcn_model as rcn


def lanes(*values):
    return list(values) + [0] * (rcn.LANES - len(values))


def wrong_merge(op, old_mask, old_data, new_mask, new_data):
    # masked-off zeros taken as operands
    data = [rcn.lane_op(op, old_data[lane], new_data[lane]) for lane in range(rcn.LANES)]
    return old_mask | new_mask, data


def run_workload(seed, requests_per_slice, sectors, merge_function=rcn.merge):
    generator = random.Random(seed)
    addresses = [generator.getrandbits(rcn.ADDR_BITS) & ~0x3F | generator.randrange(4) for _ in range(sectors)]
    operation = {addr: generator.randrange(5) for addr in addresses}
    initial = {addr: [generator.getrandbits(32) for _ in range(rcn.LANES)] for addr in addresses}
    block = rcn.Block(initial, merge_function)
    requests = []
    for cycle in range(requests_per_slice):
        for slice_index in range(rcn.SLICES):
            addr = generator.choice(addresses)
            opcode = operation[addr] | generator.choice((0, 8))
            mask = generator.randrange(256)
            data = [generator.getrandbits(32) for _ in range(rcn.LANES)]
            requests.append(block.request(slice_index, addr, opcode, mask, data, cycle))
    block.drain()
    return block, requests, initial


class LaneRule(unittest.TestCase):

    def test_signed_min_ignores_masked_lane(self):
        mask, data = rcn.merge(rcn.OP_SMIN, 0b01, lanes(5), 0b10, lanes(0, 0xFFFF_FFFF))
        self.assertEqual(mask, 0b11)
        self.assertEqual(data[:3], [5, 0xFFFF_FFFF, 0])

    def test_every_operation_on_a_shared_lane(self):
        old, new = 0xFFFF_FFFE, 3
        expected = {rcn.OP_ADD: 1, rcn.OP_SMIN: old, rcn.OP_SMAX: 3, rcn.OP_UMIN: 3, rcn.OP_UMAX: old}
        for op, result in expected.items():
            self.assertEqual(rcn.merge(op, 1, lanes(old), 1, lanes(new))[1][0], result)

    def test_wrong_merge_gives_another_image(self):
        right, requests, initial = run_workload(7, 200, 12)
        wrong, _, _ = run_workload(7, 200, 12, wrong_merge)
        self.assertNotEqual(right.l2.snapshot(), wrong.l2.snapshot())
        expected = rcn.reference_image(requests, initial).snapshot()
        self.assertNotEqual(rcn.compare_images(expected, wrong.l2.snapshot()), [])


class Combining(unittest.TestCase):

    def test_combining_keeps_the_l2_image(self):
        block, requests, initial = run_workload(1, 400, 40)
        expected = rcn.reference_image(requests, initial).snapshot()
        self.assertEqual(rcn.compare_images(expected, block.l2.snapshot()), [])
        self.assertGreater(sum(block.registers.combines), 0)

    def test_order_within_a_slice(self):
        block, _, _ = run_workload(2, 300, 30)
        self.assertEqual(rcn.check_slice_order(block.flushes), [])
        swapped = list(reversed(block.flushes))
        self.assertNotEqual(rcn.check_slice_order(swapped), [])

    def test_dropped_requests(self):
        block = rcn.Block()
        block.request(0, 0x40, 0, 0x01, lanes(9))
        for opcode in (5, 6, 7, 13, 14, 15):
            block.request(0, 0x40, opcode, 0xFF, lanes(1, 2, 3))
        block.request(0, 0x40, 3, 0x00, lanes(4))
        self.assertEqual(block.registers.accepts[0], 8)
        self.assertEqual(block.registers.combines[0], 0)
        self.assertEqual(block.flushes, [])
        block.drain()
        self.assertEqual(block.l2.snapshot(), {0x40: lanes(9)})

    def test_spare_bit_is_ignored(self):
        block = rcn.Block()
        block.request(1, 0x81, 0, 0x01, lanes(2))
        block.request(1, 0x81, 8, 0x01, lanes(3))
        block.drain()
        self.assertEqual(block.registers.combines[1], 1)
        self.assertEqual([flush.opcode for flush in block.flushes], [0])
        self.assertEqual(rcn.check_transfer(rcn.egress_of(0x81), 0x81, 0, 1, lanes(5)), [])

    def test_conflict_flushes_the_old_copy_first(self):
        block = rcn.Block()
        block.request(0, 0x7, rcn.OP_ADD, 1, lanes(4))
        block.request(0, 0x7, rcn.OP_UMAX, 1, lanes(2))
        self.assertEqual([(flush.opcode, flush.cause) for flush in block.flushes], [(rcn.OP_ADD, rcn.CAUSE_EVICT)])
        block.drain()
        self.assertEqual(block.l2.snapshot(), {0x7: lanes(4)})

    def test_fifth_sector_of_a_set_evicts(self):
        block = rcn.Block()
        for way in range(rcn.WAYS + 1):
            block.request(3, way << 6 | 5, rcn.OP_ADD, 1, lanes(1))
        self.assertEqual(len(block.flushes), 1)
        self.assertEqual(block.flushes[0].cause, rcn.CAUSE_EVICT)

    def test_mixed_operations_across_slices_are_ambiguous(self):
        requests = [rcn.Request(0, 0x9, rcn.OP_ADD, 1, lanes(1)), rcn.Request(1, 0x9, rcn.OP_UMAX, 1, lanes(1)),
                    rcn.Request(2, 0xA, rcn.OP_ADD, 1, lanes(1)), rcn.Request(2, 0xA, rcn.OP_UMAX, 1, lanes(1))]
        self.assertEqual(rcn.ambiguous_lanes(requests), {(0x9, 0)})


class Top(unittest.TestCase):

    def test_egress_hash(self):
        self.assertEqual(rcn.egress_of(0), 0)
        self.assertEqual(rcn.egress_of(1 << 34), 1)
        self.assertEqual(rcn.egress_of(0b111), 1)
        self.assertEqual(rcn.check_transfer(0, 1, 0, 1, lanes(1)), ["sector 0x1 on egress 0, hash gives 1"])

    def test_merge_limit_and_spare_bit(self):
        same = [rcn.Flush(slice_index, 0x3, rcn.OP_ADD, 1, lanes(1), rcn.CAUSE_EVICT) for slice_index in range(8)]
        transfers, merges = rcn.top_merge(same + same[:2])
        self.assertEqual((len(transfers), merges), (2, 8))
        self.assertEqual(transfers[0].data[0], 9)
        spare = [rcn.Flush(0, 0x3, 8, 1, lanes(1), rcn.CAUSE_EVICT) for _ in range(3)]
        self.assertEqual(rcn.top_merge(spare)[1], 0)

    def test_counters_match_transfers(self):
        block, _, _ = run_workload(3, 100, 20)
        transfers = []
        for egress in range(rcn.EGRESS_PORTS):
            merged, merges = rcn.top_merge(block.egress_stream(egress))
            for _ in range(merges):
                block.registers.count_merge(egress)
            transfers.append(len(merged))
            for flush in merged:
                self.assertEqual(rcn.check_transfer(egress, flush.addr, flush.opcode, flush.mask, flush.data), [])
        self.assertEqual(rcn.check_counters(block.registers, transfers), [])
        transfers[0] += 1
        self.assertNotEqual(rcn.check_counters(block.registers, transfers), [])


class RegisterMap(unittest.TestCase):

    def test_reset_values_and_writes(self):
        registers = rcn.Registers()
        self.assertEqual(registers.read(0x00), 0x5243_0104)
        self.assertEqual(registers.read(0x01), 8)
        for written, stored in ((0, 1), (63, 63), (64, 1), (0xFFFF_FFC5, 5)):
            registers.write(0x01, written)
            self.assertEqual(registers.read(0x01), stored)
        registers.write(0x00, 0)
        registers.write(0x20, 7)
        self.assertEqual((registers.read(0x00), registers.read(0x20)), (0x5243_0104, 0))
        self.assertEqual(registers.read(0x03), 0)
        self.assertEqual(registers.read(0xFF), 0)

    def test_counters_wrap_and_resets(self):
        registers = rcn.Registers()
        registers.accepts[5] = 0xFFFF_FFFF
        registers.accepts[5] = registers.bump(registers.accepts[5])
        self.assertEqual(registers.read(0x25), 0)
        registers.count_flush(rcn.CAUSE_FENCE, 1)
        registers.write(0x01, 3)
        registers.register_reset()
        self.assertEqual((registers.read(0x15), registers.read(0x01)), (1, 3))
        registers.core_reset()
        self.assertEqual((registers.read(0x15), registers.read(0x01)), (0, 8))


class Bounds(unittest.TestCase):

    def test_timeout_bound(self):
        self.assertEqual(rcn.timeout_bounds(100, 1), (117, 100 + 32 + 2112 + 3))
        self.assertEqual(rcn.check_timeout(100, 1, 117), [])
        self.assertNotEqual(rcn.check_timeout(100, 1, 116), [])
        self.assertNotEqual(rcn.check_timeout(100, 63, 100 + 1024 + 2116), [])
        self.assertEqual(rcn.check_timeout(100, 63, 100 + 1024 + 2116, waits=1), [])
        self.assertEqual(rcn.timeout_port_earliest(10, 8), 10 + 128 + 6)

    def test_eviction_latency(self):
        self.assertEqual(rcn.check_eviction_latency(0, rcn.EVICT_LATENCY), [])
        self.assertEqual(rcn.check_eviction_latency(0, 9), [])
        self.assertNotEqual(rcn.check_eviction_latency(0, 10), [])
        self.assertEqual(rcn.check_eviction_latency(0, 30, contended=True), [])

    def test_expired_copies_leave(self):
        block = rcn.Block()
        block.request(2, 0x11, rcn.OP_ADD, 1, lanes(1), cycle=0)
        block.expire(rcn.timeout_bounds(0, 8)[1] - 1)
        self.assertEqual(block.flushes, [])
        block.expire(rcn.timeout_bounds(0, 8)[1])
        self.assertEqual([flush.cause for flush in block.flushes], [rcn.CAUSE_TIMEOUT])


if __name__ == "__main__":
    unittest.main()
