Run r10: release 1.1 from a clean clone
=======================================

Commit c8e6e1e was cloned into an empty folder with the locked files beside
it, and ``make signoff`` ran there at four threads with an empty ``HOME``.
It rebuilt release 1.0's layout from the frozen RTL and scripts in about 8
minutes, and ``make check-release`` found run r8's digests::

    build/replay_compressor/6_final.def: OK
    build/replay_compressor/6_final.v: OK

ECO 1 followed (about 9 minutes), and its final DEF and netlist came out the
same files as run r9's (``d2e741a2...`` and ``4f3d572a...``), so
``check-eco-frozen`` found the committed exceptions to be the ECO's::

    frozen exceptions: signoff/replay_compressor_eco1.frozen.toml holds the ECO's 331 removed and added cells

The sign-off command then ran on ``replay_compressor_eco1`` (``-j 4``, 77
minutes, with a CI run beside it for its first 15)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 535 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS replay_compressor_eco1: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Its figures equal run r9's: setup +44.7 ps, hold +12.3 ps, power 84.8 mW,
IR drop 1.69%, cells added 552, removed 330, resized and moved 0, nets
rerouted 1,441, coverage 98.3% and 97.1%, mutants 27 of 30 and 18 of 20.
The record it wrote to ``runs/signoff.csv`` is the committed one.

The project's own checks then ran on the ECO's final layout, and every one
passed; ``make signoff`` ended with exit 0 after 108 minutes::

    own figure-wake                  PASS
    own figure-scan                  PASS
    own figure-xcheck                PASS
    own figure-trunk                 PASS
    own figure-power                 PASS
    own test-figure-wake             PASS
    own test-figure-wake-root-enable PASS
    own test-figure-scan             PASS
    own test-figure-xcheck           PASS
    own test-figure-trunk            PASS
    own floorplan                    PASS
    own design-figures               PASS
    own slew                         PASS
    own eco-equiv                    PASS

Wake 4 cycles, 16 of 16 chains intact, idle-to-load 4.55%, root gate 8.2
ps, region gates 112.8 to 126.5 ps, leaves 309.4 to 335.6 ps with 26.1 ps
of skew, SLVT 2.2%, 99.48% of core flops behind the root gate, and the
ECO's final netlist EQUIVALENT to the patched RTL, the same as in run r9.

The release bars (``signoff run --release``, ``-j 6``) then ran on the ECO's
configuration in the same clone, beside the own checks, and took 55
minutes::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS replay_compressor_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Release 1.1 is commit c8e6e1e, with nothing open. Not run in the clone: the
hand-off, which ran on r9's layout, the same file (record "Run r9: hand-off
reports"), and release 1.0's whole configuration, whose function groups ran
in run b4.
