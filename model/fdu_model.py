from collections import defaultdict
from dataclasses import dataclass, field

from arms import (
    REGISTER_INFO, REGISTER_JOINTS, REGISTER_KNOTS, REGISTER_RESERVED, REGISTER_STATUS, SPACE_BANK,
    SPACE_REGISTER, TYPE_CONFIG_READ, TYPE_CONFIG_WRITE, TYPE_STATE,
)
from fixed import MARKER, ONE as fixed_one, accumulate, build_rotation, reciprocal, term, to_signed, to_unsigned, writeback
from gen_program import build_program, dot_cycles, role_pair, walk
from layout import model_inertia_location, model_tree_location
from program import BANK_WORDS, LANES, ONE, RECIP, SINGLE_PORT_BANKS, STORAGE

STATUS_SAT = 1
STATUS_PIVOT = 2
STATUS_LENGTH_ERR = 4
STATUS_KNOT_ERR = 8
RESERVED_MAX = 0xFFFF
MAX_KNOTS = 8


class UnknownValue(Exception):
    pass


# SWEEP MACHINE

class Sweep:
    """Banks, lane and reciprocal registers, and the term-level execution of the sweep program."""

    def __init__(self, program=None, layout=None):
        if program is None:
            program, layout = build_program()
        self.program = program
        self.layout = layout
        self.banks = {name: [[None, None] for _ in range(BANK_WORDS)] for name in SINGLE_PORT_BANKS}
        self.results = [None] * 128
        self.recip = [None, None]
        self.sat = False
        self.pivot = False
        self.recip_loads = []

    # operands

    def operand(self, operand, knot):
        if operand == ONE:
            return fixed_one
        if operand == RECIP:
            return self.recip[knot]
        _, bank, word = operand
        return self.banks[bank][word][knot]

    # transform builder

    def build_values(self, states, joints, knots, pair, joint):
        """Words that the builder writes for one joint of a knot pair: {(bank, word): [A, B]}."""
        slot = pair % 2
        model = self.banks["M"]
        words = defaultdict(lambda: [None, None])
        for knot in (0, 1):
            knot_index = 2 * pair + knot
            if knot_index >= knots:
                continue
            tree = [model[word][half] for word, half in (model_tree_location(joint, index) for index in range(18))]
            inertia = [model[word][half] for word, half in (model_inertia_location(joint, index) for index in range(21))]
            if any(value is None for value in tree + inertia):
                raise UnknownValue(f"arm model of joint {joint} is not configured")
            rotation = [tree[3 * row:3 * row + 3] for row in range(3)]
            translation = [tree[9 + 3 * row:9 + 3 * row + 3] for row in range(3)]
            cos_q, sin_q, rate, torque = states[knot_index][joint]
            rows_e, saturated_e = build_rotation(cos_q, sin_q, rotation)
            rows_b, saturated_b = build_rotation(cos_q, sin_q, translation)
            self.sat |= saturated_e or saturated_b
            for kind, rows in (("E", rows_e), ("B", rows_b)):
                for row in range(3):
                    for column in range(3):
                        location = self.layout.location("X", (kind, row, column), joint, slot)
                        words[location][knot] = rows[row][column]
            for index, element in enumerate(STORAGE["IA"].elements):
                words[self.layout.location("IA", element, joint, slot)][knot] = inertia[index]
            for element, value in (("qd", rate), ("tau", torque)):
                words[self.layout.location("scalars", element, joint, slot)][knot] = value
        return words

    def write_word(self, location, halves):
        bank, word = location
        for knot in (0, 1):
            if halves[knot] is not None:
                self.banks[bank][word][knot] = halves[knot]

    # terms

    def term_cycle(self, ops, accumulators, clipped, knots_enabled):
        """One issued cycle on all four lanes; returns the outputs that end: (lane, knot, value)."""
        done = []
        for position, op in enumerate(ops):
            if op is None:
                continue
            for knot in (0, 1):
                lane_index = 2 * knot + position
                a_value = self.operand(op.a, knot)
                b_value = self.operand(op.b, knot)
                if a_value is None or b_value is None or (accumulators[lane_index] is None and not op.first):
                    accumulators[lane_index] = None
                else:
                    accumulators[lane_index], saturated = accumulate(
                        accumulators[lane_index], term(a_value, b_value, op.negate), op.first)
                    clipped[lane_index] = saturated if op.first else clipped[lane_index] or saturated
                if op.last and knots_enabled[knot]:
                    if accumulators[lane_index] is None:
                        raise UnknownValue(f"output {op.output} of knot {knot} depends on an unwritten value")
                    value, saturated = writeback(accumulators[lane_index])
                    self.sat |= saturated or clipped[lane_index]
                    done.append((position, knot, op.output, value))
        return done

    def output_writes(self, done, pair, knots, region):
        """(kind, location, knot, value) for finished outputs."""
        writes = []
        for position, knot, output, value in done:
            if output[0] == "result":
                writes.append(("result", 64 * region + 8 * (2 * pair + knot) + output[1], knot, value))
            else:
                writes.append(("bank", (output[1], output[2]), knot, value))
        return writes

    def apply(self, write):
        kind, location, knot, value = write
        if kind == "result":
            self.results[location] = value
        else:
            bank, word = location
            self.banks[bank][word][knot] = value

    def pivot_value(self, location, knot, knot_index, joint, enabled):
        bank, word = location
        pivot = self.banks[bank][word][knot]
        if pivot is None:
            if enabled:
                raise UnknownValue(f"pivot of joint {joint} knot {knot_index} is unknown")
            return None
        value, clamped = reciprocal(pivot)
        if enabled:
            self.pivot |= clamped
            self.recip_loads.append((knot_index, joint, pivot, value))
        return value

    # program

    def run_horizon(self, states, joints, knots, region):
        """Accelerations qdd[knot][joint] of one horizon, instruction by instruction."""
        pairs = (knots + 1) // 2
        built = set()
        for pass_, joint, pc, instruction in walk(self.program, joints, knots):
            if pass_.body == "forward" and pass_.index < pairs and pass_.index not in built:
                built.add(pass_.index)
                for build_joint in range(joints):
                    for location, halves in self.build_values(states, joints, knots, pass_.index, build_joint).items():
                        self.write_word(location, halves)
            pair = role_pair(instruction.role, pass_)
            enabled = tuple(2 * pair + knot < knots for knot in (0, 1))
            slot = pair % 2
            if instruction.op == "PIVOT":
                location = self.layout.ref_location(instruction.pivot, joint, slot)
                knot = instruction.knot
                self.recip[knot] = self.pivot_value(location, knot, 2 * pair + knot, joint, enabled[knot])
                continue
            if instruction.op != "DOT":
                continue
            accumulators = [0] * LANES
            clipped = [False] * LANES
            writes = []
            for ops in dot_cycles(self.layout, instruction, joint, slot):
                done = self.term_cycle(ops, accumulators, clipped, enabled)
                writes += self.output_writes(done, pair, knots, region)
            for write in writes:
                self.apply(write)
        return [[self.results[64 * region + 8 * knot + joint] for joint in range(joints)]
                for knot in range(knots)]


# DEVICE

@dataclass
class Packet:
    kind: int
    data: list = field(default_factory=list)


def split_packets(beats):
    """Beats (type, last, data) into packets; a packet ends with its last beat."""
    packets = []
    current = None
    for kind, last, data in beats:
        if current is None:
            current = Packet(kind)
        current.data.append(data)
        if last:
            packets.append(current)
            current = None
    return packets, current


class Device:
    """The block as seen at its ports: packets in, answer beats out."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.joints_register = 7
        self.knots_register = 7
        self.status = 0
        self.reserved = 0
        self.region = 0
        self.sweep = Sweep()
        self.horizons = []

    @property
    def info(self):
        return LANES | (MAX_KNOTS << 4)

    def run(self, beats):
        """Answer beats (last, data) for input beats (type, last, data) applied after a reset."""
        packets, _ = split_packets(beats)
        answers = []
        for packet in packets:
            answers += self.packet(packet)
        return answers

    def packet(self, packet):
        if packet.kind == TYPE_STATE:
            return self.state_packet(packet.data)
        if packet.kind == TYPE_CONFIG_WRITE:
            for data in packet.data:
                self.config_write(data)
            return []
        if packet.kind == TYPE_CONFIG_READ:
            return [self.config_read(packet.data[0])]
        self.reserved = min(self.reserved + 1, RESERVED_MAX)
        return []

    def state_packet(self, data):
        joints = self.joints_register + 1
        knots = self.knots_register + 1
        if knots > MAX_KNOTS:
            self.status |= STATUS_KNOT_ERR
            return answer_beats([[MARKER] * joints for _ in range(knots)])
        if len(data) != joints * knots:
            self.status |= STATUS_LENGTH_ERR
            return answer_beats([[MARKER] * joints for _ in range(knots)])
        states = decode_states(data, joints, knots)
        sweep = self.sweep
        sweep.sat = False
        sweep.pivot = False
        sweep.recip_loads = []
        accelerations = sweep.run_horizon(states, joints, knots, self.region)
        self.status |= (STATUS_SAT if sweep.sat else 0) | (STATUS_PIVOT if sweep.pivot else 0)
        self.horizons.append((self.region, states, accelerations, list(sweep.recip_loads)))
        self.region ^= 1
        return answer_beats([[to_unsigned(value) for value in knot] for knot in accelerations])

    def config_write(self, data):
        space, bank, address, value = decode_config(data)
        if space == SPACE_REGISTER:
            if address == REGISTER_JOINTS:
                self.joints_register = value & 0x7
            elif address == REGISTER_KNOTS:
                self.knots_register = value & 0xF
            elif address == REGISTER_STATUS:
                self.status &= ~value & 0xF
            elif address == REGISTER_RESERVED:
                self.reserved = 0
            return
        if space == SPACE_BANK and bank < len(SINGLE_PORT_BANKS):
            self.sweep.banks[SINGLE_PORT_BANKS[bank]][address & 0xFF][(address >> 8) & 1] = to_signed(value)

    def config_read(self, data):
        space, _, address, _ = decode_config(data)
        result = 0
        if space == SPACE_REGISTER:
            result = {
                REGISTER_JOINTS: self.joints_register,
                REGISTER_KNOTS: self.knots_register,
                REGISTER_STATUS: self.status,
                REGISTER_RESERVED: self.reserved,
                REGISTER_INFO: self.info,
            }.get(address, 0)
        return (1, result | ((address & 0xFF) << 24))


def decode_config(data):
    return (data >> 92) & 0xF, (data >> 88) & 0xF, (data >> 72) & 0x3FF, data & 0xFFFFFF


def decode_states(data, joints, knots):
    states = []
    for knot in range(knots):
        row = []
        for joint in range(joints):
            word = data[knot * joints + joint]
            row.append(tuple(to_signed(word >> (24 * field_index)) for field_index in range(4)))
        states.append(row)
    return states


def answer_beats(values):
    """Each knot on new beats, joint 2m in bits 23:0 and 2m+1 in bits 47:24."""
    beats = []
    for knot in values:
        for m in range(0, len(knot), 2):
            low = knot[m] & 0xFFFFFF
            high = knot[m + 1] & 0xFFFFFF if m + 1 < len(knot) else 0
            beats.append([0, low | (high << 24)])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]
