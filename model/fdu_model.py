from dataclasses import dataclass, field

from arms import (
    REGISTER_INFO, REGISTER_JOINTS, REGISTER_KNOTS, REGISTER_RESERVED, REGISTER_STATUS, SPACE_LA,
    SPACE_LX, SPACE_REGISTER, SPACE_V, TYPE_CONFIG_READ, TYPE_CONFIG_WRITE, TYPE_STATE,
)
from fixed import (
    MARKER, ONE, accumulate, build_transform, reciprocal, term, to_signed, to_unsigned,
    writeback,
)
from gen_program import build_program
from program import CROSS_TABLES, PASS_ORDER, Term, expand, joint_order

STATUS_SAT = 1
STATUS_PIVOT = 2
STATUS_LENGTH_ERR = 4
STATUS_KNOT_ERR = 8
RESERVED_MAX = 0xFFFF
MAX_KNOTS = {3: 6, 4: 8}


class UnknownValue(Exception):
    pass


# SWEEP MACHINE

class Sweep:
    """Banks, lane state and the term-level execution of the sweep program."""

    def __init__(self, lanes, program=None):
        self.lanes = lanes
        self.program = program or build_program(lanes)
        self.entries, self.starts = self.program.rom()
        self.la = [[[None, None] for _ in range(256)] for _ in range(lanes)]
        self.lx = [[[None, None] for _ in range(256)] for _ in range(lanes)]
        self.v = [None] * 1024
        self.results = [None] * 128
        self.local = [[None] * 6 for _ in range(2)]
        self.recip = [None, None]
        self.sat = False
        self.pivot = False
        self.recip_loads = []

    # operands

    def read_a(self, source, address, slot, joint, term_info, lane, o, knot):
        if source == "ONE":
            return ONE
        if source == "UNIT":
            return ONE if o == address.row else 0
        if source == "LOCAL":
            return self.local_operand(address.row, o, term_info.k, knot)
        return self.read_shared(source, address, slot, joint, term_info, lane, o, knot)

    def read_b(self, source, address, slot, joint, term_info, lane, o, knot):
        if source == "ONE":
            return ONE
        if source == "RECIP":
            return self.recip[knot]
        return self.read_shared(source, address, slot, joint, term_info, lane, o, knot)

    def read_shared(self, source, address, slot, joint, term_info, lane, o, knot):
        lanes = self.lanes
        if source == "LROW_LA":
            return self.la[lane][address.resolve("LA", slot, joint, term_info.k, term_info.column)][o // lanes]
        if source == "LROW_LX":
            return self.lx[lane][address.resolve("LX", slot, joint, term_info.k, term_info.column)][o // lanes]
        if source == "VEC":
            return self.v[address.resolve("V", slot, joint, term_info.k, term_info.column)]
        if source in ("MEL_LA", "MEL_LX"):
            bank_family = self.la if source == "MEL_LA" else self.lx
            row = address.row + term_info.k
            word = address.resolve(source[-2:], slot, joint, 0, term_info.column)
            return bank_family[row % lanes][word][row // lanes]
        raise ValueError(source)

    def local_operand(self, table, o, k, knot):
        if o >= 6:
            return 0, False
        entry = CROSS_TABLES[table][o][k]
        if entry is None:
            return 0, False
        element, sign = entry
        return self.local[knot][element], sign < 0

    # program

    def run_pair(self, joints, knots, enabled, region):
        """Runs the three passes for one knot pair; knots are the horizon indices of A and B."""
        for pass_name in PASS_ORDER:
            order = joint_order(pass_name, joints)
            for joint in order:
                self.run_body(pass_name, joint, joint == order[-1], knots, enabled, region)

    def run_body(self, pass_name, joint, last_joint, knots, enabled, region):
        pc = self.starts[pass_name]
        while self.entries[pc].op != "END":
            instruction = self.entries[pc]
            if instruction.op != "NOP" and not (instruction.skip_last and last_joint):
                for slot in (0, 1):
                    if instruction.op == "RECIP":
                        self.run_recip(instruction, joint, slot, knots[slot], enabled[slot])
                    else:
                        self.run_dot(instruction, joint, slot, knots[slot], enabled[slot], region)
            pc += 1

    def run_recip(self, instruction, joint, slot, knot_index, enabled):
        value = self.pivot_read(instruction, joint, slot, knot_index, enabled)
        self.recip[slot] = value

    def pivot_read(self, instruction, joint, slot, knot_index, enabled):
        """Reads the pivot and returns the reciprocal that the knot's register will hold."""
        term_info = Term(0, 0, False, 0, True, True)
        pivot = self.read_shared(instruction.a, instruction.a_addr, slot, joint, term_info, 0, 0, slot)
        if pivot is None:
            if enabled:
                raise UnknownValue(f"pivot of joint {joint} knot {knot_index} is unknown")
            return None
        value, clamped = reciprocal(pivot)
        if enabled:
            self.pivot |= clamped
            self.recip_loads.append((knot_index, joint, pivot, value))
        return value

    def run_dot(self, instruction, joint, slot, knot_index, enabled, region):
        accumulators = [0] * self.lanes
        clipped = [False] * self.lanes
        for term_info in expand(instruction, self.lanes):
            captured = self.step_term(instruction, joint, slot, term_info, accumulators, clipped)
            if captured is not None and enabled:
                self.local[slot][term_info.k] = captured
            if term_info.last:
                for values, index, value in self.round_writes(
                        instruction, joint, slot, knot_index, enabled, region, term_info, accumulators, clipped):
                    values[index] = value

    def step_term(self, instruction, joint, slot, term_info, accumulators, clipped):
        """One term on every lane; returns operand B when the term captures it."""
        lanes = self.lanes
        if term_info.pre:
            sources = (instruction.pre_a, instruction.pre_a_addr, instruction.pre_b, instruction.pre_b_addr)
        else:
            sources = (instruction.a, instruction.a_addr, instruction.b, instruction.b_addr)
        b_value = None
        for lane in range(lanes):
            o = term_info.round * lanes + lane
            a_value = self.read_a(sources[0], sources[1], slot, joint, term_info, lane, o, slot)
            negate = bool(instruction.neg) and not term_info.pre
            if isinstance(a_value, tuple):
                a_value, table_negate = a_value
                negate ^= table_negate
            b_value = self.read_b(sources[2], sources[3], slot, joint, term_info, lane, o, slot)
            if a_value is None or b_value is None or (accumulators[lane] is None and not term_info.first):
                accumulators[lane] = None
                continue
            accumulators[lane], saturated = accumulate(
                accumulators[lane], term(a_value, b_value, negate), term_info.first)
            if term_info.first:
                clipped[lane] = saturated
            else:
                clipped[lane] |= saturated
        if instruction.capt and not term_info.pre:
            return b_value
        return None

    def round_writes(self, instruction, joint, slot, knot_index, enabled, region, term_info, accumulators, clipped):
        """Writes (array, index, value) of the outputs that end with this term."""
        lanes = self.lanes
        writes = []
        if not enabled:
            return writes
        for lane in range(lanes):
            o = term_info.round * lanes + lane
            if o >= instruction.nout:
                continue
            if accumulators[lane] is None:
                raise UnknownValue(f"{instruction.name}: output {o} of joint {joint} knot {knot_index} "
                                   "depends on an unwritten value")
            value, saturated = writeback(accumulators[lane])
            self.sat |= saturated or clipped[lane]
            if instruction.wla:
                word = instruction.la_addr.resolve("LA", slot, joint, 0, term_info.column)
                writes.append((self.la[lane][word], o // lanes, value))
            if instruction.wv:
                element = (instruction.v_addr.resolve("V", slot, joint, 0, term_info.column) + o) % 1024
                writes.append((self.v, element, value))
            if instruction.wres and o == 0:
                writes.append((self.results, 64 * region + 8 * knot_index + joint, value))
        return writes

    # transform builder

    def build_knot(self, states, joint_count, knot_index):
        slot = knot_index % 2
        lanes = self.lanes
        for joint in range(joint_count):
            cos_q, sin_q, rate, torque = states[knot_index][joint]
            base = 0x300 + 32 * joint
            rotation = [[self.v[base + 3 * row + column] for column in range(3)] for row in range(3)]
            translation = [[self.v[base + 16 + 3 * row + column] for column in range(3)] for row in range(3)]
            if any(value is None for row in rotation + translation for value in row):
                raise UnknownValue(f"tree transform of joint {joint} is not configured")
            transform, saturated = build_transform(cos_q, sin_q, rotation, translation)
            self.sat |= saturated
            word = 0x60 * slot + 12 * joint
            for o in range(2 * lanes):
                for k in range(6):
                    row_value = transform[o][k] if o < 6 else 0
                    column_value = transform[k][o] if o < 6 else 0
                    self.lx[o % lanes][word + k][o // lanes] = row_value
                    self.lx[o % lanes][word + 6 + k][o // lanes] = column_value
            self.v[0x180 * slot + 0x110 + 8 * joint] = rate
            self.v[0x180 * slot + 0x111 + 8 * joint] = torque

    def run_horizon(self, states, joint_count, knot_count, region):
        """Accelerations qdd[knot][joint] of one horizon, as written to the results region."""
        for pair in range((knot_count + 1) // 2):
            knot_a = 2 * pair
            knot_b = knot_a + 1
            has_b = knot_b < knot_count
            self.build_knot(states, joint_count, knot_a)
            if has_b:
                self.build_knot(states, joint_count, knot_b)
            self.run_pair(joint_count, (knot_a, knot_b), (True, has_b), region)
        return [[self.results[64 * region + 8 * knot + joint] for joint in range(joint_count)]
                for knot in range(knot_count)]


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

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.joints_register = 7
        self.knots_register = 7
        self.status = 0
        self.reserved = 0
        self.region = 0
        self.sweep = Sweep(self.lanes)
        self.horizons = []

    @property
    def info(self):
        return self.lanes | (MAX_KNOTS[self.lanes] << 4)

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
        if knots > MAX_KNOTS[self.lanes]:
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
        space, lane, address, value = decode_config(data)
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
        signed = to_signed(value)
        if space in (SPACE_LA, SPACE_LX):
            if lane >= self.lanes:
                return
            banks = self.sweep.la if space == SPACE_LA else self.sweep.lx
            banks[lane][address & 0xFF][(address >> 8) & 1] = signed
        elif space == SPACE_V:
            self.sweep.v[address] = signed

    def config_read(self, data):
        space, lane, address, value = decode_config(data)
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
