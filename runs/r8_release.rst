Run r8: release run from a clean clone
======================================

Commit 23c63f6, cloned into an empty folder with no build and an empty
``HOME``, then ``make signoff`` once: the layout (four threads), the sign-off
command (four cores, with ``--record``) and the project's own checks, 78 min
in all. The layout came out the same file as run r7's (equal digests of the
synthesized netlist and of the final DEF), so the two runs judge one layout.

Verdict of ``make signoff``::

    SIGNOFF PASS replay_compressor: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The lock check had no locked limits beside the
clone to compare with, and so did not apply. The release bars then ran on
the same build with the locked limits placed beside the clone
(``signoff run --release``); their verdict is under "Release bars" below.

Own checks on the same layout, all passing::

    own figure-wake            PASS      wake max 4, 48 wakes from closed gates
    own figure-scan            PASS      16 of 16 chains intact
    own figure-xcheck          PASS
    own figure-trunk           PASS      root 8.2 ps, gates 112.8 to 126.5 ps,
                                         leaves 309.4 to 335.1 ps, skew 25.7 ps
    own figure-power           PASS      idle to load 4.54% (limit 15%)
    floorplan check            99 ok, no miss
    layout figures             SLVT 2.1%, 99.48% of core flops behind the root gate

``make handoff`` on the same layout then wrote every view and passed its
views check and reports in 13 minutes; the excerpts are in "Run r8:
hand-off reports".

================================ ============== ==============
figure                           r4 sign-off    r8 sign-off
================================ ============== ==============
setup slack, worst mode/corner   +51.8 ps       +52.2 ps
hold slack, worst (FF)           +7.3 ps        +12.3 ps
DRC markers beyond stock blocks  35             0
slew, pins over 320 ps           6 (392 ps)     0
IR drop, worst rail              3.29% (VSS)    1.69%
power, workload (TT)             84.8 mW        84.8 mW
cells placed                     108,143        108,084
clock skew, sign-off             not recorded   24.5 ps
mutants, all / control           26/30, 18/20   27/30, 18/20
coverage, lines / branches       98% / 97%      98.1% / 96.9%
================================ ============== ==============

Release bars
------------

``signoff run signoff/replay_compressor.toml --release -j 6`` on the same
build, with the locked limits beside the clone, 52 min::

    SIGNOFF PASS replay_compressor: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

With the locked limits present, the lock check passed (2 of 2) and the
record check found every main figure within 2% of ``runs/signoff.csv`` as
the first run had written it (17 of 17). Its notes name the three mutants
that survive (the root enable term stuck at 1, the pixel side's
configuration acknowledge, one inverted CRC bit; the verification plan gives
each its disposition) and the 21 of 61,846 compare points of the RTL check
that rest on 20,000 random cycles instead of a proof.

Not checked by this run: the memories' timing and power rest on their
typical views and the stated macro power; the rule deck ran on 108 of the
die's 540 windows, as the sign-off command draws them; current density is
not judged.
