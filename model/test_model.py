import copy
import heapq
import sys
import time
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import arms
import fixed
import gen_cases
import gen_program
import reference
from fdu_model import Device, answer_beats, decode_states, split_packets
from layout import default_layout

# Bounds against the double-precision reference on the workload's arms
ERROR_BOUND_LSB = 512
ERROR_BOUND_RELATIVE = 0.01
RANGE_BOUND = 64.0

# Sweep of 8 knots of 8 joints at 125 cycles a joint and knot, plus the plan's allowance
SWEEP_BUDGET = 8100
SERVO_CYCLES = 8448


# ARITHMETIC

def test_term_floor_and_negation():
    assert fixed.term(1, 1) == 0
    assert fixed.term(-1, 1) == -1
    assert fixed.term(-1, 1, negate=True) == 1
    assert fixed.term(fixed.ONE, fixed.ONE) == 1 << 22


def test_accumulate_saturates_at_40_bits():
    acc, clipped = fixed.accumulate(fixed.ACC_MAX - 1, 5, first=False)
    assert (acc, clipped) == (fixed.ACC_MAX, True)
    acc, clipped = fixed.accumulate(123, -5, first=True)
    assert (acc, clipped) == (-5, False)


def test_writeback_rounds_and_saturates():
    assert fixed.writeback(64) == (1, False)
    assert fixed.writeback(63) == (0, False)
    assert fixed.writeback(-64) == (0, False)
    assert fixed.writeback(-65) == (-1, False)
    # 2^23 - 0.5 LSB rounds up out of range and must clip, not wrap
    assert fixed.writeback(((1 << 23) << 7) - 64) == (fixed.VALUE_MAX, True)


def test_reciprocal_bound():
    error, pivot = fixed.reciprocal_error()
    print(f"reciprocal: worst error {error} LSB of the rounded quotient, at pivot {pivot}")
    assert error <= 2


def test_reciprocal_scalar_matches_vector():
    pivots, results = fixed.reciprocal_all()
    for index in list(range(0, 4096)) + list(range(0, len(pivots), 9973)) + [len(pivots) - 1]:
        assert fixed.reciprocal(int(pivots[index]))[0] == int(results[index])


def test_reciprocal_clamp():
    for pivot in (-(1 << 23), -1, 0, 1, 127):
        assert fixed.reciprocal(pivot) == (fixed.RECIP_MAX, True)
    assert fixed.reciprocal(128) == (fixed.RECIP_MAX, False)
    assert fixed.reciprocal(fixed.ONE) == (fixed.ONE, False)


def test_transform_builder_against_float():
    arm = arms.serial_arm(3, seed=21)
    model = reference.RealModel(arm)
    state = arms.random_states(arm, 1, seed=22)[0]
    for joint in range(3):
        cos_q, sin_q = state[joint][:2]
        transform, saturated = fixed.build_transform(
            cos_q, sin_q, arm.tree_rotation_fixed(joint), arm.tree_translation_fixed(joint))
        expected = model.transforms(state)[joint]
        assert not saturated
        for row in range(6):
            for column in range(6):
                assert abs(transform[row][column] - expected[row][column] * fixed.ONE) <= 1


# PROGRAM

def test_program_is_hazard_free():
    program, layout = gen_program.build_program()
    assert gen_program.verify(program, layout) == []


def test_program_is_hazard_free_with_a_slow_builder():
    # The sequencer waits on the ready bits, so a late or slow builder only costs time
    program, layout = gen_program.build_program()
    for delay in (0, 37, 150):
        for joints, knots in [(1, 5), (2, 6), (8, 5)]:
            schedule = gen_program.build_schedule(program, layout, joints, knots, 2, builder_start=delay,
                                                  builder_delay=delay)
            assert gen_program.check(schedule) == [], (delay, joints, knots)


def test_layout_is_the_table_layout():
    program, layout = gen_program.build_program()
    assert layout.colours == default_layout().colours
    for bank_class, used in layout.words_used.items():
        assert used <= 256, bank_class


def test_rom_file_is_current():
    program, _ = gen_program.build_program()
    assert gen_program.ROM_PATH.read_text() == gen_program.rom_text(program)


def test_cycle_budget():
    program, layout = gen_program.build_program()
    cycles, _ = gen_program.horizon_cycles(program, layout, 8, 8)
    estimate = gen_program.bench_estimate(program, layout)
    print(f"sweep of 8 joints x 8 knots: {cycles} cycles, {cycles / 64:.1f} a joint and knot; "
          f"bench_horizon_cycles estimate {estimate['total']}")
    assert cycles <= SWEEP_BUDGET
    assert cycles <= 125 * 64
    assert estimate["total"] <= SERVO_CYCLES


def planted_hazards(body_name, index, sizes=((3, 4),), **changes):
    program, layout = gen_program.build_program()
    body = list(program.bodies[body_name])
    body[index] = replace(body[index], **changes)
    planted = program.with_body(body_name, body)
    return {hazard.kind for _, _, hazard in gen_program.verify(planted, layout, sizes=list(sizes))}


def body_index(body_name, name, op="DOT"):
    program, _ = gen_program.build_program()
    return next(index for index, entry in enumerate(program.bodies[body_name])
                if entry.op == op and entry.name.startswith(name))


def test_checker_catches_planted_bank_conflict():
    # Two elements of Ia that G reads in one cycle, put in one bank
    program, layout = gen_program.build_program()
    planted = copy.copy(layout)
    planted.colours = dict(layout.colours)
    planted.colours[("Ia", (3, 3))] = layout.colours[("Ia", (3, 4))]
    schedule = gen_program.build_schedule(program, planted, 3, 2)
    assert "bank conflict" in {hazard.kind for hazard in gen_program.check(schedule)}


def test_checker_catches_missing_waits():
    program, _ = gen_program.build_program()
    inward = program.bodies["inward"]
    before_reduced = body_index("inward", "Ia =") - 1
    before_pivot = body_index("inward", "pivot read IA_(j-1)[2][2], knot B", "PIVOT") - 1
    before_projected = body_index("inward", "W_(j-1)") - 1
    for index in (before_reduced, before_pivot, before_projected):
        assert inward[index].op == "NOP"
    assert "read after write" in planted_hazards("inward", before_reduced, cycles=0)
    assert "pivot spacing" in planted_hazards("inward", before_pivot, cycles=0)
    assert "reciprocal latency" in planted_hazards("inward", before_projected, cycles=0)


def test_checker_catches_a_full_write_queue():
    program, layout = gen_program.build_program()
    schedule = gen_program.build_schedule(program, layout, 8, 4)
    depth = gen_program.WRITE_QUEUE_DEPTH
    try:
        gen_program.WRITE_QUEUE_DEPTH = schedule.queue_depth() - 1
        assert "write queue" in {hazard.kind for hazard in gen_program.check(schedule)}
    finally:
        gen_program.WRITE_QUEUE_DEPTH = depth


def test_checker_catches_a_builder_that_is_not_waited_for():
    program, layout = gen_program.build_program()
    schedule = gen_program.build_schedule(program, layout, 8, 6, 2, builder_delay=300, wait=False)
    assert "stale data" in {hazard.kind for hazard in gen_program.check(schedule)}


# MODEL

def run_horizon(arm, states):
    sweep = configured_sweep(arm, len(states))
    return sweep.run_horizon(states, arm.joints, len(states), 0)


def workload_arms():
    packets, _ = split_packets(gen_cases.workload()[0])
    arm = arms.serial_arm(8, seed=1)
    horizons = [(arm, decode_states(packet.data, 8, 8)) for packet in packets if packet.kind == arms.TYPE_STATE]
    for joints in range(1, 9):
        other = arms.serial_arm(joints, seed=100 * joints)
        horizons.append((other, arms.random_states(other, 8, seed=joints)))
    return horizons


def test_error_bound_against_double():
    worst = 0.0
    worst_relative = 0.0
    largest = 0.0
    for arm, states in workload_arms():
        result = run_horizon(arm, states)
        model = reference.RealModel(arm)
        for knot, knot_state in enumerate(states):
            expected, knot_largest = reference.forward_dynamics(model, knot_state)
            largest = max(largest, knot_largest)
            scale = max(abs(expected).max(), 1.0)
            for joint in range(arm.joints):
                error = abs(fixed.to_float(result[knot][joint]) - expected[joint])
                worst = max(worst, error * fixed.ONE)
                worst_relative = max(worst_relative, error / scale)
    print(f"qdd error against double precision: {worst:.0f} LSB max, {100 * worst_relative:.2f}% of the "
          f"knot's largest |qdd| (bounds {ERROR_BOUND_LSB} LSB, {100 * ERROR_BOUND_RELATIVE:.0f}%); "
          f"largest intermediate {largest:.1f}")
    assert worst <= ERROR_BOUND_LSB
    assert worst_relative <= ERROR_BOUND_RELATIVE
    assert largest <= RANGE_BOUND


def configured_sweep(arm, knots):
    device = Device()
    for data in arms.config_image(arm, knots):
        device.config_write(data)
    return device.sweep


def run_timed(arm, states):
    """Runs the issue stream at its edges, with the builder's writes at theirs. A read sees the
    bank writes landed before its edge; a RECIP operand sees the loads landed before edge 2."""
    program, layout = gen_program.build_program()
    knots = len(states)
    joints = arm.joints
    sweep = configured_sweep(arm, knots)
    schedule = gen_program.build_schedule(program, layout, joints, knots)
    memory_events = []
    register_events = []
    order = 0
    for job in schedule.jobs:
        words = sweep.build_values(states, joints, knots, job.pair, job.joint)
        for edge, bank, word, _ in job.writes:
            order += 1
            halves = words[(bank, word)]
            for knot in (0, 1):
                if halves[knot] is not None:
                    heapq.heappush(memory_events, (edge, order, ("bank", (bank, word), knot, halves[knot])))
    landings = {}
    for write in schedule.writes:
        landings.setdefault((id(write.issue), write.lane), []).append(write)
    accumulators = [0] * 4
    clipped = [False] * 4
    for issue in schedule.issues:
        while memory_events and memory_events[0][0] < issue.edge:
            sweep.apply(heapq.heappop(memory_events)[2])
        while register_events and register_events[0][0] < issue.edge + 2:
            _, _, knot, value = heapq.heappop(register_events)
            sweep.recip[knot] = value
        enabled = tuple(2 * issue.pair + knot < knots for knot in (0, 1))
        order += 1
        if issue.kind == "pivot":
            bank, word = issue.reads[0]
            value = sweep.pivot_value((bank, word), issue.knot, 2 * issue.pair + issue.knot, issue.joint,
                                      enabled[issue.knot])
            heapq.heappush(register_events, (issue.edge + gen_program.RECIP_LATENCY, order, issue.knot, value))
            continue
        done = sweep.term_cycle(issue.ops, accumulators, clipped, enabled)
        for kind, location, knot, value in sweep.output_writes(done, issue.pair, knots, 0):
            position = next(position for position, op in enumerate(issue.ops)
                            if op is not None and op.last and (op.output[0] == "result") == (kind == "result")
                            and (kind == "result" or op.output[1:] == location))
            writes = landings[(id(issue), position)]
            if kind == "result":
                write = next(write for write in writes if write.word == location)
            else:
                write = writes[0]
            order += 1
            heapq.heappush(memory_events, (write.landing, order, (kind, location, knot, value)))
    while memory_events:
        sweep.apply(heapq.heappop(memory_events)[2])
    return sweep


def test_timed_execution_matches_model():
    for joints, knots in [(1, 3), (2, 2), (3, 3), (5, 1), (8, 3), (8, 8)]:
        arm = arms.serial_arm(joints, seed=300 + joints)
        states = arms.random_states(arm, knots, seed=joints)
        sequential = configured_sweep(arm, knots)
        sequential.run_horizon(states, joints, knots, 0)
        timed = run_timed(arm, states)
        assert timed.results == sequential.results, (joints, knots)
        assert timed.banks == sequential.banks, (joints, knots)
        assert timed.recip_loads == sequential.recip_loads, (joints, knots)


def test_answer_packing():
    beats = answer_beats([[1, 2, 3], [4, 5, 6]])
    assert beats == [(0, 1 | (2 << 24)), (0, 3), (0, 4 | (5 << 24)), (1, 6)]


def test_rejected_packets_get_markers():
    device = Device()
    device.joints_register = 2
    device.knots_register = 1
    answers = device.run([(0, False, 0), (0, True, 0)])
    assert answers == [(0, fixed.MARKER | (fixed.MARKER << 24)), (0, fixed.MARKER),
                       (0, fixed.MARKER | (fixed.MARKER << 24)), (1, fixed.MARKER)]
    assert device.status == 4


def test_case_files_are_current():
    for file_name, text in gen_cases.all_files().items():
        assert (gen_cases.CASES / file_name).read_text() == text, file_name


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
            print(f"PASS {name} ({time.time() - start:.1f} s)")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
