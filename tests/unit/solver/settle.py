import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import chain
import solver

import make_case

# edge from which the bench drives first_pass_done to 1
FIRST_PASS_EDGE = 130000

# first_pass_copy, 1,024 counts of stream_wait_count, S_SETTLE_WAIT and S_CAPTURE: first_pass_done is 1 in cycle
# 347,371, the settle point is cycle 348,396 and a waiting solve's capture_start is in cycle 348,398 (specification,
# Settle point)
FIRST_PASS_CYCLE = 347371
SETTLE_CYCLE = 348396
SETTLE_EDGES = 348398 - FIRST_PASS_CYCLE

# request, S_CAPTURE, capture_start
START_EDGES = 2

# under adapt_run, S_FINISH gives solver_problem its new value and S_CAPTURE raises capture_start
NEXT_EDGES = 1

# a restore ends the solve in the edge that takes it, and solver_busy falls after it
RESTORE_EDGES = 2

NONLINEAR_WAITING = make_case.ABORT | make_case.EARLY | solver.NONLINEAR

# the bench clears adapt_run a fixed time after the request, while the linear solve still waits
ADAPT_CLEARED = make_case.ADAPT | make_case.EARLY

# solves as the bench runs them, and as the model gives their events: a restored solve adds none, and an adaptation
# cleared while it waits ends after its linear solve
CASES = {
    "settle": ([NONLINEAR_WAITING, make_case.ADAPT], [make_case.ADAPT]),
    "settle_single": ([solver.NONLINEAR, solver.LINEAR], [solver.NONLINEAR, solver.LINEAR]),
    "settle_cleared": ([ADAPT_CLEARED], [solver.LINEAR]),
}


def write(root):
    transmitted = make_case.transmitted_stream(1)
    feedback = make_case.amplifier(transmitted, 14.4, 0.15, 2)
    config = solver.Config(loop_delay=12)
    for name, (modes, solves) in CASES.items():
        directory = os.path.join(root, name)
        make_case.write_case(directory, transmitted, feedback, config, solves)
        with open(os.path.join(directory, "solves.hex"), "w") as handle:
            handle.write("".join("%02x\n" % mode for mode in modes) + "ff\n")
        with open(os.path.join(directory, "first_pass.txt"), "w") as handle:
            handle.write("%d\n" % FIRST_PASS_EDGE)


def read_timing(path):
    timing = {"captures": [], "requests": {}, "idle": {}, "restores": [], "adapt_off": [], "problem": []}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("timing "):
                continue
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if line.startswith("timing first_pass_done"):
                timing["first_pass"] = numbers[0]
            elif line.startswith("timing capture_start"):
                timing["captures"].append((numbers[1], numbers[0]))
            elif " requested " in line:
                timing["requests"][numbers[0]] = numbers[-1]
            elif " idle " in line:
                timing["idle"][numbers[0]] = numbers[1:]
            elif line.startswith("timing restore"):
                timing["restores"].append(numbers)
            elif line.startswith("timing adapt_run"):
                timing["adapt_off"].append(numbers[-1])
            elif line.startswith("timing solver_problem"):
                timing["problem"].append(numbers[-1])
    return timing


class Solve:
    """Edges and counts of one solve of a case: captures by problem, solver_problem rising, and what it wrote."""

    def __init__(self, timing, number):
        self.requested = timing["requests"][number]
        self.idle = timing["idle"][number][0]
        self.captures, self.fir_writes, self.table_writes, self.flag_pulses, self.swaps = timing["idle"][number][1:]
        taken = [(edge, select) for edge, select in timing["captures"] if self.requested <= edge <= self.idle]
        self.linear = [edge for edge, select in taken if select == solver.LINEAR]
        self.nonlinear = [edge for edge, select in taken if select == solver.NONLINEAR]
        self.began = [edge for edge in timing["problem"] if self.requested < edge < self.idle]
        self.cleared = [edge for edge in timing["adapt_off"] if self.requested < edge <= self.idle]

    def counts(self):
        return (f"{self.captures} captures, {self.fir_writes} FIR writes, {self.table_writes} table writes, "
                f"{self.flag_pulses} flag pulses, {self.swaps} swaps")


def check_restore_then_adaptation(timing, first_pass, settled, report):
    # a restore ends a waiting nonlinear solve with nothing written
    waiting = Solve(timing, 0)
    restore = timing["restores"][0] if timing["restores"] else None
    good = (restore is not None and restore[0] < first_pass and restore[1:] == [1, 1]
            and waiting.idle <= restore[0] + RESTORE_EDGES and waiting.captures == 0 and waiting.fir_writes == 0
            and waiting.table_writes == 0 and waiting.flag_pulses == 0 and waiting.swaps == 0)
    report("restore while waiting", good,
           f"nonlinear solve requested at edge {waiting.requested}, restore at edge "
           f"{'none' if restore is None else restore[0]}, solver_busy and solver_problem before it "
           f"{'none' if restore is None else restore[1:]}, idle at edge {waiting.idle}, {waiting.counts()}")

    # adaptation from before the first pass is over: the linear solve waits, the nonlinear one follows it at once
    adaptation = Solve(timing, 1)
    good = (adaptation.requested < first_pass and len(adaptation.linear) == 2 and adaptation.linear[0] == settled
            and not (adaptation.began and adaptation.began[0] < adaptation.linear[-1]))
    report("linear solve of an adaptation waits for the settle point", good,
           f"requested at edge {adaptation.requested}, linear captures at edges {adaptation.linear}")

    began = adaptation.began[0] if adaptation.began else None
    good = (began is not None and bool(adaptation.linear) and began > adaptation.linear[-1]
            and len(adaptation.nonlinear) == 2 and adaptation.nonlinear[0] == began + NEXT_EDGES
            and adaptation.fir_writes > 0 and adaptation.table_writes > 0 and adaptation.flag_pulses == 0
            and adaptation.swaps == 2)
    report("nonlinear solve follows without a wait", good,
           f"problem 1 from edge {began}, nonlinear captures at edges {adaptation.nonlinear}, {adaptation.counts()}, "
           f"idle at edge {adaptation.idle}")

    # the bench clears adapt_run once the nonlinear solve has begun, which is after the settle point
    good = (len(adaptation.cleared) == 1 and began is not None and settled < began <= adaptation.cleared[0]
            and bool(adaptation.nonlinear) and adaptation.cleared[0] <= adaptation.nonlinear[-1]
            and adaptation.captures == 4 and adaptation.swaps == 2)
    report("adapt_run cleared while the nonlinear solve runs", good,
           f"adapt_run 0 from edge {adaptation.cleared[0] if adaptation.cleared else 'none'}, "
           f"{adaptation.captures} captures and {adaptation.swaps} swaps in all")


def check_single_solves(timing, first_pass, settled, report):
    nonlinear = Solve(timing, 0)
    good = (bool(nonlinear.began) and nonlinear.began[0] < first_pass and nonlinear.nonlinear[:1] == [settled]
            and len(nonlinear.nonlinear) == 2 and not nonlinear.linear and nonlinear.table_writes > 0
            and nonlinear.flag_pulses == 0 and nonlinear.swaps == 1)
    report("nonlinear solve waits for the settle point", good,
           f"requested at edge {nonlinear.requested}, problem 1 from edge "
           f"{nonlinear.began[0] if nonlinear.began else 'none'}, captures at edges {nonlinear.nonlinear}, "
           f"{nonlinear.counts()}")

    linear = Solve(timing, 1)
    good = (linear.requested > settled and len(linear.linear) == 2
            and linear.linear[0] == linear.requested + START_EDGES and linear.fir_writes > 0
            and linear.flag_pulses == 0 and linear.swaps == 1)
    report("linear solve after the settle point starts at once", good,
           f"requested at edge {linear.requested}, captures at edges {linear.linear}, {linear.counts()}")


def check_cleared_adaptation(timing, first_pass, settled, report):
    adaptation = Solve(timing, 0)
    cleared = adaptation.cleared[0] if adaptation.cleared else None
    good = (len(adaptation.cleared) == 1 and cleared is not None and adaptation.requested < cleared < first_pass
            and adaptation.linear[:1] == [settled] and len(adaptation.linear) == 2 and not adaptation.nonlinear
            and not adaptation.began and adaptation.fir_writes > 0 and adaptation.table_writes == 0
            and adaptation.flag_pulses == 0 and adaptation.swaps == 1)
    report("adapt_run cleared while waiting", good,
           f"adaptation requested at edge {adaptation.requested}, adapt_run 0 from edge {cleared}, linear captures "
           f"at edges {adaptation.linear}, nonlinear captures at edges {adaptation.nonlinear}, {adaptation.counts()}")


CHECKS = {
    "settle": check_restore_then_adaptation,
    "settle_single": check_single_solves,
    "settle_cleared": check_cleared_adaptation,
}


def check(root):
    failures = 0

    def report(name, good, text):
        nonlocal failures
        failures += not good
        print(f"settle: {name}: {text}, {'as' if good else 'NOT as'} wanted")

    for name, (modes, _) in CASES.items():
        path = os.path.join(root, name, "simulation.log")
        if not os.path.exists(path):
            report(name, False, "no simulation log")
            continue
        timing = read_timing(path)
        if len(timing["requests"]) != len(modes) or len(timing["idle"]) != len(modes):
            report(name, False, "the simulation log lacks the edges of a solve")
            continue
        if "first_pass" not in timing:
            report(name, False, f"first_pass_done never rose, so every solve ended before edge {FIRST_PASS_EDGE}")
            continue
        first_pass = timing["first_pass"]
        settled = first_pass + SETTLE_EDGES
        print(f"settle: {name}: first_pass_done 1 from edge {first_pass}, a waiting solve due to capture at edge "
              f"{settled}")
        CHECKS[name](timing, first_pass, settled, report)

    # the model's closed loop holds its captures to the same point
    model_settle = chain.settle_cycle() if hasattr(chain, "settle_cycle") else None
    report("model settle point", model_settle == SETTLE_CYCLE,
           f"chain.settle_cycle() {'missing' if model_settle is None else model_settle}, the specification's settle "
           f"point {SETTLE_CYCLE}")

    print("PASS settle" if failures == 0 else "FAIL settle: %d checks missed" % failures)
    return int(failures > 0)


if __name__ == "__main__":
    if sys.argv[1] == "write":
        write(sys.argv[2])
        sys.exit(0)
    sys.exit(check(sys.argv[1]))
