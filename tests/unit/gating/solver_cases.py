#!/usr/bin/env python3
"""Writes the solver cases of the gating test, from the streams and settings of tests/unit/solver.

Usage: solver_cases.py FOLDER
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'solver'))
import make_case  # noqa: E402
import solver  # noqa: E402


def main():
    root = sys.argv[1]
    transmitted = make_case.transmitted_stream(1)
    feedback = make_case.amplifier(transmitted, 14.4, 0.15, 2)
    config = solver.Config(loop_delay=12)

    # aborted and full linear solves, refusals, a bad capture, and a nonlinear solve through its swap
    make_case.write_case(os.path.join(root, 'restore'), transmitted, feedback, config,
                         [make_case.ABORT | solver.LINEAR, make_case.ABORT | make_case.EARLY | solver.LINEAR,
                          solver.LINEAR])
    make_case.write_case(os.path.join(root, 'noise'), transmitted, make_case.noise_feedback(3), config,
                         [solver.NONLINEAR, solver.LINEAR])
    make_case.write_case(os.path.join(root, 'bad'), transmitted, feedback, config, [solver.LINEAR], bad_captures=(1,))
    make_case.write_case(os.path.join(root, 'nonlinear'), transmitted, feedback, config, [solver.NONLINEAR])
    return 0


if __name__ == '__main__':
    sys.exit(main())
