from collections import defaultdict

from program import BANK_WORDS, CLASS_BANKS, JOINTS_MAX, STORAGE, Ref

# Model store words, per joint: I (21 values, upper triangle row by row) then E_T and B_T row-major
MODEL_JOINT_WORDS = 32
MODEL_TREE_WORD = 12


def model_inertia_location(joint, index):
    return MODEL_JOINT_WORDS * joint + (index >> 1), index & 1


def model_tree_location(joint, index):
    return MODEL_JOINT_WORDS * joint + MODEL_TREE_WORD + (index >> 1), index & 1


# BANK COLOURING

def cycle_reads(instruction):
    """Per issued cycle of a DOT, the operand references of both lanes of a knot."""
    cycles = []
    for round_ in instruction.rounds:
        for t in range(round_.cycles):
            refs = []
            for work in round_.lanes:
                if work is not None and t < len(work.terms):
                    term = work.terms[t]
                    refs += [operand for operand in (term.a, term.b) if isinstance(operand, Ref)]
            cycles.append(refs)
    return cycles


def constraints(program):
    """Pairs of (storage, element) of one bank class that are read in the same cycle."""
    pairs = defaultdict(set)
    for body in program.bodies.values():
        pending = []
        for instruction in body:
            if instruction.op == "PIVOT":
                pending.append(instruction.pivot)
                continue
            if instruction.op != "DOT":
                continue
            cycles = cycle_reads(instruction)
            # A pivot read shares the edge of the next term
            cycles[0] = cycles[0] + pending
            pending = []
            for refs in cycles:
                keys = {}
                for ref in refs:
                    key = (ref.storage, ref.element)
                    if keys.setdefault(key, ref.joint) != ref.joint:
                        raise ValueError(f"{instruction.name}: {key} read at two joints in one cycle")
                for first in keys:
                    for second in keys:
                        if first < second and STORAGE[first[0]].bank_class == STORAGE[second[0]].bank_class:
                            pairs[STORAGE[first[0]].bank_class].add((first, second))
    return pairs


def colour(program):
    """Bank of every stored element, so that no cycle reads two elements of one bank."""
    pairs = constraints(program)
    colours = {}
    for bank_class, banks in CLASS_BANKS.items():
        elements = [(name, element) for name, storage in STORAGE.items() if storage.bank_class == bank_class
                    for element in storage.elements]
        neighbours = defaultdict(set)
        for first, second in pairs[bank_class]:
            neighbours[first].add(second)
            neighbours[second].add(first)
        result = solve(elements, neighbours, banks)
        if result is None:
            raise RuntimeError(f"no bank assignment for class {bank_class}")
        colours.update(result)
    return colours


def solve(elements, neighbours, banks):
    assignment = {}
    counts = defaultdict(int)
    order = sorted(elements, key=lambda element: (-len(neighbours[element]), element[0], str(element[1])))

    def choices(element):
        used = {assignment[other] for other in neighbours[element] if other in assignment}
        free = [bank for bank in banks if bank not in used]
        return sorted(free, key=lambda bank: (counts[(element[0], bank)], counts[bank], bank))

    def search(index):
        if index == len(order):
            return True
        element = order[index]
        for bank in choices(element):
            assignment[element] = bank
            counts[(element[0], bank)] += 1
            counts[bank] += 1
            if search(index + 1):
                return True
            counts[(element[0], bank)] -= 1
            counts[bank] -= 1
            del assignment[element]
        return False

    return dict(assignment) if search(0) else None


# ADDRESSES

class Layout:
    """Bank and word of every stored element, for every joint index and pair slot."""

    def __init__(self, program):
        self.colours = colour(program)
        self.offsets = {}
        self.strides = {}
        self.bases = {}
        next_base = defaultdict(int)
        for name, storage in STORAGE.items():
            per_bank = defaultdict(int)
            for element in storage.elements:
                bank = self.colours[(name, element)]
                self.offsets[(name, element)] = per_bank[bank]
                per_bank[bank] += 1
            stride = max(per_bank.values())
            self.strides[name] = stride
            self.bases[name] = next_base[storage.bank_class]
            next_base[storage.bank_class] += stride * self.indices(name) * (2 if storage.slotted else 1)
        self.words_used = dict(next_base)
        for bank_class, used in self.words_used.items():
            if used > BANK_WORDS:
                raise RuntimeError(f"class {bank_class} needs {used} words a bank")

    @staticmethod
    def indices(name):
        return JOINTS_MAX + STORAGE[name].shift

    def location(self, name, element, index, slot):
        """(bank, word) of element of storage name at joint index (joint + shift) and pair slot."""
        storage = STORAGE[name]
        block = index + (slot * self.indices(name) if storage.slotted else 0)
        word = self.bases[name] + block * self.strides[name] + self.offsets[(name, element)]
        return self.colours[(name, element)], word

    def ref_location(self, ref, joint, slot):
        return self.location(ref.storage, ref.element, joint + ref.joint + STORAGE[ref.storage].shift, slot)

    def table(self):
        rows = []
        for name, storage in STORAGE.items():
            banks = defaultdict(list)
            for element in storage.elements:
                banks[self.colours[(name, element)]].append(element)
            rows.append((name, storage, self.bases[name], self.strides[name], dict(banks)))
        return rows


_DEFAULT = []


def default_layout():
    """Layout of the program table; waits do not change it."""
    if not _DEFAULT:
        from program import table_program
        _DEFAULT.append(Layout(table_program()))
    return _DEFAULT[0]
