import random
import sys
import unittest
from fractions import Fraction

import credit_pacer_model as model
import make_vectors

ALL_ONES = model.LEVEL_ONES
Q = 1 << model.LEVEL_FRACTION       # one quantum in level and allocation units


def quanta(count):
    return count * model.QUANTUM_BYTES


class DescriptorTest(unittest.TestCase):

    def test_demand_rounds_up_and_saturates(self):
        cases = {0: 0, 1: 1, 255: 1, 256: 1, 257: 2, quanta(4095): 4095,
                 quanta(4095) + 1: 4095, 0xFFFF_FFFF: 4095}
        for pending, demand in cases.items():
            self.assertEqual(model.demand_quanta(pending), demand, pending)

    def test_byte_count_wraps_at_16_bits(self):
        monitor = model.ArrivalMonitor()
        monitor.descriptor(model.pack_descriptor(5, 0xFFF0, 100))
        monitor.descriptor(model.pack_descriptor(5, 0x3F0020, 100))
        self.assertEqual(monitor.received_quanta(5), 0x00)
        self.assertEqual(monitor.remainder(5), 0x10)
        self.assertEqual(monitor.weight(5), 1)

    def test_active_bitmap_and_incast(self):
        monitor = model.ArrivalMonitor()
        monitor.descriptor(model.pack_descriptor(1, 0, 10))
        monitor.descriptor(model.pack_descriptor(2, 0, 300))
        monitor.descriptor(model.pack_descriptor(2, 0, 600))
        self.assertEqual(monitor.incast, 2)
        monitor.descriptor(model.pack_descriptor(1, 0, 0))
        self.assertEqual(monitor.incast, 1)
        self.assertFalse(monitor.active[1])

        monitor.write_word(2, model.pack_arrival(0, 0, 3))
        self.assertTrue(monitor.active[2])
        self.assertEqual(monitor.incast, 1)

    def test_weight_write_survives_descriptors(self):
        monitor = model.ArrivalMonitor()
        monitor.descriptor(model.pack_descriptor(9, 512, 1000))
        monitor.write_weight(9, 12)
        monitor.descriptor(model.pack_descriptor(9, 256, 2000))
        self.assertEqual(monitor.weight(9), 12)
        self.assertEqual(monitor.demand(9), 8)
        self.assertEqual(monitor.received_quanta(9), 3)


class RateTest(unittest.TestCase):

    def test_defaults_give_base(self):
        self.assertEqual(model.capacity(0, 0), 4096)
        self.assertEqual(model.capacity(0xFFFFF, 1024), 4096)

    def test_cuts(self):
        # 160 quanta over target at gain 1.5 cuts 240, 6 senders over at 3 cuts 18
        self.assertEqual(model.capacity(1160, 0, depth_target=1000, depth_gain=24), 4096 - 240)
        self.assertEqual(model.capacity(0, 1030, incast_gain=3), 4096 - 18)
        self.assertEqual(model.capacity(1160, 1030, depth_target=1000, depth_gain=24,
                                        incast_gain=3), 4096 - 258)
        self.assertEqual(model.capacity(1001, 0, depth_target=1000, depth_gain=15), 4096)
        self.assertEqual(model.capacity(1000, 0, depth_target=1001, depth_gain=255), 4096)

    def test_cut_floors_at_zero(self):
        self.assertEqual(model.capacity(0, 1024 + 200, incast_free=1024, incast_gain=255), 0)
        self.assertEqual(model.capacity(0xFFFFF, 0, depth_target=0, depth_gain=255), 0)


class ReciprocalTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(model.recip(1), 1 << 20)
        self.assertEqual(model.recip(3), 349525)
        self.assertEqual(model.recip(15 * 1024), 68)
        self.assertEqual(model.recip(0), 0)
        with self.assertRaises(ValueError):
            model.recip(1 << 16)

    def test_width_covers_one_weight(self):
        # W = 1 gives 2^20, one bit more than 20
        self.assertEqual(model.recip(1).bit_length(), 21)


class ShareTest(unittest.TestCase):

    def test_three_senders_fit(self):
        result = model.share([(0, 10, 1), (1, 40, 1), (2, 50, 1)], 100)
        # 100/3 = 33.33, then 90/2 and 50/1, in 12.14
        self.assertEqual(result.pass_levels, [546132, 45 * Q, 50 * Q, ALL_ONES])
        self.assertEqual(result.pass_satisfied, [0, 1, 2, 3])
        self.assertEqual(result.passes, 4)
        self.assertEqual(result.level, ALL_ONES)
        self.assertEqual(result.allocations, {0: 10 * Q, 1: 40 * Q, 2: 50 * Q})
        # 256 slots per epoch: 25.6, 6.4 and 5.12 slots per quantum. The divisor
        # is cut to 12 bits, so recip(2560) = 409 gives 25.56 for the first.
        self.assertEqual(result.updates, {0: (1636, 0), 1: (409, 0), 2: (327, 0)})
        self.assertEqual(result.left, 0)

    def test_four_passes_end_at_limit(self):
        senders = [(3, 100, 1), (100, 220, 1), (517, 226, 1), (770, 227, 1), (1022, 500, 1)]
        result = model.share(senders, 1000)
        self.assertEqual(result.pass_levels, [3276796, 225 * Q, 3713703, 3719168])
        self.assertEqual(result.pass_satisfied, [0, 1, 2, 3])
        self.assertEqual(result.passes, 4)
        self.assertEqual(result.allocations, {3: 100 * Q, 100: 220 * Q, 517: 226 * Q, 770: 227 * Q,
                                              1022: 3719168})
        self.assertEqual(model.share(senders, 1000, max_passes=5).passes, 5)

    def test_stop_when_pass_2_satisfies_none(self):
        senders = [(s, 200, 3) for s in range(0, 64, 4)]
        result = model.share(senders, 1600)
        self.assertEqual(result.passes, 2)
        self.assertEqual(result.pass_levels, [546125, 546125])
        self.assertEqual(set(result.allocations.values()), {3 * 546125})
        self.assertEqual(result.left, 1600 * Q - 16 * 3 * 546125)

    def test_stop_when_pass_3_adds_none(self):
        demands = [0, 1, 1, 1, 2, 2, 2, 3]
        senders = [(40 + i, d, 1) for i, d in enumerate(demands)]
        result = model.share(senders, 10)
        self.assertEqual(result.pass_satisfied, [0, 3, 3])
        self.assertEqual(result.pass_levels, [23405, 28672, 28672])
        self.assertNotIn(40, result.updates)
        # 1.75 quanta each for the open senders, no longer cut to a whole quantum
        self.assertEqual(set(result.allocations.values()), {Q, 28672})
        self.assertEqual(set(result.updates.values()), {(16384, 0), (9344, 0)})

    def test_zero_weight_reads_as_one(self):
        self.assertEqual(model.share([(0, 500, 0), (1, 500, 1)], 100).allocations, {0: 50 * Q, 1: 50 * Q})

    def test_zero_capacity(self):
        result = model.share([(0, 5, 1), (1, 900, 4), (2, 1, 15)], 0)
        self.assertEqual((result.level, result.passes), (0, 2))
        self.assertEqual(set(result.updates.values()), {(0, 0)})

    def test_no_active_sender(self):
        result = model.share([(0, 0, 1)], 4096)
        self.assertEqual((result.level, result.passes, result.updates), (ALL_ONES, 1, {}))

    def test_weights_15_and_1(self):
        senders = [(s, 4095, 15 if s % 2 else 1) for s in range(8)]
        result = model.share(senders, 4096)
        self.assertEqual(result.level, 64 * Q)
        self.assertEqual(result.updates[1], (0, 240))
        self.assertEqual(result.updates[0], (256, 0))

    def test_mode_threshold(self):
        self.assertEqual(model.grant_fields(255 * Q, 256), (64, 0))
        self.assertEqual(model.grant_fields(256 * Q - 1, 256), (64, 0))
        self.assertEqual(model.grant_fields(256 * Q, 256), (0, 64))
        self.assertEqual(model.grant_fields(4095 * Q, 8), (0, model.PER_SLOT_MAX))
        self.assertEqual(model.grant_fields(Q, 8191), (8191 * 64, 0))
        self.assertEqual(model.grant_fields(1, 256), (model.INTERVAL_MAX, 0))

    def test_burst_threshold_off_power_of_two(self):
        # Es = 300 (E = 9600): the truncated product is 63/64 per slot, which
        # would read as no allocation, so burst mode clamps it to one quantum.
        self.assertEqual(model.epoch_slots(9600, False), 300)
        self.assertEqual((300 * model.recip(300)) >> 14, 63)
        self.assertEqual(model.grant_fields(300 * Q, 300), (0, 64))

    def test_epoch_below_minimum(self):
        self.assertEqual(model.epoch_slots(100, False), 8)
        self.assertEqual(model.epoch_slots(8192, True), 128)

    def test_floor_below_one_quantum(self):
        # 74 senders share 26 quanta: 26/74 of a quantum each, 728 slots apart
        senders = [(s, 4095, 1) for s in range(74)]
        result = model.share(senders, 4096 - 74 * 55)
        self.assertEqual(result.passes, 2)
        self.assertEqual(result.level, 5756)
        self.assertEqual(set(result.allocations.values()), {5756})
        self.assertEqual(set(result.updates.values()), {(728 * 64, 0)})
        self.assertLessEqual(74 * 5756, 26 * Q)

    def test_interval_shift_keeps_twelve_bits(self):
        # A of 13 bits is halved before the reciprocal, A of 12 bits is not
        self.assertEqual(model.grant_fields(4096, 256), ((256 * model.recip(2048)) >> 1, 0))
        self.assertEqual(model.grant_fields(4095, 256), (256 * model.recip(4095), 0))
        self.assertEqual(model.grant_fields(4097, 256), ((256 * model.recip(2048)) >> 1, 0))


class IdealTest(unittest.TestCase):

    def test_ideal_hand_case(self):
        ideal = model.ideal_share([(0, 10, 1), (1, 100, 1), (2, 100, 2)], 100)
        self.assertEqual(ideal, {0: 10, 1: 30, 2: 60})

    def test_fixed_point_against_ideal(self):
        rng = random.Random(2024)
        figures = {}
        for passes in (model.MAX_PASSES, 64):
            worst_quanta = Fraction(0)
            worst_relative = Fraction(0)
            worst_lost = 0
            for _ in range(3000):
                count = rng.randint(1, 64)
                senders = [(s, model.demand_quanta(make_vectors.random_demand(rng)), rng.randint(0, 15))
                           for s in rng.sample(range(model.SENDERS), count)]
                capacity = rng.randint(0, 4096)
                result = model.share(senders, capacity, max_passes=passes)
                ideal = model.ideal_share(senders, capacity)
                self.assertLessEqual(sum(result.allocations.values()), capacity * Q)
                self.assertFalse(result.left_bound)
                for s, allocation in result.allocations.items():
                    allocation = Fraction(allocation, Q)
                    self.assertLessEqual(allocation, ideal[s])
                    worst_quanta = max(worst_quanta, ideal[s] - allocation)
                    if ideal[s] >= 10:
                        worst_relative = max(worst_relative, (ideal[s] - allocation) / ideal[s])
                target = min(capacity, sum(d for _, d, _ in senders))
                worst_lost = max(worst_lost, target - Fraction(sum(result.allocations.values()), Q))
            figures[passes] = (float(worst_quanta), float(worst_relative), worst_lost)

        # Rounding alone loses below a tenth of a quantum per sender at C <= 4096
        self.assertLess(figures[64][0], 0.1)
        print(file=sys.stderr)
        for passes, (quanta_error, relative, lost) in figures.items():
            print(f"  {passes:2d} passes: worst shortfall {quanta_error:.2f} quanta, "
                  f"{relative:.1%} of ideal shares of 10 quanta or more, "
                  f"up to {float(lost):.2f} quanta of capacity unallocated", file=sys.stderr)


class SchedulerTest(unittest.TestCase):

    def trace(self, interval, per_slot, slots, default_interval=model.DEFAULT_INTERVAL):
        scheduler = model.GrantScheduler(default_interval=default_interval)
        scheduler.set_active(9)
        scheduler.set_allocation(9, interval, per_slot)
        scheduler.load_budget(1000)
        return [(sum(k for _, k in scheduler.run_slot()), scheduler.words[9][2]) for _ in range(slots)]

    def test_interval_one_and_a_half_slots(self):
        self.assertEqual(self.trace(96, 0, 7),
                         [(0, 0), (0, 0), (1, 32), (1, 0), (0, 0), (1, 32), (1, 0)])

    def test_burst_carries_fraction(self):
        self.assertEqual(self.trace(0, 75, 5), [(0, 0), (0, 0), (1, 11), (1, 22), (1, 33)])

    def test_burst_drops_carried_wait(self):
        # 409.6 slots leaves 154.6 slots of debt after the first due pick. A
        # whole-word write keeps that debt into burst mode, where only the
        # fraction 0.6 (38/64) of it is used.
        scheduler = model.GrantScheduler()
        scheduler.set_active(9)
        scheduler.set_allocation(9, 26214, 0)
        scheduler.load_budget(1000)
        picks = [scheduler.run_slot() for _ in range(3)]
        self.assertEqual(picks[2], [(9, 1)])
        self.assertEqual(scheduler.words[9][2], 26214 - 255 * 64)
        scheduler.words[9][:2] = [0, 80]
        for _ in range(255):
            picks = scheduler.run_slot()
            if picks:
                break
        self.assertEqual(picks, [(9, 1)])
        self.assertEqual(scheduler.words[9][2], (38 + 80) & 63)
        self.assertEqual([k for _ in range(4) for _, k in scheduler.run_slot()], [2, 1, 1, 1])

    def test_update_cuts_carried_wait(self):
        # 4,000 slots leave 3,745 after the due pick. The update to 4 slots cuts
        # that to 4, so the sender is granted within 255 + 4 slots.
        scheduler = model.GrantScheduler()
        scheduler.set_active(9)
        scheduler.set_allocation(9, 4000 * 64, 0)
        scheduler.load_budget(1000)
        picks = [scheduler.run_slot() for _ in range(3)]
        self.assertEqual(picks[2], [(9, 1)])
        self.assertEqual(scheduler.words[9][2], 3745 * 64)
        scheduler.set_allocation(9, 256, 0)
        self.assertEqual(scheduler.words[9][2], 256)
        grants = [slot for slot in range(3, 280) for _, k in scheduler.run_slot() if k]
        self.assertEqual(grants, [261, 265, 269, 273, 277])

        # A burst update cuts the wait to nothing
        scheduler.set_allocation(9, 4000 * 64, 0)
        scheduler.set_allocation(9, 0, 80)
        self.assertEqual(scheduler.words[9][2], 0)

    def test_burst_cut_at_half_slot(self):
        self.assertEqual(self.trace(0, 40 * 64 + 5, 4)[2:], [(16, 5), (16, 10)])

    def test_interval_beyond_wheel(self):
        grants = [slot for slot, (k, _) in enumerate(self.trace(16384, 0, 800)) if k]
        self.assertEqual(grants, [2, 258, 514, 770])

    def test_no_allocation_parks(self):
        picks = []
        scheduler = model.GrantScheduler(default_interval=0)
        scheduler.set_active(6)
        scheduler.load_budget(1000)
        for slot in range(600):
            picks += [(slot, k) for _, k in scheduler.run_slot()]
        self.assertEqual(picks, [(2, 0)])
        self.assertEqual((scheduler.parked, scheduler.in_wheel), ({6}, {6}))

    def test_allocation_releases_parked_sender(self):
        scheduler = model.GrantScheduler()
        scheduler.set_active(6)
        scheduler.set_allocation(6, 256, 0)
        scheduler.load_budget(1000)
        for _ in range(4):
            scheduler.run_slot()
        scheduler.set_allocation(6, 0, 0)
        picks = [(slot, k) for slot in range(4, 300) for _, k in scheduler.run_slot()]
        self.assertEqual(picks, [(6, 0)])
        self.assertIn(6, scheduler.parked)

        # Released at slot 300, inserted there at c+2 and granted every 4 slots
        scheduler.set_allocation(6, 256, 0)
        self.assertNotIn(6, scheduler.parked)
        picks = [(slot, k) for slot in range(300, 312) for _, k in scheduler.run_slot()]
        self.assertEqual(picks, [(302, 1), (306, 1), (310, 1)])

    def test_idle_parked_sender_stays(self):
        scheduler = model.GrantScheduler(default_interval=0)
        scheduler.set_active(6)
        for _ in range(3):
            scheduler.run_slot()
        scheduler.set_active(6, False)
        for _ in range(300):
            scheduler.run_slot()
        self.assertEqual((scheduler.parked, scheduler.in_wheel), ({6}, {6}))
        scheduler.set_active(6)
        scheduler.set_allocation(6, 0, 32)
        self.assertIn(6, scheduler.parked)
        scheduler.set_allocation(6, 0, 64)
        self.assertEqual(scheduler.in_wheel, set())

    def test_empty_budget_relists_next_slot(self):
        scheduler = model.GrantScheduler()
        scheduler.set_active(6)
        scheduler.set_allocation(6, 16384, 0)
        picks = [scheduler.run_slot() for _ in range(5)]
        self.assertEqual(picks, [[], [], [(6, 0)], [(6, 0)], [(6, 0)]])
        self.assertEqual(scheduler.words[6][2], 0)
        scheduler.load_budget(1)
        self.assertEqual(scheduler.run_slot(), [(6, 1)])
        self.assertEqual(scheduler.words[6][2], 64)

    def test_insertion_serves_groups_in_turn(self):
        # Low senders churn in and out, eight a slot, while sender 776 waits.
        # The group pointer reaches it within one round of the groups.
        scheduler = model.GrantScheduler(inserts_per_slot=8)
        scheduler.load_budget(10 ** 6)
        for s in range(96):
            scheduler.set_active(s)
            scheduler.set_allocation(s, 1024, 0)
        for slot in range(250):
            for pair in range(8):
                i = slot * 8 + pair
                scheduler.set_active(i % 256, False)
                scheduler.set_active((i + 96) % 256)
            if slot == 100:
                scheduler.set_active(776)
            scheduler.run_slot()
        inserted = [s for _, s in scheduler.inserted]
        first = [i for i, (slot, s) in enumerate(scheduler.inserted) if slot >= 100]
        self.assertIn(776, inserted)
        self.assertLessEqual(inserted.index(776) - first[0], 1023)

    def test_insertion_batch_is_one_group(self):
        scheduler = model.GrantScheduler(inserts_per_slot=1)
        for s in (3, 20, 40, 41, 900):
            scheduler.set_active(s)
        scheduler.group = 2
        for _ in range(5):
            scheduler.run_slot()
        self.assertEqual([s for _, s in scheduler.inserted], [40, 41, 900, 3, 20])

    def test_inactive_sender_dropped(self):
        scheduler = model.GrantScheduler()
        scheduler.set_active(3)
        scheduler.set_allocation(3, 64, 0)
        scheduler.load_budget(100)
        for _ in range(3):
            scheduler.run_slot()
        scheduler.set_active(3, False)
        self.assertEqual(scheduler.run_slot(), [(3, 0)])
        self.assertEqual(scheduler.in_wheel, set())
        self.assertEqual(sum(len(entry) for entry in scheduler.wheel), 0)

    def test_expected_grants_three_senders(self):
        counts = model.expected_grants({0: (1638, 0), 1: (409, 0), 2: (327, 0)}, [100] * 4)
        for epoch in counts:
            self.assertEqual(epoch, {0: 10, 1: 40, 2: 50})

    def test_budget_bounds_epoch(self):
        capacities = [1000, 300, 0, 4096]
        counts = model.expected_grants({s: (64, 0) for s in range(20)}, capacities)
        self.assertEqual([sum(epoch.values()) for epoch in counts], capacities)

    def test_insertion_paces_unallocated_sender(self):
        counts = model.expected_grants({4: (0, 0)}, [1000, 1000])
        self.assertEqual(counts, [{4: 254}, {4: 256}])
        counts = model.expected_grants({4: (0, 0)}, [1000, 1000], default_interval=0)
        self.assertEqual(counts, [{4: 0}, {4: 0}])


class RegisterTest(unittest.TestCase):
    SKIP_SEEN_RELEASES = ("1.4", "2.0", "3.0")

    def test_id_per_release(self):
        self.assertEqual(model.register_id(), 0x4350_0001)
        self.assertEqual(model.register_id("1.3"), 0x4350_0001)
        self.assertEqual(model.register_id("1.4"), 0x4350_0002)
        self.assertEqual(model.register_id("2.0"), 0x4350_0020)
        self.assertEqual(model.register_id("3.0"), 0x4350_0030)

    def test_id_fields(self):
        for release, (base, revision) in model.VERSIONS.items():
            with self.subTest(release=release):
                value = model.register_id(release)
                self.assertEqual(value >> 16, 0x4350)
                self.assertEqual((value >> 4) & 0xFFF, base)
                self.assertEqual(value & 0xF, revision)

    def test_unknown_release_refused(self):
        with self.assertRaises(ValueError):
            model.StatusRegister("1.5")
        with self.assertRaises(KeyError):
            model.register_id("1.2")

    def test_release_1_3_is_default_and_read_only(self):
        status = model.StatusRegister()
        self.assertEqual(status.release, "1.3")
        self.assertFalse(status.cycle(skip=True))
        self.assertEqual(status.skipped, 1)
        self.assertEqual(status.read(), 0x1)
        self.assertTrue(status.cycle(write=0xFFFF_FFFF))
        self.assertEqual(status.read(True, True, True), 0x7)

    def test_skip_seen_after_reset(self):
        for release in self.SKIP_SEEN_RELEASES:
            with self.subTest(release=release):
                status = model.StatusRegister(release)
                self.assertEqual(status.read(), 0x1)
                status.cycle(skip=True)
                status.reset()
                self.assertEqual((status.read(), status.skipped), (0x1, 0))

    def test_skip_seen_rises_with_count(self):
        for release in self.SKIP_SEEN_RELEASES:
            with self.subTest(release=release):
                status = model.StatusRegister(release)
                for _ in range(3):
                    status.cycle()
                    self.assertEqual((status.read() & model.SKIP_SEEN, status.skipped), (0, 0))
                status.cycle(skip=True)
                self.assertEqual((status.read(), status.skipped), (0x9, 1))

    def test_write_one_clears_write_zero_leaves(self):
        for release in self.SKIP_SEEN_RELEASES:
            with self.subTest(release=release):
                status = model.StatusRegister(release)
                status.cycle(skip=True)
                self.assertFalse(status.cycle(write=0x0))
                self.assertFalse(status.cycle(write=0xFFFF_FFF7))
                self.assertEqual(status.read(), 0x9)
                self.assertFalse(status.cycle(write=model.SKIP_SEEN))
                self.assertEqual(status.read(), 0x1)
                self.assertFalse(status.cycle(write=0xFFFF_FFFF))
                self.assertEqual((status.read(False, True, False), status.skipped), (0x2, 1))

    def test_skip_wins_over_clear(self):
        for release in self.SKIP_SEEN_RELEASES:
            with self.subTest(release=release):
                status = model.StatusRegister(release)
                status.cycle(skip=True)
                self.assertFalse(status.cycle(skip=True, write=model.SKIP_SEEN))
                self.assertEqual((status.read(), status.skipped), (0x9, 2))
                status.cycle(write=model.SKIP_SEEN)
                self.assertEqual(status.read(), 0x1)

    def test_skipped_wraps(self):
        for release in self.SKIP_SEEN_RELEASES:
            with self.subTest(release=release):
                status = model.StatusRegister(release)
                status.skipped = 0xFFFF
                status.cycle(skip=True)
                self.assertEqual((status.skipped, status.read()), (0, 0x9))


class VectorTest(unittest.TestCase):

    def test_committed_vectors_match_model(self):
        committed = make_vectors.SHARE_CASES.read_text()
        self.assertEqual(committed, make_vectors.memh_text(make_vectors.all_cases()),
                         f"run {make_vectors.COMMAND}")

    def test_vectors_read_back(self):
        cases = make_vectors.all_cases()
        parsed = make_vectors.parse_memh(make_vectors.memh_text(cases))
        self.assertEqual(len(parsed), len(cases))
        for number, (case, entry) in enumerate(zip(cases, parsed)):
            self.assertEqual(entry["number"], number)
            self.assertEqual((entry["capacity"], entry["epoch_cycles"], entry["slot64"]),
                             (case.capacity, case.epoch_cycles, case.slot64))
            self.assertEqual(entry["senders"], case.senders)
            result = model.share([(s, model.demand_quanta(p), w) for s, p, w in entry["senders"]],
                                 entry["capacity"], entry["epoch_cycles"], entry["slot64"])
            self.assertEqual((entry["passes"], entry["level"]), (result.passes, result.level))
            for sender, written, interval, per_slot in entry["results"]:
                update = result.updates.get(sender)
                self.assertEqual(bool(written), update is not None)
                self.assertEqual((interval, per_slot), update or (0, 0))

    def test_required_cases_present(self):
        results = [case.result() for case in make_vectors.all_cases()]
        self.assertEqual(make_vectors.all_cases()[0].result().allocations, {1: 10 * Q, 258: 40 * Q, 515: 50 * Q})
        self.assertIn(4, [r.passes for r in results])
        self.assertTrue(any(r.passes == 2 and r.pass_satisfied[1] == 0 for r in results))
        self.assertTrue(any(per_slot >= model.ONE for r in results for _, per_slot in r.updates.values()))
        self.assertTrue(all(len(case.senders) <= 64 for case in make_vectors.all_cases()))

    def test_corrupt_word_is_caught(self):
        text = make_vectors.memh_text(make_vectors.all_cases())
        lines = text.splitlines()
        lines[2] = "cb" + lines[2][2:]
        with self.assertRaises(ValueError):
            make_vectors.parse_memh("\n".join(lines))


if __name__ == "__main__":
    unittest.main()
