import sys
from pathlib import Path

import numpy as np

from arms import (
    GRAVITY, REGISTER_INFO, REGISTER_JOINTS, REGISTER_KNOTS, REGISTER_RESERVED, REGISTER_STATUS,
    SPACE_BANK, SPACE_REGISTER, TYPE_CONFIG_READ, TYPE_CONFIG_WRITE, TYPE_RESERVED, TYPE_STATE, config_data,
    bank_write, config_image, random_states, register_write, rot_y, serial_arm, state_data, stationary_states,
)
from fdu_model import Device, Sweep
from fixed import ONE, to_fixed, to_unsigned
from program import BANK_NUMBER, CLASS_BANKS, ONE as ONE_OPERAND, RECIP
from layout import default_layout

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# PACKETS

def packet(kind, data):
    return [(kind, index == len(data) - 1, word) for index, word in enumerate(data)]


def configure(arm, knots):
    return packet(TYPE_CONFIG_WRITE, config_image(arm, knots))


def state(states):
    return packet(TYPE_STATE, state_data(states))


def write_registers(*pairs):
    return packet(TYPE_CONFIG_WRITE, [register_write(register, value) for register, value in pairs])


def read_register(register, extra_beats=0):
    return packet(TYPE_CONFIG_READ, [config_data(SPACE_REGISTER, register, 0)] * (1 + extra_beats))


def clear_status():
    return write_registers((REGISTER_STATUS, 0xF))


# LANE TRACES

class TracedSweep(Sweep):
    """The sweep with every lane's operands and every pivot read recorded in issue order, as the
    bench's lane checks see them. A value that the model does not know (never written since the
    segment's reset) is recorded as unknown."""

    def __init__(self):
        super().__init__()
        self.operands = []
        self.pivots = []

    def term_cycle(self, ops, accumulators, clipped, knots_enabled):
        for position, op in enumerate(ops):
            if op is None:
                continue
            for knot in (0, 1):
                self.operands.append((2 * knot + position, self.operand(op.a, knot), self.operand(op.b, knot),
                                      from_intermediates(op.a) and from_intermediates(op.b)))
        return super().term_cycle(ops, accumulators, clipped, knots_enabled)

    def pivot_value(self, location, knot, knot_index, joint, enabled):
        value = super().pivot_value(location, knot, knot_index, joint, enabled)
        self.pivots.append((knot, value))
        return value


class TracedDevice(Device):
    def reset(self):
        super().reset()
        self.sweep = TracedSweep()


def from_intermediates(operand):
    return operand not in (ONE_OPERAND, RECIP) and operand[1] in CLASS_BANKS["V"]


# Operand traces of the runs with small arms; each line is one term of one lane, so the 8 x 8 runs
# would take megabytes.
OPERAND_TRACES = ("numeric", "odd", "single_joint")


def reciprocal_line(knot, value):
    """Knot in bit 0 and a known value in bit 1 of the first digit, then the value."""
    known = value is not None
    return f"{knot | (known << 1):01X}{to_unsigned(value) if known else 0:06X}"


def operand_line(lane, a, b, order_free):
    """Flags (operand A known, operand B known, order free), lane, operand A, operand B. The
    order is free when both operands come from intermediate banks, where the plan leaves it open."""
    flags = (a is not None) | ((b is not None) << 1) | (order_free << 2)
    a_value = to_unsigned(a) if a is not None else 0
    b_value = to_unsigned(b) if b is not None else 0
    return f"{flags:01X}{lane:01X}{a_value:06X}{b_value:06X}"


# FILES

def input_line(beat):
    kind, last, data = beat
    return f"{(kind << 97) | (int(last) << 96) | data:025X}"


def output_line(beat):
    last, data = beat
    return f"{(last << 48) | data:013X}"


def segment_files(name, index, beats):
    device = TracedDevice()
    answers = device.run(beats)
    sweep = device.sweep
    inputs = [f"{len(beats):025X}"] + [input_line(beat) for beat in beats]
    outputs = [f"{len(answers):013X}"] + [output_line(beat) for beat in answers]
    reciprocals = [f"{len(sweep.pivots):07X}"] + [reciprocal_line(*pivot) for pivot in sweep.pivots]
    files = {
        f"{name}_{index}_in.hex": "\n".join(inputs) + "\n",
        f"{name}_{index}_out.hex": "\n".join(outputs) + "\n",
        f"{name}_{index}_recip.hex": "\n".join(reciprocals) + "\n",
    }
    if name in OPERAND_TRACES:
        operands = [f"{len(sweep.operands):014X}"] + [operand_line(*operand) for operand in sweep.operands]
        files[f"{name}_{index}_operands.hex"] = "\n".join(operands) + "\n"
    return files


# SCENARIOS

def workload():
    arm = serial_arm(8, seed=1)
    beats = configure(arm, 8)
    for horizon in range(4):
        beats += state(random_states(arm, 8, seed=1000 + horizon))
    return [beats]


def ignored_writes():
    """Writes that the interface ignores, each aimed where a decoder that aliased space 2 or 3, or a
    bank from 10 to 15, onto a live target would change the next horizon: the base acceleration in
    V0 and V1, the KNOTS register and an inertia word of the model store."""
    garbage = to_fixed(100.0)
    writes = []
    for bank_name, element in (("V0", 0), ("V1", 1)):
        bank, word = default_layout().location("a", element, 0, 0)
        assert bank == bank_name
        addresses = [(half << 8) | word for half in range(2)]
        for number in range(len(BANK_NUMBER), 16):
            writes += [config_data(SPACE_BANK, address, garbage, number) for address in addresses]
        for space in (2, 3):
            writes += [config_data(space, address, garbage, BANK_NUMBER[bank]) for address in addresses]
    for space in (2, 3):
        writes.append(config_data(space, REGISTER_KNOTS, 0))
    return writes


def config():
    arm = serial_arm(6, seed=2)
    beats = write_registers((REGISTER_JOINTS, 5), (REGISTER_KNOTS, 3))
    for register in range(5):
        beats += read_register(register)
    beats += configure(arm, 4)
    beats += state(random_states(arm, 4, seed=2000))
    beats += read_register(REGISTER_KNOTS, extra_beats=1)
    tilted = [to_fixed(value) for value in (0.0, 0.0, 0.0, 1.2, -0.6, 9.7)]
    changes = [register_write(REGISTER_KNOTS, 1)]
    for element, value in enumerate(tilted):
        bank, word = default_layout().location("a", element, 0, 0)
        changes += [bank_write(bank, word, half, value) for half in range(2)]
    beats += packet(TYPE_CONFIG_WRITE, changes + ignored_writes())
    beats += read_register(REGISTER_KNOTS)
    beats += packet(TYPE_CONFIG_READ, [config_data(SPACE_BANK, 0, 0, BANK_NUMBER["M"])])
    beats += state(random_states(arm, 2, seed=2001))
    beats += read_register(REGISTER_STATUS)
    beats += read_register(REGISTER_RESERVED)
    return [beats]


def backpressure():
    arm = serial_arm(8, seed=3)
    beats = configure(arm, 8)
    for horizon in range(5):
        beats += state(random_states(arm, 8, seed=3000 + horizon))
    return [beats]


def reset():
    arm = serial_arm(4, seed=4)
    segments = []
    for segment in range(3):
        beats = configure(arm, 4)
        beats += read_register(REGISTER_INFO)
        for horizon in range(2):
            beats += state(random_states(arm, 4, seed=4000 + 10 * segment + horizon))
        beats += read_register(REGISTER_STATUS)
        segments.append(beats)
    return segments


def framing():
    arm = serial_arm(3, seed=5)
    valid = [random_states(arm, 8, seed=5000 + index) for index in range(6)]
    data = state_data(random_states(arm, 9, seed=5010))
    beats = configure(arm, 8)
    beats += packet(TYPE_STATE, data[:23])
    beats += state(valid[0])
    beats += packet(TYPE_STATE, data[:26])
    beats += state(valid[1])
    # Rejected packets in a row, which would hold both staging halves if ingress did not free them
    beats += packet(TYPE_STATE, data[:23])
    beats += packet(TYPE_STATE, data[:26])
    beats += state(valid[4])
    beats += packet(TYPE_STATE, data[:1])
    beats += packet(TYPE_STATE, data[:25])
    beats += packet(TYPE_STATE, data[:23])
    beats += state(valid[5])
    beats += packet(TYPE_RESERVED, data[:3])
    beats += state(valid[2])
    beats += write_registers((REGISTER_KNOTS, 8))
    beats += packet(TYPE_STATE, data[:27])
    beats += write_registers((REGISTER_KNOTS, 7))
    beats += state(valid[3])
    beats += read_register(REGISTER_STATUS)
    beats += read_register(REGISTER_RESERVED)
    return [beats]


def pivot_arm(value):
    """Two joints; the outer joint's inertia about its axis is the given raw value, so is its pivot."""
    arm = serial_arm(2, seed=6)
    arm.inertia_overrides[(1, 2, 2)] = value
    return arm


def overflow_arm():
    """A heavy outer link far from the base joint, so IA_0 leaves the Q8.15 range."""
    arm = serial_arm(2, seed=7)
    arm.masses[1] = 90.0
    arm.tree_offsets[1] = np.array([1.6, 0.0, 0.0])
    return arm


def boundary_arm():
    """One joint; at 45 degrees the angular base acceleration gives a'_0[1] (lane 1) an accumulator
    54 LSB below -256, which the writeback rounds up onto the limit without saturating."""
    arm = serial_arm(1, seed=12)
    arm.base_acceleration = (5932519 / ONE, -181.0, 0.0, 0.0, 0.0, GRAVITY)
    return arm


def clip_arm():
    """One joint with a full-scale last row of the tree translation and angular base acceleration,
    so a'_0[5] (lane 1) clips at the negative accumulator limit and the next term is negative.
    The coupling of I[5][2] carries that row into qdd_0."""
    arm = serial_arm(1, seed=13)
    arm.tree_rotations[0] = rot_y(0.5)
    for column in range(3):
        arm.translation_overrides[(0, 2, column)] = to_fixed(-255.0)
    arm.inertia_overrides[(0, 5, 2)] = to_fixed(0.02)
    arm.inertia_overrides[(0, 2, 5)] = to_fixed(0.02)
    arm.base_acceleration = (255.0, 255.0, 255.0, -GRAVITY, 0.0, GRAVITY)
    return arm


def numeric():
    beats = []
    cases = [(pivot_arm(value), 2) for value in (-1, 0, 1)]
    cases.append((overflow_arm(), 2))
    for index, (arm, knots) in enumerate(cases):
        beats += configure(arm, knots)
        beats += state(random_states(arm, knots, seed=6000 + index))
        beats += read_register(REGISTER_STATUS)
        beats += clear_status()
    boundary = boundary_arm()
    beats += configure(boundary, 1)
    beats += state(stationary_states(boundary, 1, angle=np.pi / 4))
    beats += read_register(REGISTER_STATUS)
    clipped = clip_arm()
    beats += configure(clipped, 1)
    beats += state([[(ONE, 0, 0, to_fixed(20.0))]])
    beats += read_register(REGISTER_STATUS)
    beats += clear_status()
    still = serial_arm(4, seed=8)
    beats += configure(still, 4)
    beats += state(stationary_states(still, 4))
    beats += read_register(REGISTER_STATUS)
    beats += clear_status()
    single = serial_arm(1, seed=9)
    beats += configure(single, 1)
    beats += state(random_states(single, 1, seed=6100))
    beats += read_register(REGISTER_STATUS)
    return [beats]


def odd():
    long_arm = serial_arm(7, seed=10)
    short_arm = serial_arm(3, seed=11)
    beats = configure(long_arm, 5)
    beats += state(random_states(long_arm, 5, seed=7000))
    beats += configure(short_arm, 1)
    beats += state(random_states(short_arm, 1, seed=7001))
    beats += read_register(REGISTER_STATUS)
    return [beats]


def single_joint():
    """One joint, so each knot pair starts on the joint whose slots the previous pair has only
    just released, while the builder waits with the next knot's transform."""
    arm = serial_arm(1, seed=14)
    beats = configure(arm, 8)
    for horizon in range(2):
        beats += state(random_states(arm, 8, seed=8000 + horizon))
    beats += read_register(REGISTER_STATUS)
    return [beats]


SCENARIOS = {
    "workload": workload,
    "config": config,
    "backpressure": backpressure,
    "reset": reset,
    "framing": framing,
    "numeric": numeric,
    "odd": odd,
    "single_joint": single_joint,
}


def all_files():
    files = {}
    for name, scenario in SCENARIOS.items():
        for index, beats in enumerate(scenario()):
            files.update(segment_files(name, index, beats))
    return files


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for file_name, text in sorted(all_files().items()):
        (CASES / file_name).write_text(text)
        print(f"wrote tests/cases/{file_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
