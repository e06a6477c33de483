Run r7: whole sign-off of the closed layout
===========================================

Commit 1b111d9, ``make layout`` (four threads, 7 min 21 s) and then the
sign-off command on its GDS with six cores, 42 min. It is the first whole
run on a layout with all of r4's misses fixed at their causes: the grid of
run r5, the slew stage and scan-enable tree of run r6, hold repaired to
15 ps, the late list kept (d91b915) and the narrowed crossing bounds.

An earlier start on the same layout stopped in the netlist read, because the
scan-enable tree named each buffer and its output net alike::

    ERROR: Cannot add cell `\scan_en_branch_1_0' because a signal with the
    same name was already created

The buffers are now named apart from their nets (1b111d9).

Verdict::

    SIGNOFF FAIL replay_compressor (not signed off): 27 passed; failed:
    exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is of the run, not of the design::

    fail paths: 6 of 15 exceptions match no path in any mode: set_max_delay
    at constraints/replay_compressor.sdc:200 ...

A comment line was added to the SDC while the run went on, so the timing
sessions that started later read every exception of the three crossing and
reset loops one line further down. The check keys an exception by its line
and counted the six lines that the later sessions did not see. On one SDC
the same constraints give 9 exceptions, all matched (the constraints'
timing run on r4's layout, and run r8 on this layout). We keep files that a
run reads unchanged until it ends.

================================ ============== ==============
figure                           r4 sign-off    r7 sign-off
================================ ============== ==============
setup slack, worst mode/corner   +51.8 ps       +52.2 ps
hold slack, worst                +7.3 ps        +12.3 ps
DRC markers beyond stock blocks  35             0
slew, pins over 320 ps           6 (392 ps)     0
IR drop, worst rail              3.29% (VSS)    1.69%
power, workload                  84.8 mW        84.8 mW
cells placed                     108,143        108,084
mutants caught, all / control    26/30, 18/20   27/30, 18/20
coverage, lines / branches       98% / 97%      98.1% / 96.9%
clock skew (sign-off)            not recorded   24.5 ps
================================ ============== ==============

Run r8 repeats the whole sign-off from a clean clone with its own build; its
layout is the same file as r7's (equal digests of the DEF and the
synthesized netlist).
