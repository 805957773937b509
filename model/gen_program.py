import sys
from collections import defaultdict
from dataclasses import dataclass, field, replace
from pathlib import Path

from layout import Layout
from program import LANES, ONE, RECIP, RESULT, RESULTS_BANK, STORAGE, Instruction, table_program

ROOT = Path(__file__).resolve().parent.parent
ROM_PATH = ROOT / "rtl" / "fdu_program_rom.sv"

WRITE_LATENCY = 8
RECIP_LATENCY = 16
RECIP_FIRST_READ = 15
RECIP_LAST_READ = 13
RECIP_SPACING = 8
WRITE_QUEUE_DEPTH = 2
CHECKED_JOINTS = range(1, 9)
CHECKED_KNOTS = (5, 6)

# Transform builder, per joint of a knot pair (both knots)
BUILDER_READS = 20             # model store words: I (11) and E_T, B_T (9)
BUILDER_READ_LATENCY = 3
BUILDER_MULTIPLIES = 48        # E and B rows 0 and 1 of two knots, two terms each
BUILDER_PIPELINE = 4
BUILDER_TREE_WORD = 11         # first model store word of E_T, B_T in the builder's read order

# Bench estimate
INGRESS_BEAT_CYCLES = 4
INGRESS_TO_BUILDER = 3         # last staging write to the builder's start
EGRESS_LATENCY = 4             # region done to the first result beat offered


# PASSES

@dataclass(frozen=True)
class Pass:
    body: str
    index: int                 # knot pair of the outward role (forward) or of the pass (inward)
    horizon: int = 0


def passes(pairs, horizon=0):
    sequence = []
    for pair in range(pairs + 1):
        sequence.append(Pass("forward", pair, horizon))
        if pair < pairs:
            sequence.append(Pass("inward", pair, horizon))
    return sequence


def role_pair(role, pass_):
    return pass_.index - 1 if role == "accel" else pass_.index


def iterations(pass_, joints):
    if pass_.body == "forward":
        return list(range(joints + 1))
    return list(range(joints, -1, -1))


def joint_pattern(joint, joints):
    return tuple(0 <= joint + offset < joints for offset in (-1, 0, 1))


def ref_valid(ref, joint, joints):
    shift = STORAGE[ref.storage].shift
    index = joint + ref.joint + shift
    return 0 <= index < joints + shift


def active(instruction, pass_, joint, joints, pairs):
    """Whether an instruction issues in this pass at this joint."""
    if instruction.op == "END":
        return False
    pair = role_pair(instruction.role, pass_)
    if not 0 <= pair < pairs:
        return False
    if instruction.op == "NOP":
        if instruction.alone:
            other = "accel" if instruction.role == "outward" else "outward"
            if 0 <= role_pair(other, pass_) < pairs:
                return False
        pattern = instruction.pattern
        return pattern is None or pattern == joint_pattern(joint, joints)
    if any(not 0 <= joint + offset < joints for offset in instruction.needs):
        return False
    return all(ref_valid(ref, joint, joints) for ref in instruction.refs())


def walk(program, joints, knots, horizon=0):
    """Instructions in issue order: (pass, joint, pc, instruction)."""
    pairs = (knots + 1) // 2
    entries, starts = program.rom()
    for pass_ in passes(pairs, horizon):
        for joint in iterations(pass_, joints):
            pc = starts[pass_.body]
            while entries[pc].op != "END":
                instruction = entries[pc]
                if active(instruction, pass_, joint, joints, pairs):
                    yield pass_, joint, pc, instruction
                pc += 1


# OPERAND RESOLUTION

@dataclass(frozen=True)
class LaneOp:
    a: object                  # ("bank", name, word), ONE or RECIP
    b: object
    negate: bool
    first: bool
    last: bool
    output: object             # ("bank", name, word) or ("result", joint), on the last term


def resolve(layout, operand, joint, slot):
    if operand in (ONE, RECIP):
        return operand
    bank, word = layout.ref_location(operand, joint, slot)
    return ("bank", bank, word)


def resolve_output(layout, output, joint, slot):
    if output == RESULT:
        return ("result", joint)
    bank, word = layout.ref_location(output, joint, slot)
    return ("bank", bank, word)


def dot_cycles(layout, instruction, joint, slot):
    """Per issued cycle, the two lane operations of each knot."""
    cycles = []
    for round_ in instruction.rounds:
        for t in range(round_.cycles):
            ops = []
            for work in round_.lanes:
                if work is None or t >= len(work.terms):
                    ops.append(None)
                    continue
                term = work.terms[t]
                last = t == len(work.terms) - 1
                ops.append(LaneOp(resolve(layout, term.a, joint, slot), resolve(layout, term.b, joint, slot),
                                  term.negate, t == 0, last,
                                  resolve_output(layout, work.output, joint, slot) if last else None))
            cycles.append(tuple(ops))
    return cycles


# ISSUE SIMULATION

@dataclass
class Issue:
    edge: int
    pass_: Pass
    joint: int
    pc: int
    instruction: Instruction
    pair: int
    kind: str                  # term, pivot
    ops: tuple = ()
    reads: tuple = ()          # (bank, word)
    knot: int = 0              # pivot
    recip: bool = False


@dataclass
class Write:
    request: int
    bank: str
    word: int
    order: int
    issue: Issue
    lane: int
    landing: int = 0


@dataclass
class BuildJob:
    horizon: int
    pair: int
    joint: int
    writes: list = field(default_factory=list)   # (edge, bank, word, what)
    done: int = 0


class Schedule:
    """Sequencer issue stream with lane write landings and the transform builder's accesses."""

    def __init__(self, program, layout, joints, knots, horizons=1, ready=None, start=0):
        self.program = program
        self.layout = layout
        self.joints = joints
        self.knots = knots
        self.pairs = (knots + 1) // 2
        self.horizons = horizons
        self.ready = ready or {}
        self.edge = start
        self.issues = []
        self.reads_at = defaultdict(dict)
        self.writes = []
        self.iteration_start = {}
        self.last_use = {}
        self.horizon_first = {}
        self.cache = {}
        self.run()
        self.land()

    def run(self):
        for horizon in range(self.horizons):
            self.horizon_first[horizon] = None
            current = None
            for pass_, joint, pc, instruction in walk(self.program, self.joints, self.knots, horizon):
                if (pass_, joint) != current:
                    current = (pass_, joint)
                    if pass_.body == "forward" and joint < self.joints and pass_.index < self.pairs:
                        self.edge = max(self.edge, self.ready.get((horizon, pass_.index, joint), 0))
                    self.iteration_start[(pass_, joint)] = self.edge
                self.issue(pass_, joint, pc, instruction)

    def issue(self, pass_, joint, pc, instruction):
        pair = role_pair(instruction.role, pass_)
        slot = pair % 2
        if instruction.op == "NOP":
            self.edge += instruction.cycles
            return
        if instruction.op == "PIVOT":
            bank, word = self.layout.ref_location(instruction.pivot, joint, slot)
            self.record(Issue(self.edge, pass_, joint, pc, instruction, pair, "pivot", reads=((bank, word),),
                              knot=instruction.knot))
            self.note_use(instruction, pass_, pair, joint, self.edge)
            return
        key = (pc, joint, slot)
        if key not in self.cache:
            self.cache[key] = dot_cycles(self.layout, instruction, joint, slot)
        for ops in self.cache[key]:
            reads = []
            recip = False
            for op in ops:
                if op is None:
                    continue
                for operand in (op.a, op.b):
                    if operand == RECIP:
                        recip = True
                    elif operand != ONE:
                        reads.append(operand[1:])
            issue = Issue(self.edge, pass_, joint, pc, instruction, pair, "term", ops, tuple(reads), recip=recip)
            self.record(issue)
            for lane_index, op in enumerate(ops):
                if op is not None and op.last:
                    self.request(issue, lane_index, op.output)
            self.edge += 1
        self.note_use(instruction, pass_, pair, joint, self.edge - 1)

    def note_use(self, instruction, pass_, pair, joint, edge):
        """Last read of each joint's slotted data by this pair, which frees the slot for the builder."""
        for ref in instruction.refs():
            if STORAGE[ref.storage].slotted:
                key = (pass_.horizon, pair, joint + ref.joint)
                self.last_use[key] = max(self.last_use.get(key, 0), edge)

    def record(self, issue):
        if self.horizon_first.get(issue.pass_.horizon) is None:
            self.horizon_first[issue.pass_.horizon] = issue.edge
        for bank, word in issue.reads:
            self.reads_at[issue.edge].setdefault(bank, set()).add(word)
        self.issues.append(issue)

    def request(self, issue, lane_index, output):
        if output[0] == "result":
            knots = [knot for knot in (0, 1) if 2 * issue.pair + knot < self.knots]
            for knot in knots:
                address = 64 * (issue.pass_.horizon % 2) + 8 * (2 * issue.pair + knot) + output[1]
                self.writes.append(Write(issue.edge + WRITE_LATENCY, RESULTS_BANK, address, len(self.writes),
                                         issue, lane_index))
            return
        self.writes.append(Write(issue.edge + WRITE_LATENCY, output[1], output[2], len(self.writes), issue,
                                 lane_index))

    def land(self):
        """Lane writes wait in their bank's queue while the sequencer reads that bank."""
        last = {}
        for write in sorted(self.writes, key=lambda write: (write.request, write.order)):
            edge = max(write.request, last.get(write.bank, -1) + 1)
            while write.bank in self.reads_at.get(edge, {}):
                edge += 1
            write.landing = edge
            last[write.bank] = edge
        self.landing_at = defaultdict(set)
        for write in self.writes:
            self.landing_at[write.landing].add(write.bank)

    def queue_depth(self):
        events = defaultdict(int)
        depth = {}
        for write in self.writes:
            if write.landing > write.request:
                events[(write.bank, write.request)] += 1
                events[(write.bank, write.landing)] -= 1
        worst = 0
        for bank in {bank for bank, _ in events}:
            level = 0
            for _, edge in sorted(key for key in events if key[0] == bank):
                level += events[(bank, edge)]
                worst = max(worst, level)
            depth[bank] = level
        return worst

    def bank_free(self, bank, edge):
        return bank not in self.reads_at.get(edge, {}) and bank not in self.landing_at.get(edge, set())

    def last_edge(self):
        writes = [write.landing for write in self.writes]
        return max([issue.edge for issue in self.issues] + writes)


# TRANSFORM BUILDER

def builder_jobs(schedule):
    jobs = []
    for horizon in range(schedule.horizons):
        for pair in range(schedule.pairs):
            for joint in range(schedule.joints):
                jobs.append(BuildJob(horizon, pair, joint))
    return jobs


def builder_write_list(layout, job):
    """Writes of one job in the builder's order: joint scalars, IA set to I, E and B."""
    slot = job.pair % 2
    writes = []
    for element in ("qd", "tau"):
        writes.append(("scalars", element, job.joint, slot, 2 * 4 + BUILDER_READ_LATENCY))
    for index, element in enumerate(STORAGE["IA"].elements):
        writes.append(("IA", element, job.joint, slot, (index >> 1) + BUILDER_READ_LATENCY + 1))
    computed = BUILDER_TREE_WORD + BUILDER_READ_LATENCY + BUILDER_MULTIPLIES + BUILDER_PIPELINE
    for element in STORAGE["X"].elements:
        copied = element[1] == 2
        ready = BUILDER_READS + BUILDER_READ_LATENCY if copied else computed
        writes.append(("X", element, job.joint, slot, ready))
    return writes


def simulate_builder(schedule, start=0, delay=0):
    """Builder accesses in the bank cycles that the sequencer and the lanes leave free."""
    layout = schedule.layout
    jobs = builder_jobs(schedule)
    previous_user = {}
    release = {key: edge + 1 for key, edge in schedule.last_use.items()}
    next_start = start
    write_edge = start - 1
    ready = {}
    for job in jobs:
        key = (job.pair % 2, job.joint)
        begin = next_start
        user = previous_user.get(key)
        if user is not None:
            begin = max(begin, release.get(user, 0))
        begin += delay
        next_start = begin + BUILDER_MULTIPLIES
        for name, element, index, slot, ready_after in builder_write_list(layout, job):
            bank, word = layout.location(name, element, index + STORAGE[name].shift, slot)
            edge = max(begin + ready_after, write_edge + 1)
            while not schedule.bank_free(bank, edge):
                edge += 1
            job.writes.append((edge, bank, word, (name, element)))
            write_edge = edge
        job.done = write_edge
        ready[(job.horizon, job.pair, job.joint)] = job.done + 1
        previous_user[key] = (job.horizon, job.pair, job.joint)
    return jobs, ready


def build_schedule(program, layout, joints, knots, horizons=1, builder_start=0, builder_delay=0, wait=True):
    """Sequencer and builder together: the sequencer waits for each joint's transforms."""
    ready = {}
    for _ in range(200):
        schedule = Schedule(program, layout, joints, knots, horizons, ready, start=0)
        jobs, built = simulate_builder(schedule, builder_start, builder_delay)
        if not wait:
            schedule.jobs = jobs
            schedule.built = built
            return schedule
        late = {key: edge for key, edge in built.items() if edge > ready.get(key, 0)
                and edge > schedule.iteration_start.get((Pass("forward", key[1], key[0]), key[2]), 0)}
        if not late:
            schedule.jobs = jobs
            schedule.built = built
            return schedule
        for key, edge in late.items():
            ready[key] = max(ready.get(key, 0), edge)
    raise RuntimeError("sequencer and builder do not settle")


# HAZARD CHECK

@dataclass
class Hazard:
    kind: str
    issue: Issue
    deficit: int
    text: str


def check(schedule):
    hazards = []
    hazards += check_banks(schedule)
    hazards += check_order(schedule)
    hazards += check_builder(schedule)
    hazards.sort(key=lambda hazard: hazard.issue.edge)
    return hazards


def check_banks(schedule):
    hazards = []
    previous = None
    for issue in schedule.issues:
        if issue.kind == "term":
            if previous is not None and issue.edge <= previous:
                hazards.append(Hazard("issue order", issue, 0, f"two terms at edge {issue.edge}"))
            previous = issue.edge
    by_edge = defaultdict(list)
    for issue in schedule.issues:
        by_edge[issue.edge].append(issue)
    for edge, banks in schedule.reads_at.items():
        for bank, words in banks.items():
            if len(words) > 1:
                culprit = by_edge[edge][-1]
                deficit = 1 if any(issue.kind == "pivot" for issue in by_edge[edge]) else 0
                hazards.append(Hazard("bank conflict", culprit, deficit,
                                      f"{bank} read at words {sorted(words)} at edge {edge}"))
    depth = schedule.queue_depth()
    if depth > WRITE_QUEUE_DEPTH:
        hazards.append(Hazard("write queue", schedule.issues[-1], 0,
                              f"a bank queue holds {depth} writes, more than {WRITE_QUEUE_DEPTH}"))
    return hazards


def check_order(schedule):
    hazards = []
    landing = {}
    writes_by_issue = defaultdict(list)
    for write in schedule.writes:
        writes_by_issue[id(write.issue)].append(write)
    last_pivot = {}
    last_recip_read = {}
    previous_pivot = None
    for issue in schedule.issues:
        for bank, word in issue.reads:
            written = landing.get((bank, word))
            if written is not None and issue.edge <= written:
                hazards.append(Hazard("read after write", issue, written + 1 - issue.edge,
                                      f"{bank}:{word:02X} read at {issue.edge}, written at {written}"))
        if issue.recip:
            for knot in (0, 1):
                pivot_edge = last_pivot.get(knot)
                if pivot_edge is None or issue.edge < pivot_edge + RECIP_FIRST_READ:
                    deficit = RECIP_FIRST_READ if pivot_edge is None else pivot_edge + RECIP_FIRST_READ - issue.edge
                    hazards.append(Hazard("reciprocal latency", issue, deficit,
                                          f"RECIP read at {issue.edge}, knot {knot} pivot read at {pivot_edge}"))
                last_recip_read[knot] = issue.edge
        if issue.kind == "pivot":
            if previous_pivot is not None and issue.edge < previous_pivot + RECIP_SPACING:
                hazards.append(Hazard("pivot spacing", issue, previous_pivot + RECIP_SPACING - issue.edge,
                                      f"pivot reads at {previous_pivot} and {issue.edge}"))
            recip_read = last_recip_read.get(issue.knot)
            if recip_read is not None and recip_read > issue.edge + RECIP_LAST_READ:
                hazards.append(Hazard("reciprocal overwritten", issue, 0,
                                      f"RECIP read at {recip_read}, next pivot read at {issue.edge}"))
            last_pivot[issue.knot] = issue.edge
            previous_pivot = issue.edge
        for write in writes_by_issue.get(id(issue), []):
            landing[(write.bank, write.word)] = write.landing
    return hazards


def check_builder(schedule):
    """Every read of a knot pair sees that pair's data: the builder's writes land after the slot's
    last read by the pair before and before the pair's first read, and lane writes likewise."""
    hazards = []
    events = []
    for write in schedule.writes:
        if write.bank != RESULTS_BANK:
            events.append((write.landing, 0, (write.bank, write.word), (write.issue.pass_.horizon, write.issue.pair)))
    for job in getattr(schedule, "jobs", []):
        for edge, bank, word, _ in job.writes:
            if not schedule.bank_free(bank, edge):
                hazards.append(Hazard("builder conflict", schedule.issues[0], 0, f"{bank} busy at edge {edge}"))
            events.append((edge, 0, (bank, word), (job.horizon, job.pair)))
    for issue in schedule.issues:
        for location in issue.reads:
            events.append((issue.edge, 1, location, issue))
    owner = {}
    for edge, kind, location, item in sorted(events, key=lambda event: (event[0], event[1])):
        if kind == 0:
            owner[location] = item
            continue
        writer = owner.get(location)
        if writer is not None and writer != (item.pass_.horizon, item.pair):
            if item.kind == "pivot" and 2 * item.pair + item.knot >= schedule.knots:
                continue
            hazards.append(Hazard("stale data", item, 0,
                                  f"{location[0]}:{location[1]:02X} read at {edge} for pair {item.pair} "
                                  f"holds data of pair {writer[1]} of horizon {writer[0]}"))
    return hazards


# WAIT INSERTION

def both_roles(pass_, pairs):
    return pass_.body == "forward" and 0 < pass_.index < pairs


def add_wait(program, hazard, joints, pairs):
    """A wait before the instruction of the hazard, at joints and passes of the same kind only."""
    issue = hazard.issue
    body = list(program.bodies[issue.pass_.body])
    _, starts = program.rom()
    index = issue.pc - starts[issue.pass_.body]
    cycles = max(hazard.deficit, 1)
    alone = issue.pass_.body == "forward" and not both_roles(issue.pass_, pairs)
    wait = Instruction("NOP", "wait", issue.instruction.role, cycles=cycles, alone=alone,
                       pattern=joint_pattern(issue.joint, joints))
    previous = body[index - 1] if index > 0 else None
    if previous is not None and previous.op == "NOP" and (previous.role, previous.alone, previous.pattern) \
            == (wait.role, wait.alone, wait.pattern):
        body[index - 1] = replace(previous, cycles=previous.cycles + cycles)
    else:
        body.insert(index, wait)
    return program.with_body(issue.pass_.body, body)


def configurations():
    for joints in CHECKED_JOINTS:
        for knots in CHECKED_KNOTS:
            yield joints, knots


def first_hazard(program, layout, joints, knots, horizons=1):
    schedule = build_schedule(program, layout, joints, knots, horizons)
    hazards = check(schedule)
    return hazards[0] if hazards else None


def schedule_program():
    """The table program with the waits that make it free of hazards for every size."""
    program = table_program()
    layout = Layout(program)
    sizes = [(8, 8)] + [(joints, knots) for joints in CHECKED_JOINTS for knots in (1, 2, 3, 4)]
    for _ in range(2000):
        for joints, knots in sizes:
            hazard = first_hazard(program, layout, joints, knots, 2)
            if hazard is not None:
                break
        else:
            return program, layout
        if hazard.deficit == 0:
            raise RuntimeError(f"{hazard.kind} cannot be fixed by a wait: {hazard.text} "
                               f"({hazard.issue.instruction.name}, joints {joints}, knots {knots})")
        program = add_wait(program, hazard, joints, (knots + 1) // 2)
    raise RuntimeError("wait insertion does not converge")


_PROGRAM = []


def build_program():
    if not _PROGRAM:
        _PROGRAM.append(schedule_program())
    return _PROGRAM[0]


def verify(program, layout, sizes=None, horizons=2):
    """Hazards over every size, horizons back to back; an empty list passes."""
    found = []
    for joints, knots in sizes or configurations():
        for hazard in check(build_schedule(program, layout, joints, knots, horizons)):
            found.append((joints, knots, hazard))
    return found


# CYCLE COUNTS

def horizon_cycles(program, layout, joints, knots):
    """Sweep of one horizon, from the first read to the last write."""
    schedule = build_schedule(program, layout, joints, knots)
    return schedule.last_edge() - schedule.horizon_first[0] + 1, schedule


def pair_cycles(program, layout, joints):
    """Cycles from one knot pair's outward start to the next's, in the middle of an 8-knot horizon."""
    schedule = build_schedule(program, layout, joints, 8)
    starts = [schedule.iteration_start[(Pass("forward", pair), 0)] for pair in (1, 2)]
    return starts[1] - starts[0]


def lane_use(schedule):
    """Multiply-accumulates issued on enabled lanes over lane cycles of the sweep."""
    terms = sum(1 for issue in schedule.issues if issue.kind == "term"
                for op in issue.ops if op is not None)
    cycles = schedule.last_edge() - schedule.horizon_first[0] + 1
    return 2 * terms / (LANES * cycles)


def crossbar_sources(program, layout):
    """Banks and constants that reach each lane operand, with the lane's position in its knot."""
    sources = defaultdict(set)
    for body in program.bodies.values():
        for instruction in body:
            if instruction.op != "DOT":
                continue
            for ops in dot_cycles(layout, instruction, 0, 0):
                for position, op in enumerate(ops):
                    if op is None:
                        continue
                    for name, operand in (("A", op.a), ("B", op.b)):
                        sources[(position, name)].add(operand if operand in (ONE, RECIP) else operand[1])
    return sources


def bench_estimate(program, layout, joints=8, knots=8):
    """First state beat accepted to last acceleration beat accepted, for one paced horizon."""
    schedule = build_schedule(program, layout, joints, knots)
    beats = joints * knots
    ingress = INGRESS_BEAT_CYCLES * (beats - 1)
    builder_start = INGRESS_BEAT_CYCLES + INGRESS_TO_BUILDER
    lead = schedule.horizon_first[0]
    sweep = schedule.last_edge() - schedule.horizon_first[0] + 1
    answer_beats = knots * ((joints + 1) // 2)
    egress = EGRESS_LATENCY + answer_beats
    total = ingress + builder_start + lead + sweep + egress
    return {"ingress": ingress, "builder start": builder_start, "builder lead": lead, "sweep": sweep,
            "egress": egress, "total": total}


# PROGRAM TEXT

def primitive_name(instruction):
    """Both pivot reads are one primitive with a knot field."""
    return instruction.name.split(", knot")[0]


def needed_joints(instruction):
    """Joint offsets that must exist for the instruction to issue."""
    offsets = set(instruction.needs)
    for ref in instruction.refs():
        if not STORAGE[ref.storage].shift:
            offsets.add(ref.joint)
    return sorted(offsets)


def condition_text(instruction):
    parts = []
    if instruction.alone:
        parts.append("alone")
    if instruction.pattern is not None:
        parts.append("joints " + "".join("1" if exists else "0" for exists in instruction.pattern))
    return " ".join(parts)


def listing(program):
    entries, _ = program.rom()
    lines = []
    for pc, instruction in enumerate(entries):
        if instruction.op == "DOT":
            rounds = len(instruction.rounds)
            joints = ", ".join(f"j{offset:+d}" if offset else "j" for offset in needed_joints(instruction))
            extra = (f": {rounds} rounds, {instruction.issue_cycles} cycles, {instruction.macs} terms a knot, "
                     f"needs {joints}")
        elif instruction.op == "NOP":
            extra = f" {instruction.cycles} cycles {condition_text(instruction)}"
        else:
            extra = ""
        lines.append(f"{pc:3d} {instruction.op:5s} {instruction.role:7s} {instruction.name}{extra}")
    return "\n".join(lines)


ROLES = {"outward": 0, "accel": 1, "inward": 2}
OPS = {"NOP": 0, "DOT": 1, "PIVOT": 2, "END": 3}


def rom_text(program):
    entries, starts = program.rom()
    if len(entries) > 64:
        raise RuntimeError(f"program of {len(entries)} entries does not fit 64")
    for entry in entries:
        if entry.op == "NOP" and entry.cycles > 31:
            raise RuntimeError(f"wait of {entry.cycles} cycles does not fit 5 bits")
    names = {}
    for entry in entries:
        if entry.op in ("DOT", "PIVOT"):
            names.setdefault(primitive_name(entry), len(names))
    out = []
    out.append("// Sweep program ROM, generated by model/gen_program.py: do not edit.")
    out.append("module fdu_program_rom (")
    out.append("  input  logic [5:0] pc,")
    out.append("  output logic [1:0] op,")
    out.append("  output logic [4:0] primitive_code,")
    out.append("  output logic [1:0] role,")
    out.append("  output logic       knot,")
    out.append("  output logic [4:0] wait_cycles,")
    out.append("  output logic       alone,")
    out.append("  output logic       pattern_check,")
    out.append("  output logic [2:0] pattern,")
    out.append("  output logic [5:0] start_forward,")
    out.append("  output logic [5:0] start_inward")
    out.append(");")
    out.append("")
    out.append(f"  assign start_forward = 6'd{starts['forward']};")
    out.append(f"  assign start_inward = 6'd{starts['inward']};")
    out.append("")
    out.append("  always_comb begin")
    out.append("    op = 2'd3;")
    out.append("    primitive_code = 5'd0;")
    out.append("    role = 2'd0;")
    out.append("    knot = 1'b0;")
    out.append("    wait_cycles = 5'd0;")
    out.append("    alone = 1'b0;")
    out.append("    pattern_check = 1'b0;")
    out.append("    pattern = 3'd0;")
    out.append("    case (pc)")
    for pc, entry in enumerate(entries):
        out.append(f"      // {entry.name}")
        out.append(f"      6'd{pc}: begin")
        out.append(f"        op = 2'd{OPS[entry.op]};")
        if entry.op in ("DOT", "PIVOT"):
            out.append(f"        primitive_code = 5'd{names[primitive_name(entry)]};")
        if entry.op != "END":
            out.append(f"        role = 2'd{ROLES[entry.role]};")
        if entry.op == "PIVOT":
            out.append(f"        knot = 1'b{entry.knot};")
        if entry.op == "NOP":
            out.append(f"        wait_cycles = 5'd{entry.cycles};")
            if entry.alone:
                out.append("        alone = 1'b1;")
            if entry.pattern is not None:
                bits = "".join("1" if exists else "0" for exists in reversed(entry.pattern))
                out.append("        pattern_check = 1'b1;")
                out.append(f"        pattern = 3'b{bits};")
        out.append("      end")
    out.append("      default: begin")
    out.append("        op = 2'd3;")
    out.append("      end")
    out.append("    endcase")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def memory_map(layout):
    lines = []
    for name, storage, base, stride, banks in layout.table():
        copies = "2 slots" if storage.slotted else "1 slot"
        placed = "; ".join(f"{bank}: {', '.join(str(element) for element in elements)}"
                           for bank, elements in sorted(banks.items()))
        lines.append(f"  {name:8s} base {base:3d} stride {stride} {copies:7s} {placed}")
    return "\n".join(lines)


def main(argv):
    program, layout = build_program()
    print(listing(program))
    print("memory map (word = base + (slot x indices + joint index) x stride + offset in bank):")
    print(memory_map(layout))
    hazards = verify(program, layout)
    if hazards:
        for joints, knots, hazard in hazards[:20]:
            print(f"HAZARD joints {joints} knots {knots}: {hazard.kind}: {hazard.text}")
        return 1
    depth = max(build_schedule(program, layout, joints, knots, 2).queue_depth() for joints, knots in configurations())
    print(f"hazard check passed: joints 1..8, knots {list(CHECKED_KNOTS)}, two horizons back to back: "
          f"sequencer reads, lane writes through queues of {WRITE_QUEUE_DEPTH} (deepest {depth}), "
          f"transform builder, read after write, reciprocal latency and spacing")
    print("cycles of sweep per knot pair and per joint and knot, by joints (pairs in an 8-knot horizon)")
    for joints in CHECKED_JOINTS:
        pair = pair_cycles(program, layout, joints)
        print(f"  joints {joints}: pair {pair}, per joint and knot {pair / (2 * joints):.1f}")
    table = {(joints, knots): horizon_cycles(program, layout, joints, knots)[0]
             for joints in CHECKED_JOINTS for knots in range(1, 9)}
    print("cycles of sweep per horizon, first read to last write; rows joints 1..8, columns knots 1..8")
    for joints in CHECKED_JOINTS:
        print(f"  {joints}: " + " ".join(f"{table[(joints, knots)]:6d}" for knots in range(1, 9)))
    print("cycles of sweep per knot pair (horizon over pairs); rows joints 1..8, columns knots 1..8")
    for joints in CHECKED_JOINTS:
        print(f"  {joints}: " + " ".join(f"{table[(joints, knots)] / ((knots + 1) // 2):6.0f}"
                                       for knots in range(1, 9)))
    cycles, schedule = horizon_cycles(program, layout, 8, 8)
    print(f"8 joints x 8 knots: {cycles} cycles, {cycles / 64:.1f} per joint and knot, "
          f"lane use {100 * lane_use(schedule):.1f}%, deepest write queue {schedule.queue_depth()}")
    estimate = bench_estimate(program, layout)
    print("estimate of bench_horizon_cycles, 8 joints x 8 knots, horizons paced at 8,448 cycles:")
    print(f"  ingress, 64 state beats one every {INGRESS_BEAT_CYCLES} cycles: {estimate['ingress']}")
    print(f"  last staging write to the builder's start: {estimate['builder start']}")
    print(f"  builder lead, joint 0 of knots 0 and 1: {estimate['builder lead']}")
    print(f"  sweep: {estimate['sweep']}")
    print(f"  egress, {EGRESS_LATENCY} cycles to the first beat and one beat a cycle: {estimate['egress']}")
    print(f"  total: {estimate['total']} against 8448")
    print("crossbar sources per lane operand (position in the knot's lane pair):")
    for key, names in sorted(crossbar_sources(program, layout).items()):
        print(f"  lane {key[0]} operand {key[1]}: {len(names)}: {', '.join(sorted(names))}")
    if "--write" in argv:
        ROM_PATH.write_text(rom_text(program))
        print(f"wrote {ROM_PATH.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
