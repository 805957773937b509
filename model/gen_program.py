import sys
from collections import defaultdict
from dataclasses import dataclass, replace
from pathlib import Path

from program import (
    LANES, PASS_ORDER, expand, joint_order, nop, table_program,
)

ROOT = Path(__file__).resolve().parent.parent
ROM_PATH = ROOT / "rtl" / "fdu_program_rom.sv"

WRITE_LATENCY = 8
RECIP_LATENCY = 16
RECIP_FIRST_READ = 15
RECIP_LAST_READ = 13
RECIP_SPACING = 8
LOCAL_DELAY = 2
CHECKED_JOINTS = range(1, 9)
CHECKED_KNOTS = (5, 6)


# MEMORY LOCATIONS

def v_location(element):
    pair = element >> 1
    return pair & 1, pair >> 1, element & 1


def operand_reads(source, address, slot, joint, term, lanes, outputs):
    """Bank accesses (family, bank, word) and values (family, bank, word, half) of one operand."""
    if source in ("LROW_LA", "LROW_LX"):
        family = source[-2:]
        word = address.resolve(family, slot, joint, term.k, term.column)
        accesses = [(family, bank, word) for bank in range(lanes)]
        values = [(family, o % lanes, word, o // lanes) for o in outputs]
        return accesses, values
    if source in ("MEL_LA", "MEL_LX"):
        family = source[-2:]
        row = address.row + term.k
        word = address.resolve(family, slot, joint, 0, term.column)
        location = (family, row % lanes, word)
        return [location], [location + (row // lanes,)]
    if source == "VEC":
        element = address.resolve("V", slot, joint, term.k, term.column)
        bank, word, half = v_location(element)
        return [("V", bank, word)], [("V", bank, word, half)]
    return [], []


def term_reads(instruction, slot, joint, term, lanes):
    outputs = active_outputs(instruction, term.round, lanes)
    if term.pre:
        operands = [(instruction.pre_a, instruction.pre_a_addr), (instruction.pre_b, instruction.pre_b_addr)]
    else:
        operands = [(instruction.a, instruction.a_addr), (instruction.b, instruction.b_addr)]
    accesses = []
    values = []
    for source, address in operands:
        operand_accesses, operand_values = operand_reads(source, address, slot, joint, term, lanes, outputs)
        accesses += operand_accesses
        values += operand_values
    return accesses, values


def active_outputs(instruction, round_index, lanes):
    first = round_index * lanes
    return list(range(first, min(first + lanes, instruction.nout)))


def term_writes(instruction, slot, joint, term, lanes):
    """Values written (family, bank, word, half) at the last term of a round."""
    if not term.last:
        return []
    writes = []
    for o in active_outputs(instruction, term.round, lanes):
        if instruction.wla:
            word = instruction.la_addr.resolve("LA", slot, joint, 0, term.column)
            writes.append(("LA", o % lanes, word, o // lanes))
        if instruction.wv:
            element = (instruction.v_addr.resolve("V", slot, joint, 0, term.column) + o) % 1024
            writes.append(("V",) + v_location(element))
        if instruction.wres and o == 0:
            writes.append(("RES", 0, 0, 0))
    return writes


# ISSUE SIMULATION

@dataclass
class Issue:
    edge: int
    pc: int
    pass_name: str
    body_index: int
    pair: int
    joint: int
    knot: int
    kind: str
    term: object
    accesses: list
    values: list
    writes: list
    local: bool = False
    capture: bool = False
    recip: bool = False


class Sequencer:
    """Issue stream of the sweep sequencer, one term a cycle, with its read holds."""

    def __init__(self, program):
        self.program = program
        self.lanes = program.lanes
        self.entries, self.starts = program.rom()
        self.edge = 0
        self.write_banks = defaultdict(set)
        self.issues = []
        self.templates = program.issue_cache

    def run_pair(self, pair, joints, wait_before_joint=None):
        for pass_name in PASS_ORDER:
            order = joint_order(pass_name, joints)
            for joint in order:
                if pass_name == "outward" and wait_before_joint is not None:
                    self.edge += wait_before_joint(pair, joint)
                self.run_body(pass_name, pair, joint, joint == order[-1])

    def run_body(self, pass_name, pair, joint, last_joint):
        pc = self.starts[pass_name]
        body_index = 0
        while self.entries[pc].op != "END":
            instruction = self.entries[pc]
            if instruction.op == "NOP":
                self.edge += instruction.wait_cycles
            elif not (instruction.skip_last and last_joint):
                for knot in (0, 1):
                    self.issue_instruction(instruction, pc, pass_name, body_index, pair, joint, knot)
                    self.edge += instruction.wait_cycles
            pc += 1
            body_index += 1

    def issue_instruction(self, instruction, pc, pass_name, body_index, pair, joint, knot):
        key = (pc, joint, knot)
        if key not in self.templates:
            self.templates[key] = self.instruction_terms(instruction, joint, knot)
        for kind, term, accesses, banks, values, writes, flags in self.templates[key]:
            self.issue(Issue(0, pc, pass_name, body_index, pair, joint, knot, kind, term,
                             accesses, values, writes, *flags), banks)

    def instruction_terms(self, instruction, joint, knot):
        lanes = self.lanes
        if instruction.op == "RECIP":
            term = expand(replace(instruction, nout=1, ncol=1, nterm=1), lanes)[0]
            accesses, values = operand_reads(
                instruction.a, instruction.a_addr, knot, joint, term, lanes, [0])
            banks = frozenset((family, bank) for family, bank, _ in accesses)
            return [("pivot", term, accesses, banks, values, [], (False, False, False))]
        terms = []
        for term in expand(instruction, lanes):
            accesses, values = term_reads(instruction, knot, joint, term, lanes)
            writes = term_writes(instruction, knot, joint, term, lanes)
            banks = frozenset((family, bank) for family, bank, _ in accesses)
            main = not term.pre
            flags = (main and instruction.a == "LOCAL",
                     main and bool(instruction.capt),
                     main and instruction.b == "RECIP")
            terms.append(("term", term, accesses, banks, values, writes, flags))
        return terms

    def issue(self, issue, banks):
        # Hold the term while a lane write lands on a bank that it reads
        while banks & self.write_banks[self.edge]:
            self.edge += 1
        issue.edge = self.edge
        for family, bank, _, _ in issue.writes:
            self.write_banks[self.edge + WRITE_LATENCY].add((family, bank))
        self.issues.append(issue)
        self.edge += 1


def simulate(program, joints, knots, horizons=1, wait_before_joint=None):
    sequencer = Sequencer(program)
    pairs = (knots + 1) // 2
    for horizon in range(horizons):
        for pair in range(pairs):
            sequencer.run_pair(horizon * pairs + pair, joints, wait_before_joint)
    return sequencer.issues


# HAZARD CHECK

@dataclass
class Hazard:
    kind: str
    issue: Issue
    deficit: int
    text: str


def check(issues):
    """Every hazard of an issue stream, in issue order."""
    hazards = []
    hazards += check_banks(issues)
    hazards += check_order(issues)
    hazards.sort(key=lambda hazard: hazard.issue.edge)
    return hazards


def check_banks(issues):
    """One access per bank and edge; reads of one word or writes of one word share it."""
    hazards = []
    landing = defaultdict(dict)
    results_edges = set()
    previous_edge = None
    for issue in issues:
        if previous_edge is not None and issue.edge <= previous_edge:
            hazards.append(Hazard("issue order", issue, 0, f"two issues at edge {issue.edge}"))
        previous_edge = issue.edge
        reads = {}
        for family, bank, word in issue.accesses:
            if reads.setdefault((family, bank), word) != word:
                hazards.append(Hazard("bank conflict", issue, 0,
                                      f"{family}{bank} read at two words at edge {issue.edge}"))
        writes = landing.pop(issue.edge, {})
        for family, bank in reads:
            if (family, bank) in writes:
                hazards.append(Hazard("bank conflict", issue, 0,
                                      f"{family}{bank} read and written at edge {issue.edge}"))
        edge = issue.edge + WRITE_LATENCY
        for family, bank, word, _ in issue.writes:
            if family == "RES":
                if edge in results_edges:
                    hazards.append(Hazard("results port", issue, 0, f"two results writes at edge {edge}"))
                results_edges.add(edge)
            elif landing[edge].setdefault((family, bank), word) != word:
                hazards.append(Hazard("bank conflict", issue, 0,
                                      f"{family}{bank} written at two words at edge {edge}"))
    return hazards


def check_order(issues):
    hazards = []
    written = {}
    last_capture = {}
    last_pivot = {}
    last_recip_read = {}
    previous_pivot = None
    for issue in issues:
        knot = issue.knot
        for value in issue.values:
            write_edge = written.get(value)
            if write_edge is not None and issue.edge <= write_edge:
                hazards.append(Hazard("read after write", issue, write_edge + 1 - issue.edge,
                                      f"{value} read at {issue.edge}, written at {write_edge}"))
        if issue.local:
            capture_edge = last_capture.get(knot)
            if capture_edge is None or issue.edge < capture_edge + LOCAL_DELAY:
                deficit = LOCAL_DELAY if capture_edge is None else capture_edge + LOCAL_DELAY - issue.edge
                hazards.append(Hazard("local after capture", issue, deficit,
                                      f"LOCAL at {issue.edge}, capture at {capture_edge}"))
        if issue.recip:
            pivot_edge = last_pivot.get(knot)
            if pivot_edge is None or issue.edge < pivot_edge + RECIP_FIRST_READ:
                deficit = RECIP_FIRST_READ if pivot_edge is None else pivot_edge + RECIP_FIRST_READ - issue.edge
                hazards.append(Hazard("reciprocal latency", issue, deficit,
                                      f"RECIP read at {issue.edge}, pivot read at {pivot_edge}"))
            last_recip_read[knot] = issue.edge
        if issue.kind == "pivot":
            if previous_pivot is not None and issue.edge < previous_pivot.edge + RECIP_SPACING:
                hazards.append(Hazard("pivot spacing", issue, previous_pivot.edge + RECIP_SPACING - issue.edge,
                                      f"pivot reads at {previous_pivot.edge} and {issue.edge}"))
            recip_read = last_recip_read.get(knot)
            if recip_read is not None and recip_read > issue.edge + RECIP_LAST_READ:
                hazards.append(Hazard("reciprocal overwritten", issue, 0,
                                      f"RECIP read at {recip_read}, next pivot read at {issue.edge}"))
            last_pivot[knot] = issue.edge
            previous_pivot = issue
        if issue.capture:
            last_capture[knot] = issue.edge
        for value in issue.writes:
            written[value] = issue.edge + WRITE_LATENCY
    return hazards


# WAIT INSERTION

def add_wait(program, hazard):
    issue = hazard.issue
    body = list(program.bodies[issue.pass_name])
    index = issue.body_index
    cycles = max(hazard.deficit, 1)
    if hazard.kind == "pivot spacing" and issue.knot == 1:
        body[index] = replace(body[index], wait_cycles=body[index].wait_cycles + cycles)
    elif index > 0 and body[index - 1].op == "NOP":
        body[index - 1] = replace(body[index - 1], wait_cycles=body[index - 1].wait_cycles + cycles)
    else:
        body.insert(index, nop(cycles))
    return program.with_body(issue.pass_name, body)


def configurations():
    for joints in CHECKED_JOINTS:
        for knots in CHECKED_KNOTS:
            yield joints, knots


def first_hazard(program, joints, knots):
    hazards = check(simulate(program, joints, knots))
    return hazards[0] if hazards else None


def schedule_program(lanes=LANES):
    """The table program with the waits that make it free of hazards for every size."""
    program = table_program(lanes)
    sizes = [(8, 4)] + list(configurations())
    for _ in range(500):
        for joints, knots in sizes:
            hazard = first_hazard(program, joints, knots)
            if hazard is not None:
                break
        else:
            return program
        if hazard.deficit == 0:
            raise RuntimeError(f"{hazard.kind} cannot be fixed by a wait: {hazard.text}")
        program = add_wait(program, hazard)
    raise RuntimeError("wait insertion does not converge")


_PROGRAMS = {}


def build_program(lanes=LANES):
    if lanes not in _PROGRAMS:
        _PROGRAMS[lanes] = schedule_program(lanes)
    return _PROGRAMS[lanes]


def verify(program, wait_before_joint=None, sizes=None):
    """Hazards over every size, two horizons back to back; an empty list passes."""
    found = []
    for joints, knots in sizes or configurations():
        for hazard in check(simulate(program, joints, knots, 2, wait_before_joint)):
            found.append((joints, knots, hazard))
    return found


# CYCLE COUNTS

def horizon_cycles(program, joints, knots):
    issues = simulate(program, joints, knots)
    last = max(issue.edge + (WRITE_LATENCY if issue.writes else 0) for issue in issues)
    return last - issues[0].edge + 1


def pair_cycles(program, joints):
    issues = simulate(program, joints, 4)
    starts = [min(issue.edge for issue in issues if issue.pair == pair) for pair in range(2)]
    return starts[1] - starts[0]


# ROM FILE

def field_value(name, value):
    if name == "op":
        return f"OP_{value}"
    if name in ("pre_a", "a"):
        return f"A_{value}"
    if name in ("pre_b", "b"):
        return f"B_{value}"
    return None


ADDRESS_FIELDS = ["pre_a_addr", "pre_b_addr", "a_addr", "b_addr", "la_addr", "v_addr"]
SCALAR_FIELDS = [
    ("wait_cycles", 8), ("nout", 4), ("ncol", 4), ("nterm", 4), ("skip_last", 1), ("pre", 1),
    ("neg", 1), ("capt", 1), ("wla", 1), ("wv", 1), ("wres", 1),
]
SOURCE_FIELDS = ["op", "pre_a", "pre_b", "a", "b"]


def address_text(address):
    return (f"address(10'h{address.base:03X}, 1'b{address.slot}, 4'd{address.jstride}, "
            f"1'b{address.kstep}, 4'd{address.cstep}, 3'd{address.row})")


def instruction_lines(instruction):
    lines = []
    for name in SOURCE_FIELDS:
        value = getattr(instruction, name)
        if name == "op" or value != "ONE":
            lines.append(f"instr.{name} = {field_value(name, value)};")
    for name, width in SCALAR_FIELDS:
        value = getattr(instruction, name)
        if value:
            lines.append(f"instr.{name} = {width}'d{value};")
    for name in ADDRESS_FIELDS:
        address = getattr(instruction, name)
        if address != type(address)():
            lines.append(f"instr.{name} = {address_text(address)};")
    return lines


def rom_text(program):
    entries, starts = program.rom()
    if len(entries) > 128:
        raise RuntimeError(f"program of {len(entries)} entries does not fit 128")
    out = []
    out.append("// Sweep program ROM, generated by model/gen_program.py: do not edit.")
    out.append("module fdu_program_rom")
    out.append("  import fdu_pkg::*;")
    out.append("(")
    out.append("  input logic [6:0] pc,")
    out.append("  output instruction_t instr,")
    out.append("  output logic [6:0] start_outward,")
    out.append("  output logic [6:0] start_inward,")
    out.append("  output logic [6:0] start_accel,")
    out.append("  output logic [3:0] program_lanes")
    out.append(");")
    out.append("")
    out.append("  function automatic address_t address(")
    out.append("    input logic [9:0] base,")
    out.append("    input logic slot,")
    out.append("    input logic [3:0] jstride,")
    out.append("    input logic kstep,")
    out.append("    input logic [3:0] cstep,")
    out.append("    input logic [2:0] row")
    out.append("  );")
    out.append("    address_t result;")
    out.append("    result.base = base;")
    out.append("    result.slot = slot;")
    out.append("    result.jstride = jstride;")
    out.append("    result.kstep = kstep;")
    out.append("    result.cstep = cstep;")
    out.append("    result.row = row;")
    out.append("    return result;")
    out.append("  endfunction")
    out.append("")
    out.append(f"  assign start_outward = 7'd{starts['outward']};")
    out.append(f"  assign start_inward = 7'd{starts['inward']};")
    out.append(f"  assign start_accel = 7'd{starts['accel']};")
    out.append(f"  assign program_lanes = 4'd{program.lanes};")
    out.append("")
    out.append("  always_comb begin")
    out.append("    instr = '0;")
    out.append("    case (pc)")
    for pc, instruction in enumerate(entries):
        out.append(f"      // {instruction.name}")
        out.append(f"      7'd{pc}: begin")
        for line in instruction_lines(instruction):
            out.append(f"        {line}")
        out.append("      end")
    out.append("      default: begin")
    out.append("        instr.op = OP_END;")
    out.append("      end")
    out.append("    endcase")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def listing(program):
    entries, starts = program.rom()
    lines = []
    for pc, instruction in enumerate(entries):
        extra = f" wait {instruction.wait_cycles}" if instruction.wait_cycles else ""
        lines.append(f"{pc:3d} {instruction.op:5s} {instruction.name}{extra}")
    return "\n".join(lines)


def main(argv):
    lanes = int(argv[argv.index("--lanes") + 1]) if "--lanes" in argv else LANES
    program = build_program(lanes)
    print(listing(program))
    hazards = verify(program)
    if hazards:
        for joints, knots, hazard in hazards[:20]:
            print(f"HAZARD joints {joints} knots {knots}: {hazard.kind}: {hazard.text}")
        return 1
    print(f"hazard check passed: joints 1..8, knots {list(CHECKED_KNOTS)}, two horizons back to back")
    print("cycles of sweep per knot pair and per knot, by joints")
    for joints in CHECKED_JOINTS:
        pair = pair_cycles(program, joints)
        print(f"  joints {joints}: pair {pair}, knot {pair / 2:.1f}")
    print("cycles of sweep per horizon, first read to last write; rows joints 1..8, columns knots 1..8")
    for joints in CHECKED_JOINTS:
        row = " ".join(f"{horizon_cycles(program, joints, knots):6d}" for knots in range(1, 9))
        print(f"  {joints}: {row}")
    if "--write" in argv:
        ROM_PATH.write_text(rom_text(program))
        print(f"wrote {ROM_PATH.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
