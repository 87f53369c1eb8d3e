#!/usr/bin/env python3
# Deterministic patterns for the faults that random patterns leave

import argparse
import multiprocessing
import random
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from pysat.solvers import Solver

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="model of the fault simulator")
parser.add_argument("--status", required=True, help="status of the random patterns")
parser.add_argument("--simulator", required=True, help="fault simulator")
parser.add_argument("--out", required=True, help="status to write")
parser.add_argument("--folder", required=True, help="folder for the pattern batches")
parser.add_argument("--budget", type=int, default=20000, help="solver conflicts for one fault")
parser.add_argument("--retry-budget", type=int, default=0, help="solver conflicts for the aborted faults, or 0")
parser.add_argument("--time-limit", type=int, default=1200, help="seconds before the rest are left untried")
parser.add_argument("--seed", type=int, default=1, help="seed of the random fill")
parser.add_argument("--nearest", type=int, default=8, help="observed nets tried first")
parser.add_argument("--known", required=True, help="whether each fault site held a known value under random patterns")
parser.add_argument("--threads", type=int, default=1, help="solver processes")
parser.add_argument("--round", type=int, default=32, help="faults a solver process takes between simulations")
parser.add_argument("--largest-cone", type=int, default=20000, help="gates of a cone worth a proof")
parser.add_argument("--refinements", type=int, default=4,
                    help="two-frame solutions with free flops tried before the whole of both frames")
parser.add_argument("--skip", nargs="*", default=[], help="status files whose detected faults are not targeted")
parser.add_argument("--launch", action="store_true",
                    help="transition faults of a launch-on-capture model, solved over both frames")
parser.add_argument("--write-proofs", help="status file marking R the faults proved untestable without a macro output")
parser.add_argument("--read-proofs", nargs="*", default=[], help="status files whose R faults are taken as proved")
arguments = parser.parse_args()
start = time.time()
deadline = start + arguments.time_limit
sources_of_run = {}


def fail(text):
    print(f"fault-topoff: {text}")
    print("fault-topoff: FAIL")
    sys.exit(1)


# Read the model in the order the simulator reads it
gates, faults, free, known, pinned = [], [], [], {}, {}
launch_clock, net_count, captures, macro_nets = None, 0, {}, set()
for line in Path(arguments.model).read_text().splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "nets":
        net_count = int(words[1])
    elif words[0] == "launch":
        launch_clock = words[1]
    elif words[0] == "ppo":
        captures[int(words[2])] = int(words[1])
    elif words[0] == "pi":
        if words[2] == "R":
            free.append(int(words[1]))
        else:
            known[int(words[1])] = int(words[2])
    elif words[0] == "x":
        known[int(words[1])] = None
        if words[2:3] == ["macro"]:
            macro_nets.add(int(words[1]))
    elif words[0] == "ppi":
        pass
    elif words[0] == "g":
        count = int(words[3])
        gates.append((int(words[1]), int(words[2]), [int(n) for n in words[4:4 + count]], words[5 + count:]))
    elif words[0] == "f":
        faults.append((words[1] == "B", int(words[2]), int(words[3]) if words[1] == "B" else -1))
for line in Path(arguments.model).read_text().splitlines():
    if line.startswith("ppi "):
        words = line.split()
        free.append(int(words[1]))
        if len(words) > 3:
            pinned[int(words[1])] = words[3]
            known[int(words[1])] = int(words[3])
observed = {int(line.split()[1]) for line in Path(arguments.model).read_text().splitlines()
            if line.startswith(("po ", "ppo "))}
if arguments.launch != (launch_clock is not None):
    fail(f"{arguments.model} is {'a launch-on-capture' if launch_clock else 'a one-frame'} model, "
         f"{'but --launch is missing' if launch_clock else 'but --launch was given'}")

# Unroll a launch-on-capture model into two frames. The first frame's nets are numbered from net_count on, the
# inputs and unknown sources stand in both, and each flop of the second frame reads its capture in the first.
# Faults stay on the second frame's nets and cells, and only the flops that capture are observed.
frame_one, pin_captures, moving, loads = None, {}, set(), set()
if launch_clock:
    flops = [(int(line.split()[1]), int(line.split()[2])) for line in Path(arguments.model).read_text().splitlines()
             if line.startswith("ppi ")]
    loaded = {net for net, _ in flops}

    # Find the nets that can change between the frames: those fed by a flop that captures and is not pinned
    moving = {net for net, flop in flops if captures.get(flop, net) != net and net not in pinned}
    readers_of = defaultdict(list)
    for out, _, ins, _ in gates:
        for net in set(ins):
            readers_of[net].append(out)
    stack = list(moving)
    while stack:
        for out in readers_of[stack.pop()]:
            if out not in moving:
                moving.add(out)
                stack.append(out)

    driver_nets = {out for out, _, _, _ in gates}

    def frame_one(net):
        return net + net_count if net in loaded or net in driver_nets else net

    unrolled = [(frame_one(out), -1, [frame_one(net) for net in ins], program) for out, _, ins, program in gates]
    for net, flop in flops:
        if flop not in captures:
            fail(f"flop {flop} has no capture in {arguments.model}")
        if net in pinned:
            known[frame_one(net)] = known[net]
            pin_captures[frame_one(captures[flop])] = known[net]
        else:
            unrolled.append((net, -1, [frame_one(captures[flop])], ["L0"]))
    gates = unrolled + gates
    free = [frame_one(net) for net in free]
    pinned = {frame_one(net): value for net, value in pinned.items()}
    observed = {captures[flop] for net, flop in flops if captures[flop] != net}
    loads = {net for net, _ in flops if net not in pinned}
driver = {gate[0]: index for index, gate in enumerate(gates)}
fanout, cell_gates = defaultdict(list), defaultdict(list)
for index, (out, cell, ins, _) in enumerate(gates):
    for net in set(ins):
        fanout[net].append(index)
    if cell >= 0:
        cell_gates[cell].append(index)

# Order the gates by level
level = {}
order = []
waiting = [sum(1 for net in set(ins) if net in driver) for _, _, ins, _ in gates]
ready = [index for index, count in enumerate(waiting) if count == 0]
while ready:
    index = ready.pop()
    order.append(index)
    out = gates[index][0]
    level[index] = len(order)
    for reader in fanout[out]:
        waiting[reader] -= 1
        if waiting[reader] == 0:
            ready.append(reader)
if len(order) != len(gates):
    fail("the model has a combinational loop")

status = list(Path(arguments.status).read_text().strip())
if len(status) != 2 * len(faults):
    fail(f"{arguments.status} holds {len(status)} results for {2 * len(faults)} faults")


# Clauses of a gate program whose inputs are never unknown, from the prime implicants of the function and of its
# complement, as (input position or the output's, polarity) pairs. Launch-on-capture instances span two frames, and
# these clauses keep them a few times smaller than the program's own operations.
clause_cache = {}


def implicants(minterms, count):
    cubes = {(term, 0) for term in minterms}
    primes = set()
    while cubes:
        merged, used = set(), set()
        for value, mask in cubes:
            for bit in range(count):
                if mask >> bit & 1 or value >> bit & 1:
                    continue
                other = (value | 1 << bit, mask)
                if other in cubes:
                    merged.add((value, mask | 1 << bit))
                    used.update({(value, mask), other})
        primes |= cubes - used
        cubes = merged
    # Cover the minterms greedily, largest cube first, in a fixed order
    chosen, left = [], set(minterms)
    for value, mask in sorted(primes, key=lambda cube: (-bin(cube[1]).count("1"), cube)):
        covered = {term for term in left if term & ~mask == value}
        if covered:
            chosen.append((value, mask))
            left -= covered
    return chosen


def program_clauses(program, count):
    key = (tuple(program), count)
    if key not in clause_cache:
        table = [evaluate(program, [row >> bit & 1 for bit in range(count)]) for row in range(1 << count)]
        clauses = []
        for level in (0, 1):
            # The output at level implies that the inputs lie outside every cube of the other level
            for value, mask in implicants([row for row in range(1 << count) if table[row] == 1 - level], count):
                clause = [(count, level == 0)]
                clause += [(bit, not value >> bit & 1) for bit in range(count) if not mask >> bit & 1]
                clauses.append(clause)
        clause_cache[key] = clauses
    return clause_cache[key]


# The same clauses as indices into a list holding each input's literal and its complement, then the output's
slot_cache = {}


def program_slots(program, count):
    key = (tuple(program), count)
    if key not in slot_cache:
        slot_cache[key] = [[2 * position + (0 if positive else 1) for position, positive in clause]
                           for clause in program_clauses(program, count)]
    return slot_cache[key]


class Encoder:
    """Three-valued circuit in two rails: (one, zero), both false for unknown."""

    def __init__(self, by_table=False):
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])
        self.by_table = by_table
        self.macros = False

    def table_gate(self, program, rails):
        literals = [one for one, _ in rails]
        true = self.true
        out = self.new()
        if true not in literals and -true not in literals:
            signed = [value for literal in literals + [out] for value in (literal, -literal)]
            self.clauses += [[signed[slot] for slot in clause] for clause in program_slots(program, len(rails))]
            return out, -out
        for clause in program_clauses(program, len(rails)):
            kept, satisfied = [], False
            for position, positive in clause:
                literal = out if position == len(rails) else literals[position]
                literal = literal if positive else -literal
                if literal == true:
                    satisfied = True
                    break
                if literal != -true:
                    kept.append(literal)
            if not satisfied:
                self.clauses.append(kept)
        return out, -out

    def new(self):
        self.count += 1
        return self.count

    def conjunction(self, literals):
        if any(literal == -self.true for literal in literals):
            return -self.true
        literals = [literal for literal in literals if literal != self.true]
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for literal in literals:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in literals])
        return out

    def disjunction(self, literals):
        if any(literal == self.true for literal in literals):
            return self.true
        literals = [literal for literal in literals if literal != -self.true]
        if not literals:
            return -self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for literal in literals:
            self.clauses.append([out, -literal])
        self.clauses.append([-out] + literals)
        return out

    def exclusive(self, a, b):
        if abs(a) == self.true:
            return b if a == -self.true else -b
        if abs(b) == self.true:
            return a if b == -self.true else -a
        out = self.new()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def select(self, c, a, b):
        if abs(c) == self.true:
            return a if c == self.true else b
        if a == b:
            return a
        out = self.new()
        self.clauses += [[-c, -a, out], [-c, a, -out], [c, -b, out], [c, b, -out], [-a, -b, out], [a, b, -out]]
        return out

    def gate(self, program, rails):
        # Rails whose zero is the complement of their one are never unknown, and take a single variable
        if self.by_table and len(rails) <= 9 and all(zero == -one for one, zero in rails):
            return self.table_gate(program, rails)
        stack = []
        true, false = self.true, -self.true
        for operation in program:
            if operation[0] == "L":
                stack.append(rails[int(operation[1:])])
            elif operation == "NOT":
                one, zero = stack.pop()
                stack.append((zero, one))
            elif operation in ("C0", "C1", "CX"):
                stack.append({"C0": (false, true), "C1": (true, false), "CX": (false, false)}[operation])
            elif operation == "MUX":
                c, b, a = stack.pop(), stack.pop(), stack.pop()
                if c[1] == -c[0] and a[1] == -a[0] and b[1] == -b[0]:
                    out = self.select(c[0], a[0], b[0])
                    stack.append((out, -out))
                    continue
                one = self.disjunction([self.conjunction([c[0], a[0]]), self.conjunction([c[1], b[0]]),
                                        self.conjunction([a[0], b[0]])])
                zero = self.disjunction([self.conjunction([c[0], a[1]]), self.conjunction([c[1], b[1]]),
                                         self.conjunction([a[1], b[1]])])
                stack.append((one, zero))
            else:
                b, a = stack.pop(), stack.pop()
                binary = a[1] == -a[0] and b[1] == -b[0]
                if operation == "AND":
                    one = self.conjunction([a[0], b[0]])
                    stack.append((one, -one) if binary else (one, self.disjunction([a[1], b[1]])))
                elif operation == "OR":
                    one = self.disjunction([a[0], b[0]])
                    stack.append((one, -one) if binary else (one, self.conjunction([a[1], b[1]])))
                elif binary:
                    one = self.exclusive(a[0], b[0])
                    stack.append((one, -one))
                else:
                    stack.append((self.disjunction([self.conjunction([a[0], b[1]]), self.conjunction([a[1], b[0]])]),
                                  self.disjunction([self.conjunction([a[0], b[0]]), self.conjunction([a[1], b[1]])])))
        return stack[0]


def evaluate(program, values):
    stack = []
    for operation in program:
        if operation[0] == "L":
            stack.append(values[int(operation[1:])])
        elif operation == "NOT":
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        elif operation in ("C0", "C1", "CX"):
            stack.append({"C0": 0, "C1": 1, "CX": None}[operation])
        elif operation == "MUX":
            c, b, a = stack.pop(), stack.pop(), stack.pop()
            stack.append(a if c == 1 else b if c == 0 else a if a == b else None)
        else:
            b, a = stack.pop(), stack.pop()
            if operation == "AND":
                stack.append(0 if 0 in (a, b) else None if None in (a, b) else 1)
            elif operation == "OR":
                stack.append(1 if 1 in (a, b) else None if None in (a, b) else 0)
            else:
                stack.append(None if None in (a, b) else a ^ b)
    return stack[0]


def needed_inputs(program, values):
    """Positions of the inputs that keep the gate's known output when every other input is unknown."""
    target_value = evaluate(program, values)
    kept = [position for position, value in enumerate(values) if value is not None]
    trial = list(values)
    for position in list(kept):
        trial[position] = None
        if evaluate(program, trial) == target_value:
            kept.remove(position)
        else:
            trial[position] = values[position]
    return kept


def care_sources(fault_index, point, good_value, faulty_value, stuck_value, roots=(), leaves=frozenset()):
    """Free inputs that the detection at point needs, and the good values at roots, justified back through the good
    and faulty circuits, stopping at leaves."""
    branch, site, position = faults[fault_index]
    care, seen = set(), set()
    stack = [(point, False), (point, True)] + [(net, False) for net in roots]
    while stack:
        net, in_fault = stack.pop()
        if (net, in_fault) in seen:
            continue
        seen.add((net, in_fault))
        if in_fault and net not in faulty_value:
            in_fault = False
        if in_fault and not branch and net == site:
            continue
        if net in leaves:
            care.add(net)
            continue
        if net not in driver:
            if net in sources_of_run:
                care.add(net)
            continue
        _, cell, ins, program = gates[driver[net]]
        values = [faulty_value.get(n, good_value.get(n, fixed.get(n))) if in_fault else good_value.get(n, fixed.get(n))
                  for n in ins]
        if in_fault and branch and cell == site:
            values[position] = stuck_value
        for place in needed_inputs(program, values):
            if in_fault and branch and cell == site and place == position:
                continue
            stack.append((ins[place], in_fault))
    return care


def site_net(fault_index):
    branch, site, position = faults[fault_index]
    return gates[cell_gates[site][0]][2][position] if branch else site


# Inputs of a gate that constants leave without effect, such as the scan input of a capture while scan_en is 0
relevance_cache, relevant_of, relevant_at = {}, {}, {}


def relevant_inputs(index):
    if index not in relevant_of:
        _, _, ins, program = gates[index]
        values = [fixed.get(net) for net in ins]
        open_positions = [position for position, value in enumerate(values) if value is None]
        key = (tuple(program), tuple(values))
        if key not in relevance_cache:
            kept = set(open_positions)
            if len(open_positions) <= 9 and len(open_positions) < len(values):
                for position in open_positions:
                    others = [place for place in open_positions if place != position]
                    trial = list(values)
                    ignored = True
                    for row in range(1 << len(others)):
                        for bit, place in enumerate(others):
                            trial[place] = row >> bit & 1
                        trial[position] = None
                        if evaluate(program, trial) is None:
                            ignored = False
                            break
                    if ignored:
                        kept.discard(position)
            relevance_cache[key] = sorted(kept)
        relevant_of[index] = [ins[position] for position in relevance_cache[key]]
        relevant_at[index] = set(relevance_cache[key])
    return relevant_of[index]


def ignored(index, position):
    relevant_inputs(index)
    return position not in relevant_at[index]


def fanin_gates(nets, stop=frozenset()):
    needed, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver and net not in fixed and net not in stop:
            needed.add(driver[net])
            stack.extend(relevant_inputs(driver[net]))
    return needed


def encode_good(encoder, needed):
    if compiled:
        return compiled_good(encoder, needed)
    true = encoder.true
    good, sources = {}, {}
    levels = {0: (-true, true), 1: (true, -true), None: (-true, -true)}
    for index in sorted(needed, key=level.get):
        out, _, ins, program = gates[index]
        for net in relevant_inputs(index):
            if net not in good and (net not in driver or net in fixed):
                if net in fixed:
                    good[net] = levels[fixed[net]]
                elif net in known:
                    good[net] = levels[known[net]]
                    if net in macro_nets:
                        encoder.macros = True
                else:
                    variable = encoder.new()
                    sources[net] = variable
                    good[net] = (variable, -variable)
        # An input without effect takes 0, which leaves the output as it is
        good[out] = levels[fixed[out]] if out in fixed else \
            encoder.gate(program, [levels[fixed[net]] if net in fixed else good.get(net, levels[0]) for net in ins])
    return good, sources


# A site whose value is unknown under every pattern cannot show its fault, as three-valued logic is monotonic
always_unknown = {}


def never_known(net):
    """Whether the net is unknown under every pattern, and whether a macro output takes part in that."""
    if net not in always_unknown:
        if net in fixed:
            always_unknown[net] = (False, False)
        elif net not in driver:
            always_unknown[net] = (known.get(net, 0) is None, net in macro_nets)
        else:
            encoder = Encoder(by_table=bool(frame_one))
            good, _ = encode_good(encoder, fanin_gates([net]))
            encoder.clauses.append([good[net][0], good[net][1]])
            result, _ = run_solver(encoder, arguments.budget)
            always_unknown[net] = (result is False, encoder.macros)
    return always_unknown[net]


def target(fault_index, value, budget, fill):
    """Return a pattern that detects the fault and its cube, 'R' when none exists, or 'A' past the budget."""
    global macros_read
    branch, site, _ = faults[fault_index]
    if not site_known[2 * fault_index]:
        unknown, macros = never_known(site_net(fault_index))
        if unknown:
            macros_read |= macros
            return "R"

    # Find the gates the fault reaches, nearest first, and the observed nets among them
    first_gates = cell_gates[site] if branch else fanout[site]
    cone, reached = [], set()
    frontier = list(first_gates)
    points = [site] if not branch and site in observed else []
    while frontier:
        following = []
        for index in frontier:
            if index in reached:
                continue
            reached.add(index)
            cone.append(index)
            if gates[index][0] in observed:
                points.append(gates[index][0])
            following.extend(fanout[gates[index][0]])
        frontier = following
    if not points:
        return "R"

    # Try the nearest observed nets first, then all of them, unless the whole cone is too large
    result = encode_and_solve(fault_index, value, reached, points[:arguments.nearest], budget, fill)
    if result != "R" or len(points) <= arguments.nearest:
        return result
    if len(reached) > arguments.largest_cone:
        return "A"
    return encode_and_solve(fault_index, value, reached, points, budget, fill)


def justify(fault_index, value, required, budget, fill):
    """Return a pattern and cube whose first frame gives the required values, or None."""
    global sources_of_run
    encoder = Encoder(by_table=True)
    good, sources = encode_good(encoder, fanin_gates(list(required)))
    for net, level_value in required.items():
        if net not in good:
            good[net] = compiled["rails"][net]
            if net in compiled["sources"]:
                sources[net] = compiled["sources"][net]
        encoder.clauses.append([good[net][0] if level_value else good[net][1]])
    result, assignment = run_solver(encoder, budget, compiled["spare"])
    if not result:
        return None

    def value_of(rails):
        one = rails[0] in assignment if rails[0] > 0 else -rails[0] not in assignment
        zero = rails[1] in assignment if rails[1] > 0 else -rails[1] not in assignment
        return 1 if one else 0 if zero else None

    good_value = {net: value_of(rails) for net, rails in good.items()}
    sources_of_run = sources
    care = set()
    for net in required:
        care |= care_sources(fault_index, net, good_value, {}, value, ())
    pattern = "".join(("1" if sources[net] in assignment else "0") if net in sources else
                      pinned.get(net) or str(fill.getrandbits(1)) for net in free)
    cube = "".join(pinned[net] if net in pinned else
                   ("1" if sources[net] in assignment else "0") if net in care else "-" for net in free)
    return pattern, cube


def encode_and_solve(fault_index, value, reached, points, budget, fill):
    """Return a pattern that detects the fault and its cube, 'R' when none exists, or 'A' past the budget.

    In two frames the flops start free after the launch, and those that a solution needs are tied to the first frame
    in turn, until a solution needs none, a first frame is found for it, or the fault is proved untestable."""
    global instance_size
    branch, site, position = faults[fault_index]
    stuck = (1, -1) if value else (-1, 1)

    # Keep the gates on paths to the chosen observed nets, and the gates their good values need
    cone, stack = set(), [driver[net] for net in points if net in driver and driver[net] in reached]
    while stack:
        index = stack.pop()
        if index in cone:
            continue
        cone.add(index)
        stack.extend(driver[net] for net in gates[index][2] if net in driver and driver[net] in reached)
    chosen = set(points)
    # Launch on capture: the site holds the stuck value before the launch, and every pinned flop keeps its value
    conditions, free_loads = {}, frozenset()
    if frame_one:
        conditions = dict(pin_captures)
        conditions[frame_one(site_net(fault_index))] = value
        free_loads = loads
    needed = fanin_gates([net for index in cone for net in relevant_inputs(index)] + ([] if branch else [site])
                         + list(conditions), free_loads) | cone

    # Encode the good circuit, then the faulty cone beside it
    encoder = Encoder(by_table=bool(frame_one))
    true = encoder.true
    good, sources = encode_good(encoder, needed)
    faulty = {}
    stuck_rails = (stuck[0] * true, stuck[1] * true)
    if not branch:
        faulty[site] = stuck_rails
    for index in sorted(cone, key=level.get):
        out, cell, ins, program = gates[index]
        rails = [faulty[net] if net in faulty else (true, -true) if fixed.get(net) == 1 else
                 good.get(net, (-true, true)) for net in ins]
        if branch and cell == site:
            rails[position] = stuck_rails
        faulty[out] = encoder.gate(program, rails)
    differences = []
    for net, rails in faulty.items():
        if net in chosen:
            differences.append(encoder.conjunction([good[net][0], rails[1]]))
            differences.append(encoder.conjunction([good[net][1], rails[0]]))
    if not differences:
        return "R"
    encoder.clauses.append(differences)
    for net, required in conditions.items():
        if net not in good and compiled:
            good[net] = compiled["rails"][net]
            if net in compiled["sources"]:
                sources[net] = compiled["sources"][net]
        elif net not in good:
            if net in fixed or net in known:
                good[net] = {0: (-true, true), 1: (true, -true), None: (-true, -true)}[fixed.get(net, known.get(net))]
            else:
                sources[net] = encoder.new()
                good[net] = (sources[net], -sources[net])
        encoder.clauses.append([good[net][0] if required else good[net][1]])
    instance_size = max(instance_size, len(encoder.clauses))
    global macros_read
    macros_read |= encoder.macros

    session = Session(encoder) if compiled else None
    try:
        for step in range(arguments.refinements + 2):
            result, assignment = session.solve(budget) if session else run_solver(encoder, budget)
            if result is None:
                return "A"
            if not result:
                return "R"

            # Read the solution's values, then keep only the inputs that the detection needs as the cube's care bits
            def value_of(rails):
                one = rails[0] in assignment if rails[0] > 0 else -rails[0] not in assignment
                zero = rails[1] in assignment if rails[1] > 0 else -rails[1] not in assignment
                return 1 if one else 0 if zero else None

            good_value = {net: value_of(rails) for net, rails in good.items()}
            faulty_value = {net: value_of(rails) for net, rails in faulty.items()}
            point = next(net for net in chosen if net in faulty_value and
                         None not in (good_value.get(net), faulty_value[net]) and good_value[net] != faulty_value[net])
            global sources_of_run
            sources_of_run = sources
            care = care_sources(fault_index, point, good_value, faulty_value, value, conditions, free_loads)
            ties = care & free_loads
            if not ties:
                break

            # Look for a first frame that loads every flop, tied or free, with the value the detection needs, keeping
            # the inputs that it needs
            care = care_sources(fault_index, point, good_value, faulty_value, value, conditions, loads)
            required = {gates[driver[net]][2][0]: good_value[net] for net in care & loads}
            required.update(conditions)
            required.update({net: good_value[net] for net in care if net in sources and net < net_count})
            found = justify(fault_index, value, required, budget, fill)
            if found:
                return found

            # Else tie those flops to the first frame, or at the last step every free flop of the instance
            if step >= arguments.refinements:
                ties = {net for net in free_loads if net in good}
            added = sorted(fanin_gates(list(ties), free_loads - ties) - needed, key=level.get)
            free_loads = free_loads - ties
            needed |= set(added)
            session.add(added)
            for index in added:
                good[gates[index][0]] = compiled["rails"][gates[index][0]]
                for net in relevant_inputs(index):
                    if net not in good:
                        good[net] = compiled["rails"][net]
                        if net in compiled["sources"]:
                            sources[net] = compiled["sources"][net]
                        macros_read |= net in macro_nets
    finally:
        if session:
            session.close()
    pattern = "".join(("1" if sources[net] in assignment else "0") if net in sources else
                      pinned.get(net) or str(fill.getrandbits(1)) for net in free)
    cube = "".join(pinned[net] if net in pinned else
                   ("1" if sources[net] in assignment else "0") if net in care else "-" for net in free)
    return pattern, cube


# Prove untestable, without the solver, the faults whose site holds the stuck value under every pattern or whose
# every path to an observed net passes a gate that constants hold
constant = {net: known.get(net) for net in free}
constant.update(known)
for index in order:
    out, _, ins, program = gates[index]
    constant[out] = evaluate(program, [constant.get(net) for net in ins])

# Take the nets that constants hold as constants in the two-frame instances, without their fan-in
fixed = {net: value for net, value in constant.items() if value is not None} if frame_one else {}
loads -= set(fixed)


class Session:
    """Solver of a two-frame instance whose variables are numbered from 1, as the solver decides every variable up
    to the largest, to which the clauses of more compiled gates can be added."""

    def __init__(self, encoder, local=None):
        self.local = compiled["local"] if local is None else local
        self.touched, self.extra = [1], {}
        self.local[1] = 1
        self.number(encoder.gate_list)

        # Number the variables of the fault's own clauses after those of the gates
        own = encoder.clauses[encoder.mark:]
        for clause in own:
            for literal in clause:
                variable = abs(literal)
                if variable >= len(self.local):
                    self.extra.setdefault(variable, None)
                elif not self.local[variable]:
                    self.touched.append(variable)
                    self.local[variable] = len(self.touched)
        self.extra = {variable: len(self.touched) + order + 1 for order, variable in enumerate(self.extra)}
        self.solver = Solver(name="glucose4", bootstrap_with=self.renumber(encoder.clauses[:encoder.mark]) +
                             [[self.number_of(literal) for literal in clause] for clause in own])

    def number_of(self, literal):
        variable = abs(literal)
        number = self.extra[variable] if variable >= len(self.local) else self.local[variable]
        return number if literal > 0 else -number

    def number(self, gate_list):
        local, touched = self.local, self.touched
        for index in gate_list:
            for variable in compiled["variables"][index]:
                if not local[variable]:
                    touched.append(variable)
                    local[variable] = len(touched) + len(self.extra)

    def renumber(self, clauses):
        local = self.local
        return [[local[literal] if literal > 0 else -local[-literal] for literal in clause] for clause in clauses]

    def add(self, gate_list):
        self.number(gate_list)
        gate_clauses = compiled["clauses"]
        self.solver.append_formula(self.renumber([clause for index in gate_list for clause in gate_clauses[index]]))

    def solve(self, budget):
        self.solver.conf_budget(budget)
        result = self.solver.solve_limited()
        if not result:
            return result, None
        variable_of = {number: variable for variable, number in self.extra.items()}
        variable_of.update({self.local[variable]: variable for variable in self.touched})
        return result, {variable_of[literal] for literal in self.solver.get_model() if literal > 0}

    def close(self):
        self.solver.delete()
        for variable in self.touched:
            self.local[variable] = 0


def run_solver(encoder, budget, local=None):
    """Solve within the conflict budget, returning the result and the true variables of a solution."""
    if compiled:
        session = Session(encoder, local)
        try:
            return session.solve(budget)
        finally:
            session.close()
    with Solver(name="glucose4", bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(budget)
        result = solver.solve_limited()
        assignment = set(literal for literal in solver.get_model() if literal > 0) if result else None
    return result, assignment


# Encode the good circuit of both frames once, and give each instance the clauses of its gates
compiled = {}


def compiled_good(encoder, needed):
    good, sources = {}, {}
    rails, gate_clauses, source_of = compiled["rails"], compiled["clauses"], compiled["sources"]
    encoder.gate_list = sorted(needed, key=level.get)
    for index in encoder.gate_list:
        encoder.clauses += gate_clauses[index]
        good[gates[index][0]] = rails[gates[index][0]]
        for net in relevant_inputs(index):
            if net not in good:
                good[net] = rails[net]
                if net in source_of:
                    sources[net] = source_of[net]
                elif net in macro_nets:
                    encoder.macros = True
    encoder.count = max(encoder.count, compiled["count"])
    encoder.mark = len(encoder.clauses)
    return good, sources


if frame_one:
    whole = Encoder(by_table=True)
    levels = {0: (-whole.true, whole.true), 1: (whole.true, -whole.true), None: (-whole.true, -whole.true)}
    rails, gate_clauses, source_of = {}, [None] * len(gates), {}
    for index in order:
        out, _, ins, program = gates[index]
        relevant = relevant_inputs(index)
        for net in relevant:
            if net not in rails and (net not in driver or net in fixed):
                if net in fixed or net in known:
                    rails[net] = levels[fixed.get(net, known.get(net))]
                else:
                    variable = whole.new()
                    source_of[net] = variable
                    rails[net] = (variable, -variable)
        first = len(whole.clauses)
        if out in fixed:
            rails[out] = levels[fixed[out]]
        else:
            rails[out] = whole.gate(program, [levels[fixed[net]] if net in fixed else rails[net] if net in relevant
                                              else levels[0] for net in ins])
        gate_clauses[index] = whole.clauses[first:]
    for net in set(free) | set(known):
        if net not in rails:
            if net in known:
                rails[net] = levels[known[net]]
            else:
                source_of[net] = whole.new()
                rails[net] = (source_of[net], -source_of[net])
    variables = [tuple(sorted({abs(literal) for clause in clauses for literal in clause} - {1}))
                 for clauses in gate_clauses]
    # Sources read by a gate number with its own variables, so that they come before the fault's clauses
    for index in order:
        reads = {abs(rails[net][0]) for net in relevant_inputs(index) if net in source_of}
        variables[index] = tuple(sorted(set(variables[index]) | reads))
    compiled = {"rails": rails, "clauses": gate_clauses, "sources": source_of, "count": whole.count,
                "variables": variables, "local": [0] * (whole.count + 1), "spare": [0] * (whole.count + 1)}
    print(f"fault-topoff: both frames encoded in {len(whole.clauses)} clauses, {time.time() - start:.0f} s", flush=True)


def blocked(index, positions):
    """Whether constants hold the gate's output whatever the inputs at positions carry."""
    _, _, ins, program = gates[index]
    values = [constant.get(net) for net in ins]
    outputs = set()
    for value in (0, 1):
        for place in positions:
            values[place] = value
        outputs.add(evaluate(program, values))
    return len(outputs) == 1 and None not in outputs


# In two frames an input is blocked also where constants leave it without effect, as scan_en does a scan input
reaching = set(observed)
for index in reversed(order):
    out, _, ins, _ = gates[index]
    if out in reaching:
        for net in set(relevant_inputs(index)) if frame_one else set(ins):
            if net not in reaching and not blocked(index, [place for place, n in enumerate(ins) if n == net]):
                reaching.add(net)


# Constants hold in the faulty circuit only while the site is unknown to them, so a site held at the other value
# is left to the solver
def held(fault_index, value):
    branch, site, position = faults[fault_index]
    # A transition needs the stuck value at the site before the launch, and a site that no capturing flop feeds
    # keeps its value through both frames
    if frame_one and (site_net(fault_index) not in moving or
                      constant.get(frame_one(site_net(fault_index))) not in (None, value)):
        return True
    if constant.get(site_net(fault_index)) is not None:
        return constant[site_net(fault_index)] == value
    if not branch:
        return site not in reaching
    if frame_one:
        return all(gates[index][0] not in reaching or blocked(index, [position]) or ignored(index, position)
                   for index in cell_gates[site])
    return all(gates[index][0] not in reaching or blocked(index, [position]) for index in cell_gates[site])


# Target one fault in a solver process, with a random fill of its own, and leave it untried past the time limit
instance_size, macros_read = 0, False


def solve(task):
    global instance_size, macros_read
    index, budget = task
    if time.time() > deadline:
        return index, None, 0, False
    instance_size, macros_read = 0, False
    fill = random.Random(arguments.seed * 1000003 + index)
    result = target(index // 2, index % 2, budget, fill)
    return index, result, instance_size, macros_read


# Read the faults left, then those that earlier runs detected
folder = Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
current = folder / "status_0.txt"
counts = defaultdict(int)
site_known = [flag == "1" for flag in Path(arguments.known).read_text().strip()]
queue = [index for index, result in enumerate(status) if result == "U"]
for path in arguments.skip:
    done = Path(path).read_text().strip()
    if len(done) != len(status):
        fail(f"{path} holds {len(done)} results for {len(status)} faults")
    queue = [index for index in queue if done[index] != "D"]
print(f"fault-topoff: {len(queue)} faults left by the random patterns, {arguments.threads} solver processes", flush=True)
proofs = ["-"] * len(status)
for index in queue:
    if held(index // 2, index % 2):
        status[index] = proofs[index] = "R"
        counts["held"] += 1

# Take the proofs of an earlier run that read no macro output, which hold whatever the macros give
for path in arguments.read_proofs:
    proved = Path(path).read_text().strip()
    if len(proved) != len(status):
        fail(f"{path} holds {len(proved)} results for {len(status)} faults")
    for index in queue:
        if status[index] == "U" and proved[index] == "R":
            status[index] = proofs[index] = "R"
            counts["taken"] += 1
if arguments.read_proofs:
    print(f"fault-topoff: {counts['taken']} proofs taken from {' '.join(arguments.read_proofs)}", flush=True)

# Spread a launch-on-capture queue over the netlist in a fixed order, so that each round's patterns drop faults
# of many units before the solver reaches them
spread = (lambda index: index * 2654435761 % 4294967296) if frame_one else (lambda index: 0)
queue = sorted((index for index in queue if status[index] == "U"), key=lambda index: (site_known[index], spread(index)))
targets = list(queue)

# Give the solver one fault of each set of faults that are equivalent in two frames, and the others its result: a
# net read at one cell pin and the fault at that pin, and the faults at the input and output of a buffer or inverter
members = defaultdict(list)
if frame_one:
    parent = {index: index for index in queue}

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(first, second):
        if first in parent and second in parent:
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

    stems = {site: number for number, (branch, site, _) in enumerate(faults) if not branch}
    branches = {(site, position): number for number, (branch, site, position) in enumerate(faults) if branch}
    for net, number in stems.items():
        if net in observed:
            continue
        pins = {(gates[index][1], place) for index in fanout[net] for place, read in enumerate(gates[index][2])
                if read == net and not ignored(index, place)}
        if len(pins) == 1 and next(iter(pins)) in branches:
            other = branches[next(iter(pins))]
            join(2 * number, 2 * other)
            join(2 * number + 1, 2 * other + 1)
    for (cell, position), number in branches.items():
        if len(cell_gates[cell]) == 1:
            out, _, ins, program = gates[cell_gates[cell][0]]
            if len(ins) == 1 and out in stems and program in (["L0"], ["L0", "NOT"]):
                flip = int(program != ["L0"])
                join(2 * number, 2 * stems[out] + flip)
                join(2 * number + 1, 2 * stems[out] + 1 - flip)
    first_of = {}
    for index in queue:
        first_of.setdefault(find(index), index)
    for index in queue:
        if first_of[find(index)] != index:
            members[first_of[find(index)]].append(index)
    queue = [index for index in queue if first_of[find(index)] == index]

print(f"fault-topoff: {counts['held']} faults proved untestable by constants, {len(queue)} for the solver"
      + (f" and {len(targets) - len(queue)} equivalent to them" if members else "") + f", {time.time() - start:.0f} s",
      flush=True)
current.write_text("".join(status) + "\n")

# Solve the faults in rounds across the processes, then simulate the round's patterns to drop every fault they
# detect. A round is a fixed run of the queue and each fault has its own fill, so the result does not depend on
# which process ends first.
batch_number, patterns, sizes = 0, 0, {}
worker_pool = multiprocessing.get_context("fork").Pool(arguments.threads)


def run_round(tasks):
    global batch_number, patterns, current, status
    found = []
    for index, result, size, macros in worker_pool.imap(solve, tasks):
        sizes[index] = max(size, sizes.get(index, 0))
        if result is None:
            continue
        if result in ("R", "A"):
            for number in [index] + members[index]:
                if number == index or status[number] in "UA":
                    status[number] = result
                    if result == "R" and not macros:
                        proofs[number] = "R"
        else:
            found.append((index,) + result)
    if not found:
        current.write_text("".join(status) + "\n")
        return
    batch_number += 1
    current.write_text("".join(status) + "\n")
    applied = folder / f"patterns_{batch_number}.txt"
    applied.write_text("".join(pattern + "\n" for _, pattern, _ in found))
    (folder / f"cubes_{batch_number}.txt").write_text("".join(f"{index} {cube}\n" for index, _, cube in found))
    following = folder / f"status_{batch_number}.txt"
    run = subprocess.run([arguments.simulator, "--model", arguments.model, "--earlier", str(current),
                          "--status", str(following), "--apply", str(applied)] + (["--launch"] if frame_one else []),
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"the simulator failed on batch {batch_number}: {run.stdout[-500:]}")
    status = list(following.read_text().strip())
    missed = [index for index, _, _ in found if status[index] != "D"]
    if missed:
        fail(f"{len(missed)} targeted faults were not detected by their own patterns in batch {batch_number}")
    patterns += len(found)
    current = following


def run_pass(queue, budget, mark, label):
    position, rounds = 0, 0
    size = arguments.round * arguments.threads
    while position < len(queue) and time.time() < deadline:
        tasks = []
        while position < len(queue) and len(tasks) < size:
            index = queue[position]
            position += 1
            if status[index] == mark:
                tasks.append((index, budget))
        if tasks:
            run_round(tasks)
            rounds += 1
        if rounds % 10 == 0 or position >= len(queue):
            results = Counter(status[index] for index in queue)
            print(f"fault-topoff: {label}, {patterns} patterns, {results['R']} untestable, {results['A']} aborted, "
                  f"{results[mark] if mark == 'U' else len(queue) - position} left, {time.time() - start:.0f} s",
                  flush=True)


# Take every fault at the first budget, then the equivalent faults that the patterns missed, then the aborted
# ones at the second budget, smallest instances first
run_pass(queue, arguments.budget, "U", f"{arguments.budget} conflicts")
missed = [number for index in queue for number in members[index] if status[number] == "U"]
if missed:
    run_pass(missed, arguments.budget, "U", f"{len(missed)} equivalent faults left, {arguments.budget} conflicts")
    queue += missed
if arguments.retry_budget > arguments.budget:
    aborted = sorted((index for index in queue if status[index] == "A"), key=lambda index: (sizes[index], index))
    run_pass(aborted, arguments.retry_budget, "A", f"{len(aborted)} aborted at {arguments.budget}, retried at "
             f"{arguments.retry_budget} conflicts")
worker_pool.close()
worker_pool.join()

Path(arguments.out).write_text("".join(status) + "\n")
if arguments.write_proofs:
    Path(arguments.write_proofs).write_text("".join(proofs) + "\n")
results = Counter(status[index] for index in targets)
last_budget = max(arguments.budget, arguments.retry_budget)
print(f"fault-topoff: {patterns} patterns, {results['R'] + counts['held'] + counts['taken']} faults proved untestable "
      f"({counts['held']} by constants" + (f", {counts['taken']} taken" if arguments.read_proofs else "") + "), "
      f"{results['A']} aborted past {last_budget} conflicts, {results['U']} untried at the limit of {arguments.time_limit} s, "
      f"{time.time() - start:.0f} s")
