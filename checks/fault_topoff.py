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
parser.add_argument("--skip", nargs="*", default=[], help="status files whose detected faults are not targeted")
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


def target(fault_index, value, budget, fill):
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
    result = encode_and_solve(fault_index, value, reached, points[:arguments.nearest], budget, fill)
    if result != "R" or len(points) <= arguments.nearest:
        return result
    if len(reached) > arguments.largest_cone:
        return "A"
    return encode_and_solve(fault_index, value, reached, points, budget, fill)


def encode_and_solve(fault_index, value, reached, points, budget, fill):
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
    instance_size = max(instance_size, len(encoder.clauses))

    with Solver(name="glucose4", bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(budget)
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


# Prove untestable, without the solver, the faults whose site holds the stuck value under every pattern or whose
# every path to an observed net passes a gate that constants hold
constant = {net: known.get(net) for net in free}
constant.update(known)
for index in order:
    out, _, ins, program = gates[index]
    constant[out] = evaluate(program, [constant.get(net) for net in ins])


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


reaching = set(observed)
for index in reversed(order):
    out, _, ins, _ = gates[index]
    if out in reaching:
        for net in set(ins):
            if net not in reaching and not blocked(index, [place for place, n in enumerate(ins) if n == net]):
                reaching.add(net)


# Constants hold in the faulty circuit only while the site is unknown to them, so a site held at the other value
# is left to the solver
def held(fault_index, value):
    branch, site, position = faults[fault_index]
    if constant.get(site_net(fault_index)) is not None:
        return constant[site_net(fault_index)] == value
    if not branch:
        return site not in reaching
    return all(gates[index][0] not in reaching or blocked(index, [position]) for index in cell_gates[site])


# Target one fault in a solver process, with a random fill of its own, and leave it untried past the time limit
instance_size = 0


def solve(task):
    global instance_size
    index, budget = task
    if time.time() > deadline:
        return index, None, 0
    instance_size = 0
    fill = random.Random(arguments.seed * 1000003 + index)
    return index, target(index // 2, index % 2, budget, fill), instance_size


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
for index in queue:
    if held(index // 2, index % 2):
        status[index] = "R"
        counts["held"] += 1
queue = sorted((index for index in queue if status[index] == "U"), key=lambda index: site_known[index])
print(f"fault-topoff: {counts['held']} faults proved untestable by constants, {len(queue)} for the solver, "
      f"{time.time() - start:.0f} s", flush=True)
current.write_text("".join(status) + "\n")

# Solve the faults in rounds across the processes, then simulate the round's patterns to drop every fault they
# detect. A round is a fixed run of the queue and each fault has its own fill, so the result does not depend on
# which process ends first.
batch_number, patterns, sizes = 0, 0, {}
worker_pool = multiprocessing.get_context("fork").Pool(arguments.threads)


def run_round(tasks):
    global batch_number, patterns, current, status
    found = []
    for index, result, size in worker_pool.imap(solve, tasks):
        sizes[index] = max(size, sizes.get(index, 0))
        if result is None:
            continue
        if result in ("R", "A"):
            status[index] = result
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
                          "--status", str(following), "--apply", str(applied)], capture_output=True, text=True)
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


# Take every fault at the first budget, then the aborted ones at the second, smallest instances first
run_pass(queue, arguments.budget, "U", f"{arguments.budget} conflicts")
if arguments.retry_budget > arguments.budget:
    aborted = sorted((index for index in queue if status[index] == "A"), key=lambda index: (sizes[index], index))
    run_pass(aborted, arguments.retry_budget, "A", f"{len(aborted)} aborted at {arguments.budget}, retried at "
             f"{arguments.retry_budget} conflicts")
worker_pool.close()
worker_pool.join()

Path(arguments.out).write_text("".join(status) + "\n")
results = Counter(status[index] for index in queue)
last_budget = max(arguments.budget, arguments.retry_budget)
print(f"fault-topoff: {patterns} patterns, {results['R'] + counts['held']} faults proved untestable "
      f"({counts['held']} by constants), {results['A']} aborted past {last_budget} conflicts, {results['U']} untried at "
      f"the limit of {arguments.time_limit} s, {time.time() - start:.0f} s")
