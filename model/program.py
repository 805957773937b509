from dataclasses import dataclass, field

LANES = 4
JOINTS_MAX = 8

# BANKS
# Every word of a per-knot bank holds one element for both knots of the pair: knot A in half 0,
# knot B in half 1. The model store holds two elements of the arm model per word.
SINGLE_PORT_BANKS = ("M", "T0", "T1", "N0", "N1", "N2", "V0", "V1", "V2", "V3")
BANK_NUMBER = {name: number for number, name in enumerate(SINGLE_PORT_BANKS)}
CLASS_BANKS = {"T": ("T0", "T1"), "N": ("N0", "N1", "N2"), "V": ("V0", "V1", "V2", "V3")}
RESULTS_BANK = "R"
BANK_WORDS = 256


# STORED OBJECTS

def symmetric(row, column):
    return (row, column) if row <= column else (column, row)


UPPER6 = tuple((row, column) for row in range(6) for column in range(row, 6))
ACTIVE = (0, 1, 3, 4, 5)
UPPER_ACTIVE = tuple((row, column) for row in ACTIVE for column in ACTIVE if row <= column)
FULL3 = tuple((row, column) for row in range(3) for column in range(3))


@dataclass(frozen=True)
class Storage:
    name: str
    bank_class: str
    elements: tuple
    slotted: bool = False      # one copy per knot-pair parity
    shift: int = 0             # joint j is stored at index j + shift (index 0 is a base vector)
    text: str = ""


STORAGE = {
    storage.name: storage for storage in [
        Storage("X", "T", tuple(("E", row, column) for row, column in FULL3)
                + tuple(("B", row, column) for row, column in FULL3), slotted=True,
                text="joint transform E and B"),
        Storage("IA", "N", UPPER6, slotted=True, text="articulated inertia, set to I by the builder"),
        Storage("scalars", "V", ("qd", "tau"), slotted=True, text="joint rate and torque"),
        Storage("c", "V", (0, 1, 3, 4), slotted=True, text="velocity product c"),
        Storage("pA", "V", tuple(range(6)), text="bias force p, then pA"),
        Storage("W", "V", ACTIVE, text="projected column times R"),
        Storage("Ru", "V", (0,), text="R u"),
        Storage("v", "V", tuple(range(6)), shift=1, text="velocity; index 0 holds zeros"),
        Storage("h", "V", tuple(range(6)), text="momentum I v"),
        Storage("Ia", "V", UPPER_ACTIVE, text="reduced inertia"),
        Storage("pa", "V", ACTIVE, text="reduced bias force"),
        Storage("P", "V", FULL3, text="C E"),
        Storage("G", "V", FULL3, text="E^T Bm + B^T C"),
        Storage("H", "V", tuple((row, column) for row in range(3) for column in range(2)),
                text="E^T A + B^T Bm^T"),
        Storage("a", "V", tuple(range(6)), shift=1, text="acceleration; index 0 holds the base acceleration"),
        Storage("ap2", "V", (0,), text="a'[2]"),
    ]
}


@dataclass(frozen=True)
class Ref:
    """Element of a stored object at joint j + joint (j is the body's joint)."""
    storage: str
    element: object
    joint: int = 0


ONE = "ONE"
RECIP = "RECIP"
RESULT = "RESULT"


@dataclass(frozen=True)
class Term:
    a: object
    b: object
    negate: bool = False


@dataclass(frozen=True)
class LaneWork:
    output: object             # Ref or RESULT
    terms: tuple


@dataclass(frozen=True)
class Round:
    lanes: tuple               # work of lane 0 and lane 1 of each knot, None when idle

    @property
    def cycles(self):
        return max(len(work.terms) for work in self.lanes if work is not None)


@dataclass(frozen=True)
class Instruction:
    op: str                    # DOT, PIVOT, NOP
    name: str
    role: str                  # outward, accel (forward body), inward
    rounds: tuple = ()
    needs: tuple = ()          # joint offsets that must exist besides those of the references
    knot: int = 0              # PIVOT: knot whose half is read
    pivot: Ref = None
    cycles: int = 0            # NOP
    alone: bool = False        # NOP: only when the other role of the body is idle
    pattern: tuple = None      # NOP: only at joints where j-1, j, j+1 exist as given

    def refs(self):
        found = []
        if self.pivot is not None:
            found.append(self.pivot)
        for round_ in self.rounds:
            for work in round_.lanes:
                if work is None:
                    continue
                if isinstance(work.output, Ref):
                    found.append(work.output)
                for term in work.terms:
                    for operand in (term.a, term.b):
                        if isinstance(operand, Ref):
                            found.append(operand)
        return found

    @property
    def issue_cycles(self):
        if self.op == "DOT":
            return sum(round_.cycles for round_ in self.rounds)
        if self.op == "NOP":
            return self.cycles
        return 0

    @property
    def macs(self):
        return sum(len(work.terms) for round_ in self.rounds for work in round_.lanes if work is not None)


def operand_rank(operand):
    if operand in (ONE, RECIP):
        return 2
    return 1 if STORAGE[operand.storage].bank_class == "V" else 0


def canonical(a, b, negate=False):
    """The product is symmetric, so transform and inertia elements always take operand A and the
    constants operand B; this keeps the crossbar's fan-in per operand small."""
    if operand_rank(a) > operand_rank(b):
        a, b = b, a
    return Term(a, b, negate)


def lane(output, terms):
    return LaneWork(output, tuple(canonical(*term) for term in terms))


def dot(name, role, rounds, needs=()):
    return Instruction("DOT", name, role, tuple(Round(tuple(pair)) for pair in rounds), needs=needs)


def nop(cycles, role, alone=False):
    return Instruction("NOP", "wait", role, cycles=cycles, alone=alone)


# OPERAND SHORTHANDS

def E(row, column, joint=0):
    return Ref("X", ("E", row, column), joint)


def B(row, column, joint=0):
    return Ref("X", ("B", row, column), joint)


def IA(row, column, joint=0):
    return Ref("IA", symmetric(row, column), joint)


def Ia(row, column, joint=0):
    return Ref("Ia", symmetric(row, column), joint)


def vec(name, element, joint=0):
    return Ref(name, element, joint)


# PRIMITIVES: OUTWARD

def velocity():
    """v_j = X_j v_(j-1) + e2 qd_j; rows 0 and 1, then 3 and 4, then 2 and 5."""
    parent = lambda k: vec("v", k, -1)
    qd = vec("scalars", "qd")
    rows = []
    rows.append((lane(vec("v", 0), [(E(0, k), parent(k)) for k in range(3)]),
                 lane(vec("v", 1), [(E(1, k), parent(k)) for k in range(3)])))
    rows.append(tuple(lane(vec("v", 3 + r), [(B(r, k), parent(k)) for k in range(3)]
                           + [(E(r, k), parent(3 + k)) for k in range(3)]) for r in (0, 1)))
    rows.append((lane(vec("v", 2), [(E(2, k), parent(k)) for k in range(3)] + [(ONE, qd)]),
                 lane(vec("v", 5), [(B(2, k), parent(k)) for k in range(3)]
                      + [(E(2, k), parent(3 + k)) for k in range(3)])))
    return dot("v_j = X_j v_(j-1) + e2 qd_j", "outward", rows)


def momentum():
    """h = I_j v_j, read from IA_j, which the builder has set to I_j."""
    rows = []
    for r0, r1 in ((0, 1), (3, 4), (2, 5)):
        rows.append(tuple(lane(vec("h", r), [(IA(r, k), vec("v", k)) for k in range(6)]) for r in (r0, r1)))
    return dot("h = I_j v_j", "outward", rows)


def velocity_product():
    """c_j = crm(v_j) e2 qd_j = qd (v1, -v0, 0, v4, -v3, 0)."""
    qd = vec("scalars", "qd")
    rows = [(lane(vec("c", 0), [(vec("v", 1), qd)]), lane(vec("c", 1), [(vec("v", 0), qd, True)])),
            (lane(vec("c", 3), [(vec("v", 4), qd)]), lane(vec("c", 4), [(vec("v", 3), qd, True)]))]
    return dot("c_j = crm(v_j) e2 qd_j", "outward", rows)


# crf(v) h by output: (v element, h element, negate)
BIAS_TERMS = {
    0: [(1, 2, False), (2, 1, True), (4, 5, False), (5, 4, True)],
    1: [(2, 0, False), (0, 2, True), (5, 3, False), (3, 5, True)],
    2: [(0, 1, False), (1, 0, True), (3, 4, False), (4, 3, True)],
    3: [(1, 5, False), (2, 4, True)],
    4: [(2, 3, False), (0, 5, True)],
    5: [(0, 4, False), (1, 3, True)],
}


# Term order of outputs 3 and 5, so that no cycle reads two elements of one bank
BIAS_ORDER = {3: (1, 0), 5: (1, 0)}


def bias(joint=-1, order=BIAS_ORDER):
    """p = crf(v) h into pA, one joint behind the velocity."""
    rows = []
    for r0, r1 in ((0, 1), (2, 3), (4, 5)):
        pair = []
        for r in (r0, r1):
            terms = [BIAS_TERMS[r][index] for index in order.get(r, range(len(BIAS_TERMS[r])))]
            pair.append(lane(vec("pA", r, joint),
                             [(vec("v", v, joint), vec("h", h, joint), negate) for v, h, negate in terms]))
        rows.append(tuple(pair))
    return dot("pA_(j-1) = crf(v_(j-1)) h", "outward", rows)


# PRIMITIVES: INWARD

def pivot(knot, joint=-1):
    return Instruction("PIVOT", f"pivot read IA_(j-1)[2][2], knot {'AB'[knot]}", "inward",
                       knot=knot, pivot=IA(2, 2, joint))


def projected(joint=-1):
    """W = R U for the rows other than 2, with U = IA e2."""
    rows = [(lane(vec("W", 0, joint), [(IA(0, 2, joint), RECIP)]),
             lane(vec("W", 1, joint), [(IA(1, 2, joint), RECIP)])),
            (lane(vec("W", 3, joint), [(IA(3, 2, joint), RECIP)]),
             lane(vec("W", 4, joint), [(IA(4, 2, joint), RECIP)])),
            (lane(vec("W", 5, joint), [(IA(5, 2, joint), RECIP)]), None)]
    return dot("W_(j-1) = R IA_(j-1) e2", "inward", rows)


def torque_term():
    """R u with u = tau - pA[2]."""
    rows = [(lane(vec("Ru", 0), [(vec("scalars", "tau"), RECIP), (vec("pA", 2), RECIP, True)]), None)]
    return dot("R u_j = R tau_j - R pA_j[2]", "inward", rows)


# Ia output pairs
REDUCED_PAIRS = (((0, 0), (1, 1)), ((0, 1), (0, 3)), ((0, 4), (0, 5)), ((1, 3), (1, 4)),
                 ((1, 5), (3, 3)), ((3, 4), (3, 5)), ((4, 4), (4, 5)), ((5, 5), None))


def reduced():
    """Ia = IA - U W^T on the rows and columns other than 2; row and column 2 of Ia are zero."""
    rows = []
    for pair in REDUCED_PAIRS:
        works = []
        for element in pair:
            if element is None:
                works.append(None)
                continue
            r, c = element
            works.append(lane(Ia(r, c), [(IA(r, c), ONE), (IA(r, 2), vec("W", c), True)]))
        rows.append(tuple(works))
    return dot("Ia = IA_j - U W^T", "inward", rows, needs=(-1,))


def reduced_bias():
    """pa = pA + Ia c + U R u on the rows other than 2; pa[2] is tau."""
    def work(r):
        terms = [(vec("pA", r), ONE)]
        terms += [(Ia(r, k), vec("c", k)) for k in (0, 1, 3, 4)]
        terms += [(IA(r, 2), vec("Ru", 0))]
        return lane(vec("pa", r), terms)
    rows = [(work(0), work(1)), (work(3), work(4)), (work(5), None)]
    return dot("pa = pA_j + Ia c_j + U R u_j", "inward", rows, needs=(-1,))


def block(name, row, column):
    """3x3 blocks of Ia: A (rows and columns 0, 1), Bm (rows 0, 1, columns 3 to 5), C."""
    if name == "A":
        return Ia(row, column)
    if name == "Bm":
        return Ia(row, 3 + column)
    return Ia(3 + row, 3 + column)


def full_rows(make, row_first=None):
    """Nine outputs of a 3x3 product: three row pairs, the column-2 pair of rows 0 and 1, (2, 2).
    With row_first = 2, row 2 and (2, 2) come first."""
    rows = [(make(r, 0), make(r, 1)) for r in range(3)]
    rows.append((make(0, 2), make(1, 2)))
    rows.append((make(2, 2), None))
    if row_first == 2:
        rows = [rows[2], rows[4], rows[0], rows[1], rows[3]]
    return rows


def product_p():
    """P = C E, C the lower-right block of Ia."""
    make = lambda r, c: lane(vec("P", (r, c)), [(block("C", r, k), E(k, c)) for k in range(3)])
    return dot("P = C E_j", "inward", full_rows(make), needs=(-1,))


def product_g():
    """G = E^T Bm + B^T C."""
    def make(r, c):
        terms = [(E(k, r), block("Bm", k, c)) for k in range(2)]
        terms += [(B(k, r), block("C", k, c)) for k in range(3)]
        return lane(vec("G", (r, c)), terms)
    return dot("G = E_j^T Bm + B_j^T C", "inward", full_rows(make, row_first=2), needs=(-1,))


def product_h():
    """H = E^T A + B^T Bm^T, columns 0 and 1 (column 2 of A and row 2 of Bm are zero)."""
    def make(r, c):
        terms = [(E(k, r), block("A", k, c)) for k in range(2)]
        terms += [(B(k, r), block("Bm", c, k)) for k in range(3)]
        return lane(vec("H", (r, c)), terms)
    rows = [(make(r, 0), make(r, 1)) for r in (2, 0, 1)]
    return dot("H = E_j^T A + B_j^T Bm^T", "inward", rows, needs=(-1,))


def update_tr():
    """IA_(j-1) top-right block += G E."""
    def make(r, c):
        terms = [(IA(r, 3 + c, -1), ONE)] + [(vec("G", (r, k)), E(k, c)) for k in range(3)]
        return lane(IA(r, 3 + c, -1), terms)
    return dot("IA_(j-1) top right += G E_j", "inward", full_rows(make, row_first=2))


def update_tl():
    """IA_(j-1) top-left block += H E + G B, symmetric: (0,2)(2,2) first for the pivot, then
    (0,0)(0,1) and (1,1)(1,2)."""
    def make(r, c):
        terms = [(IA(r, c, -1), ONE)]
        terms += [(vec("H", (r, k)), E(k, c)) for k in range(2)]
        terms += [(vec("G", (r, k)), B(k, c)) for k in range(3)]
        return lane(IA(r, c, -1), terms)
    rows = [(make(0, 2), make(2, 2)), (make(0, 0), make(0, 1)), (make(1, 1), make(1, 2))]
    return dot("IA_(j-1) top left += H E_j + G B_j", "inward", rows)


def update_br():
    """IA_(j-1) bottom-right block += E^T P, symmetric: (0,0)(0,1), (1,1)(1,2), (2,0)(2,2)."""
    def make(r, c):
        terms = [(IA(3 + r, 3 + c, -1), ONE)] + [(E(k, r), vec("P", (k, c))) for k in range(3)]
        return lane(IA(3 + r, 3 + c, -1), terms)
    rows = [(make(0, 0), make(0, 1)), (make(1, 1), make(1, 2)), (make(2, 0), make(2, 2))]
    return dot("IA_(j-1) bottom right += E_j^T P", "inward", rows)


def update_bias():
    """pA_j += X_(j+1)^T pa_(j+1), with pa[2] = tau."""
    def pa(k):
        return vec("scalars", "tau", 1) if k == 2 else vec("pa", k, 1)

    def top(r, rows_e=range(3)):
        terms = [(vec("pA", r), ONE)]
        terms += [(E(k, r, 1), pa(k)) for k in rows_e]
        terms += [(B(k, r, 1), pa(3 + k)) for k in range(3)]
        return lane(vec("pA", r), terms)

    def bottom(r):
        terms = [(vec("pA", 3 + r), ONE)] + [(E(k, r, 1), pa(3 + k)) for k in range(3)]
        return lane(vec("pA", 3 + r), terms)

    rows = [(top(0), top(1)), (top(2), bottom(2)), (bottom(0), bottom(1))]
    return dot("pA_j += X_(j+1)^T pa_(j+1)", "inward", rows)


# PRIMITIVES: ACCELERATION

def acceleration():
    """a'_j = X_j a_(j-1) + c_j; a'[2] goes to ap2, the rest to a_j."""
    parent = lambda k: vec("a", k, -1)
    rows = []
    rows.append(tuple(lane(vec("a", r), [(vec("c", r), ONE)] + [(E(r, k), parent(k)) for k in range(3)])
                      for r in (0, 1)))
    rows.append(tuple(lane(vec("a", 3 + r), [(vec("c", 3 + r), ONE)]
                           + [(B(r, k), parent(k)) for k in range(3)]
                           + [(E(r, k), parent(3 + k)) for k in range(3)]) for r in (0, 1)))
    rows.append((lane(vec("ap2", 0), [(E(2, k), parent(k)) for k in range(3)]),
                 lane(vec("a", 5), [(B(2, k), parent(k)) for k in range(3)]
                      + [(E(2, k), parent(3 + k)) for k in range(3)])))
    return dot("a'_j = X_j a_(j-1) + c_j", "accel", rows)


def joint_acceleration():
    """a_j[2] = Ru - W a'_j (W[2] taken as zero) and qdd_j = that minus a'_j[2], in one round."""
    terms = [(vec("Ru", 0), ONE)] + [(vec("W", k), vec("a", k), True) for k in ACTIVE]
    rows = [(lane(vec("a", 2), terms), lane(RESULT, terms + [(vec("ap2", 0), ONE, True)]))]
    return dot("a_j[2] = R u_j - W_j a'_j, qdd_j = a_j[2] - a'_j[2]", "accel", rows)


# PROGRAM

def forward_body():
    return [velocity(), acceleration(), bias(), velocity_product(), momentum(), joint_acceleration()]


def inward_body():
    return [reduced(), update_bias(), product_p(), product_g(), product_h(), torque_term(),
            update_tl(), pivot(0), update_br(), pivot(1), update_tr(), projected(), reduced_bias()]


BODY_NAMES = ("forward", "inward")


@dataclass
class Program:
    bodies: dict = field(default_factory=dict)

    def with_body(self, name, body):
        bodies = dict(self.bodies)
        bodies[name] = list(body)
        return Program(bodies)

    def rom(self):
        entries = []
        starts = {}
        for name in BODY_NAMES:
            starts[name] = len(entries)
            entries.extend(self.bodies[name])
            entries.append(Instruction("END", "end of body", name))
        return entries, starts


def table_program():
    return Program({"forward": forward_body(), "inward": inward_body()})
