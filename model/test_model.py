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
from fdu_model import Device, Sweep, answer_beats, decode_states, split_packets
from program import Address

# Bounds against the double-precision reference on the workload's arms
ERROR_BOUND_LSB = 512
ERROR_BOUND_RELATIVE = 0.01
RANGE_BOUND = 64.0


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
    program = gen_program.build_program()
    assert gen_program.verify(program) == []


def test_program_is_hazard_free_with_waits():
    program = gen_program.build_program()
    waits = lambda pair, joint: (7 * pair + 3 * joint) % 11
    assert gen_program.verify(program, waits, sizes=[(1, 5), (2, 6), (8, 5)]) == []


def test_rom_file_is_current():
    expected = gen_program.rom_text(gen_program.build_program())
    assert gen_program.ROM_PATH.read_text() == expected


def planted_hazards(body_name, index, **changes):
    program = gen_program.build_program()
    body = list(program.bodies[body_name])
    body[index] = replace(body[index], **changes)
    planted = program.with_body(body_name, body)
    return {hazard.kind for _, _, hazard in gen_program.verify(planted, sizes=[(3, 2)])}


def test_checker_catches_planted_bank_conflict():
    # An odd V base spreads an output round over two words of one V bank
    index = [entry.name for entry in gen_program.build_program().bodies["outward"]].index(
        "h = I_j v_j, capture v_j")
    kinds = planted_hazards("outward", index, v_addr=Address(base=0x151, slot=1))
    assert "bank conflict" in kinds


def test_checker_catches_missing_waits():
    inward = gen_program.build_program().bodies["inward"]
    assert inward[0].op == "RECIP" and inward[0].wait_cycles > 0
    assert "pivot spacing" in planted_hazards("inward", 0, wait_cycles=0)
    wait_index = next(index for index, entry in enumerate(inward) if entry.op == "NOP")
    assert planted_hazards("inward", wait_index, wait_cycles=0) & {"reciprocal latency", "read after write"}


# MODEL

def run_horizon(arm, states):
    sweep = Sweep(4)
    device = Device()
    device.sweep = sweep
    for data in arms.config_image(arm, len(states)):
        device.config_write(data)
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
    """Runs the issue stream at its edges. A read sees the bank writes landed before its edge;
    LOCAL and RECIP operands see the captures and reciprocal loads landed before edge 2."""
    program = gen_program.build_program()
    entries, _ = program.rom()
    knots = len(states)
    sweep = configured_sweep(arm, knots)
    memory_events = []
    register_events = []
    order = 0
    instance = None
    built_pair = None
    for issue in gen_program.simulate(program, arm.joints, knots):
        while memory_events and memory_events[0][0] < issue.edge:
            _, _, values, index, value = heapq.heappop(memory_events)
            values[index] = value
        while register_events and register_events[0][0] < issue.edge + 2:
            _, _, values, index, value = heapq.heappop(register_events)
            values[index] = value
        knot_index = 2 * issue.pair + issue.knot
        enabled = knot_index < knots
        instruction = entries[issue.pc]
        if issue.pair != built_pair:
            built_pair = issue.pair
            for knot in (2 * issue.pair, 2 * issue.pair + 1):
                if knot < knots:
                    sweep.build_knot(states, arm.joints, knot)
        order += 1
        if issue.kind == "pivot":
            value = sweep.pivot_read(instruction, issue.joint, issue.knot, knot_index, enabled)
            heapq.heappush(register_events, (issue.edge + gen_program.RECIP_LATENCY, order, sweep.recip, issue.knot, value))
            continue
        key = (issue.pair, issue.joint, issue.pc, issue.knot)
        if key != instance:
            instance = key
            accumulators = [0] * sweep.lanes
            clipped = [False] * sweep.lanes
        captured = sweep.step_term(instruction, issue.joint, issue.knot, issue.term, accumulators, clipped)
        if captured is not None and enabled:
            heapq.heappush(register_events, (issue.edge + 3, order, sweep.local[issue.knot], issue.term.k, captured))
        if issue.term.last:
            for values, index, value in sweep.round_writes(instruction, issue.joint, issue.knot, knot_index,
                                                           enabled, 0, issue.term, accumulators, clipped):
                order += 1
                heapq.heappush(memory_events, (issue.edge + gen_program.WRITE_LATENCY, order, values, index, value))
    for _, _, values, index, value in sorted(memory_events + register_events, key=lambda event: event[:2]):
        values[index] = value
    return sweep


def test_timed_execution_matches_model():
    for joints, knots in [(1, 3), (2, 2), (3, 3), (5, 1), (8, 3)]:
        arm = arms.serial_arm(joints, seed=300 + joints)
        states = arms.random_states(arm, knots, seed=joints)
        sequential = configured_sweep(arm, knots)
        sequential.run_horizon(states, joints, knots, 0)
        timed = run_timed(arm, states)
        assert timed.results == sequential.results, (joints, knots)
        assert timed.la == sequential.la and timed.v == sequential.v, (joints, knots)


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
