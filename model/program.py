from dataclasses import dataclass, field

LANES = 4

SLOT_OFFSET = {"LA": 0x80, "LX": 0x60, "V": 0x180}
ADDRESS_SPAN = {"LA": 256, "LX": 256, "V": 1024}

A_SOURCES = ["ONE", "UNIT", "LROW_LA", "LROW_LX", "VEC", "MEL_LA", "MEL_LX", "LOCAL"]
B_SOURCES = ["ONE", "VEC", "MEL_LA", "MEL_LX", "RECIP"]
OPS = ["NOP", "DOT", "RECIP", "END"]

SOURCE_FAMILY = {
    "LROW_LA": "LA",
    "LROW_LX": "LX",
    "MEL_LA": "LA",
    "MEL_LX": "LX",
    "VEC": "V",
}

# Cross-product tables: (element, sign) for output o and term k, None for a zero operand
CROSS_TABLES = [
    [
        [(1, 1)],
        [(0, -1)],
        [None],
        [(4, 1)],
        [(3, -1)],
        [None],
    ],
    [
        [None, (2, -1), (1, 1), None, (5, -1), (4, 1)],
        [(2, 1), None, (0, -1), (5, 1), None, (3, -1)],
        [(1, -1), (0, 1), None, (4, -1), (3, 1), None],
        [None, None, None, None, (2, -1), (1, 1)],
        [None, None, None, (2, 1), None, (0, -1)],
        [None, None, None, (1, -1), (0, 1), None],
    ],
]


@dataclass(frozen=True)
class Address:
    base: int = 0
    slot: int = 0
    jstride: int = 0
    kstep: int = 0
    cstep: int = 0
    row: int = 0

    def resolve(self, family, slot, joint, k=0, column=0):
        value = self.base + slot * self.slot * SLOT_OFFSET[family]
        value += joint * self.jstride + k * self.kstep + column * self.cstep
        return value % ADDRESS_SPAN[family]


NO_ADDRESS = Address()


@dataclass(frozen=True)
class Instruction:
    op: str
    name: str = ""
    wait_cycles: int = 0
    nout: int = 0
    ncol: int = 0
    nterm: int = 0
    skip_last: int = 0
    pre: int = 0
    pre_a: str = "ONE"
    pre_a_addr: Address = NO_ADDRESS
    pre_b: str = "ONE"
    pre_b_addr: Address = NO_ADDRESS
    a: str = "ONE"
    a_addr: Address = NO_ADDRESS
    b: str = "ONE"
    b_addr: Address = NO_ADDRESS
    neg: int = 0
    capt: int = 0
    wla: int = 0
    la_addr: Address = NO_ADDRESS
    wv: int = 0
    v_addr: Address = NO_ADDRESS
    wres: int = 0


def slotted(base, jstride=0, kstep=0, cstep=0, row=0):
    return Address(base=base, slot=1, jstride=jstride, kstep=kstep, cstep=cstep, row=row)


def shared(base, jstride=0, kstep=0, cstep=0, row=0):
    return Address(base=base, slot=0, jstride=jstride, kstep=kstep, cstep=cstep, row=row)


def nop(cycles):
    return Instruction(op="NOP", name="wait", wait_cycles=cycles)


END = Instruction(op="END", name="end of body")


# PROGRAM TABLE

OUTWARD = [
    Instruction(
        op="DOT", name="v_j = X_j v_(j-1) + e2 qd_j", nout=6, ncol=1, nterm=6,
        pre=1, pre_a="UNIT", pre_a_addr=shared(0, row=2), pre_b="VEC", pre_b_addr=slotted(0x110, 8),
        a="LROW_LX", a_addr=slotted(0x00, 12, kstep=1), b="VEC", b_addr=slotted(0x00, 8, kstep=1),
        wv=1, v_addr=slotted(0x08, 8)),
    Instruction(
        op="DOT", name="h = I_j v_j, capture v_j", nout=6, ncol=1, nterm=6,
        a="LROW_LX", a_addr=shared(0xC0, 8, kstep=1), b="VEC", b_addr=slotted(0x08, 8, kstep=1),
        capt=1, wv=1, v_addr=slotted(0x150)),
    Instruction(
        op="DOT", name="c_j = crm(v_j) e2 qd_j", nout=6, ncol=1, nterm=1,
        a="LOCAL", a_addr=shared(0, row=0), b="VEC", b_addr=slotted(0x110, 8),
        wla=1, la_addr=slotted(0x40, 4), wv=1, v_addr=slotted(0x90, 8)),
    Instruction(
        op="DOT", name="pA_j = crf(v_j) h", nout=6, ncol=1, nterm=6,
        a="LOCAL", a_addr=shared(0, row=1), b="VEC", b_addr=slotted(0x150, kstep=1),
        wla=1, la_addr=slotted(0x41, 4)),
    Instruction(
        op="DOT", name="IA_j = I_j", nout=6, ncol=6, nterm=1,
        a="LROW_LX", a_addr=shared(0xC0, 8, cstep=1), b="ONE",
        wla=1, la_addr=slotted(0x00, 8, cstep=1)),
]

INWARD = [
    Instruction(
        op="RECIP", name="pivot read IA_j[2][2]",
        a="MEL_LA", a_addr=slotted(0x02, 8, row=2)),
    Instruction(
        op="DOT", name="u_j = tau_j - pA_j[2]", nout=1, ncol=1, nterm=1,
        pre=1, pre_a="ONE", pre_b="VEC", pre_b_addr=slotted(0x111, 8),
        a="ONE", b="MEL_LA", b_addr=slotted(0x41, 4, row=2), neg=1,
        wv=1, v_addr=slotted(0x96, 8)),
    Instruction(
        op="DOT", name="W_j = R U_j", nout=6, ncol=1, nterm=1,
        a="LROW_LA", a_addr=slotted(0x02, 8), b="RECIP",
        wla=1, la_addr=slotted(0x66), wv=1, v_addr=slotted(0xD0, 8)),
    Instruction(
        op="DOT", name="R u_j", nout=1, ncol=1, nterm=1,
        a="VEC", a_addr=slotted(0x96, 8), b="RECIP",
        wv=1, v_addr=slotted(0x113, 8)),
    Instruction(
        op="DOT", name="Ia = IA_j - U_j W_j^T", nout=6, ncol=6, nterm=1,
        pre=1, pre_a="LROW_LA", pre_a_addr=slotted(0x00, 8, cstep=1), pre_b="ONE",
        a="LROW_LA", a_addr=slotted(0x02, 8), b="VEC", b_addr=slotted(0xD0, 8, cstep=1), neg=1,
        wla=1, la_addr=slotted(0x60, cstep=1)),
    Instruction(
        op="DOT", name="pa = pA_j + Ia c_j + W_j u_j", nout=6, ncol=1, nterm=7,
        pre=1, pre_a="LROW_LA", pre_a_addr=slotted(0x41, 4), pre_b="ONE",
        a="LROW_LA", a_addr=slotted(0x60, kstep=1), b="VEC", b_addr=slotted(0x90, 8, kstep=1),
        wv=1, v_addr=slotted(0x158)),
    Instruction(
        op="DOT", name="T = X_j^T Ia", nout=6, ncol=6, nterm=6, skip_last=1,
        a="LROW_LX", a_addr=slotted(0x06, 12, kstep=1), b="MEL_LA", b_addr=slotted(0x60, cstep=1),
        wla=1, la_addr=slotted(0x68, cstep=1)),
    Instruction(
        op="DOT", name="IA_(j-1) += T X_j", nout=6, ncol=6, nterm=6, skip_last=1,
        pre=1, pre_a="LROW_LA", pre_a_addr=slotted(0xF8, 8, cstep=1), pre_b="ONE",
        a="LROW_LA", a_addr=slotted(0x68, kstep=1), b="MEL_LX", b_addr=slotted(0x00, 12, cstep=1),
        wla=1, la_addr=slotted(0xF8, 8, cstep=1)),
    Instruction(
        op="DOT", name="pA_(j-1) += X_j^T pa", nout=6, ncol=1, nterm=6, skip_last=1,
        pre=1, pre_a="LROW_LA", pre_a_addr=slotted(0x3D, 4), pre_b="ONE",
        a="LROW_LX", a_addr=slotted(0x06, 12, kstep=1), b="VEC", b_addr=slotted(0x158, kstep=1),
        wla=1, la_addr=slotted(0x3D, 4)),
]

ACCEL = [
    Instruction(
        op="DOT", name="a'_j = X_j a_(j-1) + c_j", nout=6, ncol=1, nterm=6,
        pre=1, pre_a="LROW_LA", pre_a_addr=slotted(0x40, 4), pre_b="ONE",
        a="LROW_LX", a_addr=slotted(0x00, 12, kstep=1), b="VEC", b_addr=slotted(0x48, 8, kstep=1),
        wla=1, la_addr=slotted(0x70), wv=1, v_addr=slotted(0x162)),
    Instruction(
        op="DOT", name="qdd_j = R u_j - W_j^T a'_j", nout=1, ncol=1, nterm=6,
        pre=1, pre_a="ONE", pre_b="VEC", pre_b_addr=slotted(0x113, 8),
        a="VEC", a_addr=slotted(0xD0, 8, kstep=1), b="VEC", b_addr=slotted(0x162, kstep=1), neg=1,
        wv=1, v_addr=slotted(0x114, 8), wres=1),
    Instruction(
        op="DOT", name="a_j = a'_j + e2 qdd_j", nout=6, ncol=1, nterm=1,
        pre=1, pre_a="LROW_LA", pre_a_addr=slotted(0x70), pre_b="ONE",
        a="UNIT", a_addr=shared(0, row=2), b="VEC", b_addr=slotted(0x114, 8),
        wv=1, v_addr=slotted(0x50, 8)),
]

BODIES = {"outward": OUTWARD, "inward": INWARD, "accel": ACCEL}
PASS_ORDER = ["outward", "inward", "accel"]


@dataclass(frozen=True)
class Term:
    column: int
    round: int
    pre: bool
    k: int
    first: bool
    last: bool


def rounds_of(instruction, lanes):
    return -(-instruction.nout // lanes)


def expand(instruction, lanes):
    """Issue order of a DOT: column, round, optional pre-term, main terms."""
    terms = []
    for column in range(instruction.ncol):
        for round_index in range(rounds_of(instruction, lanes)):
            if instruction.pre:
                terms.append(Term(column, round_index, True, 0, True, instruction.nterm == 0))
            for k in range(instruction.nterm):
                first = k == 0 and not instruction.pre
                terms.append(Term(column, round_index, False, k, first, k == instruction.nterm - 1))
    return terms


def joint_order(pass_name, joints):
    if pass_name == "inward":
        return list(range(joints - 1, -1, -1))
    return list(range(joints))


@dataclass
class Program:
    lanes: int
    bodies: dict = field(default_factory=dict)
    issue_cache: dict = field(default_factory=dict, compare=False, repr=False)

    def with_body(self, pass_name, body):
        bodies = dict(self.bodies)
        bodies[pass_name] = list(body)
        return Program(self.lanes, bodies)

    def rom(self):
        """Flat ROM: each body followed by END; returns (entries, start pc per pass)."""
        entries = []
        starts = {}
        for pass_name in PASS_ORDER:
            starts[pass_name] = len(entries)
            entries.extend(self.bodies[pass_name])
            entries.append(END)
        return entries, starts


def table_program(lanes=LANES):
    return Program(lanes, {name: list(body) for name, body in BODIES.items()})

