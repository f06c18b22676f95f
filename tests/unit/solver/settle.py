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
# 347,371, the settle point is cycle 348,396 and the waiting solve's capture_start is in cycle 348,398 (specification,
# Settle point)
FIRST_PASS_CYCLE = 347371
SETTLE_CYCLE = 348396
SETTLE_EDGES = 348398 - FIRST_PASS_CYCLE

# request, S_CAPTURE, capture_start
START_EDGES = 2

# a restore ends the solve in the edge that takes it, and solver_busy falls after it
RESTORE_EDGES = 2

NONLINEAR_WAITING = make_case.ABORT | make_case.EARLY | solver.NONLINEAR


def write(root):
    """A nonlinear solve restored while it waits, then adaptation from before the first pass is over.

    The restore lands before the stream settles, so that solve takes no capture
    and adds no event, and the expected events are those of the adaptation.
    """
    directory = os.path.join(root, "settle")
    transmitted = make_case.transmitted_stream(1)
    feedback = make_case.amplifier(transmitted, 14.4, 0.15, 2)
    config = solver.Config(loop_delay=12)
    make_case.write_case(directory, transmitted, feedback, config, [make_case.ADAPT])
    with open(os.path.join(directory, "solves.hex"), "w") as handle:
        handle.write("%02x\n%02x\nff\n" % (NONLINEAR_WAITING, make_case.ADAPT))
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


def check(directory):
    path = os.path.join(directory, "simulation.log")
    if not os.path.exists(path):
        print("FAIL settle: no simulation log")
        return 1
    timing = read_timing(path)
    if "first_pass" not in timing or len(timing["requests"]) != 2 or len(timing["idle"]) != 2:
        print("FAIL settle: the simulation log lacks the edges of the wait or of a solve")
        return 1
    first_pass = timing["first_pass"]
    settled = first_pass + SETTLE_EDGES
    print(f"settle: first_pass_done 1 from edge {first_pass}, a waiting nonlinear solve due to capture at edge "
          f"{settled}")
    failures = 0

    def report(name, good, text):
        nonlocal failures
        failures += not good
        print(f"settle: {name}: {text}, {'as' if good else 'NOT as'} wanted")

    # a restore ends a waiting solve with nothing written
    requested = timing["requests"][0]
    idle, counts = timing["idle"][0][0], timing["idle"][0][1:]
    restore = timing["restores"][0] if timing["restores"] else None
    good = (restore is not None and restore[0] < first_pass and restore[1:] == [1, 1]
            and idle <= restore[0] + RESTORE_EDGES and counts == [0, 0, 0, 0, 0])
    report("restore while waiting", good,
           f"nonlinear solve requested at edge {requested}, restore at edge "
           f"{'none' if restore is None else restore[0]}, solver_busy and solver_problem before it "
           f"{'none' if restore is None else restore[1:]}, idle at edge {idle}, captures, FIR writes, table writes, "
           f"flag pulses and swaps {counts}")

    # adaptation: the linear solve starts at once, the nonlinear one waits and is let go by the clear of adapt_run
    requested = timing["requests"][1]
    idle, counts = timing["idle"][1][0], timing["idle"][1][1:]
    captures = [(edge, select) for edge, select in timing["captures"] if requested <= edge <= idle]
    linear = [edge for edge, select in captures if select == solver.LINEAR]
    nonlinear = [edge for edge, select in captures if select == solver.NONLINEAR]
    good = len(linear) == 2 and linear[0] == requested + START_EDGES and linear[-1] < first_pass
    report("linear solve before the settle point", good,
           f"requested at edge {requested}, captures at edges {linear}")

    began = [edge for edge in timing["problem"] if requested < edge < idle]
    good = (len(nonlinear) == 2 and bool(began) and began[0] < first_pass and nonlinear[0] == settled
            and counts[2] > 0 and counts[4] == 2 and counts[3] == 0)
    report("nonlinear solve waits for the settle point", good,
           f"problem 1 from edge {began[0] if began else 'none'}, captures at edges {nonlinear}, "
           f"{counts[2]} table writes, {counts[3]} flag pulses, {counts[4]} swaps with the linear one, idle at edge "
           f"{idle}")

    cleared = timing["adapt_off"]
    good = len(cleared) == 1 and bool(began) and began[0] <= cleared[0] < settled
    report("adapt_run cleared while waiting", good, f"adapt_run 0 from edge {cleared[0] if cleared else 'none'}")

    # the model's closed loop holds its nonlinear captures to the same point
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
