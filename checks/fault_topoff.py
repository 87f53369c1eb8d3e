#!/usr/bin/env python3
# Deterministic patterns for the faults that random patterns leave

import argparse
import random
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from pysat.solvers import Solver

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="model of the fault simulator")
parser.add_argument("--status", required=True, help="status of the random patterns")
parser.add_argument("--simulator", required=True, help="fault simulator")
parser.add_argument("--out", required=True, help="status to write")
parser.add_argument("--folder", required=True, help="folder for the pattern batches")
parser.add_argument("--budget", type=int, default=20000, help="solver conflicts for one fault")
parser.add_argument("--time-limit", type=int, default=1200, help="seconds before the rest are left untried")
parser.add_argument("--seed", type=int, default=1, help="seed of the random fill")
parser.add_argument("--nearest", type=int, default=8, help="observed nets tried first")
parser.add_argument("--known", required=True, help="whether each fault site held a known value under random patterns")
parser.add_argument("--part", type=int, default=0, help="share of the faults taken by this run")
parser.add_argument("--parts", type=int, default=1, help="runs sharing the faults")
parser.add_argument("--largest-cone", type=int, default=20000, help="gates of a cone worth a proof")
parser.add_argument("--skip", nargs="*", default=[], help="status files whose detected faults are not targeted")
arguments = parser.parse_args()
start = time.time()
fill = random.Random(arguments.seed)
sources_of_run = {}


def fail(text):
    print(f"fault-topoff: {text}")
    print("fault-topoff: FAIL")
    sys.exit(1)


# Read the model in the order the simulator reads it
gates, faults, free, known, pinned = [], [], [], {}, {}
for line in Path(arguments.model).read_text().splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "pi":
        if words[2] == "R":
            free.append(int(words[1]))
        else:
            known[int(words[1])] = int(words[2])
    elif words[0] == "x":
        known[int(words[1])] = None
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


class Encoder:
    """Three-valued circuit in two rails: (one, zero), both false for unknown."""

    def __init__(self):
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])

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

    def gate(self, program, rails):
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
                one = self.disjunction([self.conjunction([c[0], a[0]]), self.conjunction([c[1], b[0]]),
                                        self.conjunction([a[0], b[0]])])
                zero = self.disjunction([self.conjunction([c[0], a[1]]), self.conjunction([c[1], b[1]]),
                                         self.conjunction([a[1], b[1]])])
                stack.append((one, zero))
            else:
                b, a = stack.pop(), stack.pop()
                if operation == "AND":
                    stack.append((self.conjunction([a[0], b[0]]), self.disjunction([a[1], b[1]])))
                elif operation == "OR":
                    stack.append((self.disjunction([a[0], b[0]]), self.conjunction([a[1], b[1]])))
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


def care_sources(fault_index, point, good_value, faulty_value, stuck_value):
    """Free inputs that the detection at point needs, justified back through the good and faulty circuits."""
    branch, site, position = faults[fault_index]
    care, seen = set(), set()
    stack = [(point, False), (point, True)]
    while stack:
        net, in_fault = stack.pop()
        if (net, in_fault) in seen:
            continue
        seen.add((net, in_fault))
        if in_fault and net not in faulty_value:
            in_fault = False
        if in_fault and not branch and net == site:
            continue
        if net not in driver:
            if net in sources_of_run:
                care.add(net)
            continue
        _, cell, ins, program = gates[driver[net]]
        values = [faulty_value.get(n, good_value.get(n)) if in_fault else good_value.get(n) for n in ins]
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


def fanin_gates(nets):
    needed, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            needed.add(driver[net])
            stack.extend(gates[driver[net]][2])
    return needed


def encode_good(encoder, needed):
    true = encoder.true
    good, sources = {}, {}
    for index in sorted(needed, key=level.get):
        out, _, ins, program = gates[index]
        for net in ins:
            if net not in good and net not in driver:
                if net in known:
                    good[net] = {0: (-true, true), 1: (true, -true), None: (-true, -true)}[known[net]]
                else:
                    variable = encoder.new()
                    sources[net] = variable
                    good[net] = (variable, -variable)
        good[out] = encoder.gate(program, [good[net] for net in ins])
    return good, sources


# A site whose value is unknown under every pattern cannot show its fault, as three-valued logic is monotonic
always_unknown = {}


def never_known(net):
    if net not in always_unknown:
        if net not in driver:
            always_unknown[net] = known.get(net, 0) is None
        else:
            encoder = Encoder()
            good, _ = encode_good(encoder, fanin_gates([net]))
            encoder.clauses.append([good[net][0], good[net][1]])
            with Solver(name="glucose4", bootstrap_with=encoder.clauses) as solver:
                solver.conf_budget(arguments.budget)
                always_unknown[net] = solver.solve_limited() is False
    return always_unknown[net]


def target(fault_index, value):
    """Return a pattern that detects the fault and its cube, 'R' when none exists, or 'A' past the budget."""
    branch, site, _ = faults[fault_index]
    if not site_known[2 * fault_index] and never_known(site_net(fault_index)):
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
    result = encode_and_solve(fault_index, value, reached, points[:arguments.nearest])
    if result != "R" or len(points) <= arguments.nearest:
        return result
    if len(reached) > arguments.largest_cone:
        return "A"
    return encode_and_solve(fault_index, value, reached, points)


def encode_and_solve(fault_index, value, reached, points):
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
    needed = fanin_gates([net for index in cone for net in gates[index][2]] + ([] if branch else [site])) | cone

    # Encode the good circuit, then the faulty cone beside it
    encoder = Encoder()
    true = encoder.true
    good, sources = encode_good(encoder, needed)
    faulty = {}
    stuck_rails = (stuck[0] * true, stuck[1] * true)
    if not branch:
        faulty[site] = stuck_rails
    for index in sorted(cone, key=level.get):
        out, cell, ins, program = gates[index]
        rails = [faulty.get(net, good[net]) for net in ins]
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

    with Solver(name="glucose4", bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(arguments.budget)
        result = solver.solve_limited()
        if result is None:
            return "A"
        if not result:
            return "R"
        assignment = set(literal for literal in solver.get_model() if literal > 0)

    # Read the solution's values, then keep only the inputs that the detection needs as the cube's care bits
    def value_of(rails):
        one = rails[0] in assignment if rails[0] > 0 else -rails[0] not in assignment
        zero = rails[1] in assignment if rails[1] > 0 else -rails[1] not in assignment
        return 1 if one else 0 if zero else None

    good_value = {net: value_of(rails) for net, rails in good.items()}
    faulty_value = {net: value_of(rails) for net, rails in faulty.items()}
    point = next(net for net in chosen if net in faulty_value and None not in (good_value.get(net), faulty_value[net])
                 and good_value[net] != faulty_value[net])
    global sources_of_run
    sources_of_run = sources
    care = care_sources(fault_index, point, good_value, faulty_value, value)
    pattern = "".join(("1" if sources[net] in assignment else "0") if net in sources else
                      pinned.get(net) or str(fill.getrandbits(1)) for net in free)
    cube = "".join(pinned[net] if net in pinned else
                   ("1" if sources[net] in assignment else "0") if net in care else "-" for net in free)
    return pattern, cube


# Target each fault left, simulating every 64 new patterns to drop the faults they also detect
folder = Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
current = folder / "status_0.txt"
current.write_text("".join(status) + "\n")
counts = defaultdict(int)
batch, batch_number, patterns = [], 0, 0
site_known = [flag == "1" for flag in Path(arguments.known).read_text().strip()]
queue = [index for index, result in enumerate(status) if result == "U"]
for path in arguments.skip:
    done = Path(path).read_text().strip()
    if len(done) != len(status):
        fail(f"{path} holds {len(done)} results for {len(status)} faults")
    queue = [index for index in queue if done[index] != "D"]
queue = sorted(queue, key=lambda index: site_known[index])[arguments.part::arguments.parts]
print(f"fault-topoff: {len(queue)} faults left by the random patterns in part {arguments.part} of {arguments.parts}")
position = 0
while position < len(queue) or batch:
    timed_out = time.time() - start > arguments.time_limit
    if position < len(queue) and not timed_out and len(batch) < 64:
        index = queue[position]
        position += 1
        if status[index] != "U":
            continue
        result = target(index // 2, index % 2)
        if result in ("R", "A"):
            status[index] = result
            counts[result] += 1
        else:
            batch.append((index,) + result)
        continue
    if batch:
        # Simulate the batch and read back which faults it detected
        batch_number += 1
        current.write_text("".join(status) + "\n")
        applied = folder / f"patterns_{batch_number}.txt"
        applied.write_text("".join(pattern + "\n" for _, pattern, _ in batch))
        (folder / f"cubes_{batch_number}.txt").write_text("".join(f"{index} {cube}\n" for index, _, cube in batch))
        following = folder / f"status_{batch_number}.txt"
        run = subprocess.run([arguments.simulator, "--model", arguments.model, "--earlier", str(current),
                              "--status", str(following), "--apply", str(applied)], capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"the simulator failed on batch {batch_number}: {run.stdout[-500:]}")
        status = list(following.read_text().strip())
        missed = [index for index, _, _ in batch if status[index] != "D"]
        if missed:
            fail(f"{len(missed)} targeted faults were not detected by their own patterns in batch {batch_number}")
        patterns += len(batch)
        current = following
        batch = []
        if batch_number % 10 == 0:
            left = sum(1 for index in queue if status[index] == "U")
            print(f"fault-topoff: {patterns} patterns, {counts['R']} untestable, {counts['A']} aborted, "
                  f"{left} left, {time.time() - start:.0f} s", flush=True)
        continue
    if timed_out:
        break

Path(arguments.out).write_text("".join(status) + "\n")
left = sum(1 for index in queue if status[index] == "U")
print(f"fault-topoff: {patterns} patterns, {counts['R']} faults proved untestable, {counts['A']} aborted past "
      f"{arguments.budget} conflicts, {left} untried at the limit of {arguments.time_limit} s, "
      f"{time.time() - start:.0f} s")
