Mutant survivors and the late selection
=======================================

Run r4's mutant record caught 26 of 30 mutants over all modules and 18 of 20
in control logic, which passes the first bar with no mutant to spare. Of its
six survivors, we looked for an effect of each at the ports, the registers
and the clock gates.

The first answer was a check in the testbench that every core clock gate
stays closed through the workload's idle stretch, with a probe bound to the
clock gate cells. It failed on copies of the RTL with survivor 12 (the root
enable stuck open) or 24 (the status change compare) written in by hand, and
it skipped the flattened netlists of gate simulation with a note. The
sign-off's design check refused it::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/replay_compressor_tb.sv:1536 bind ICGx1_ASAP7_75t_R

The probe was taken out again. The wake check of our own already waits for
every core gate to close with ``clk_pix`` stopped, and it fails on both
copies::

    ERROR: tb/wake_tb.sv:80: after the frames: the core clock gates are still open after 100 us
    ERROR: tb/wake_tb.sv:80: before wake 2: the core clock gates are still open after 100 us

Survivor 24 also shows at the register port. It sends a snapshot again and
again while ``list_pending`` is low, so after a register reset the status
registers are refreshed at once, where the specification keeps their reset
values until the snapshot that follows the configuration transfer.
``reset_cfg`` now has a second register reset in its last blanking, after a
frame that leaves no list. On the RTL the first read is acknowledged 3
``clk_cfg`` cycles after the register side leaves its reset, and the
refreshing snapshot is taken 5 cycles after it, in each of three seeds
traced. The check passed in 24 seeds on the RTL and failed in all 24 with
the mutant::

    first access after a quiet register reset: register 0x03c reads 0x00000004, expected 0x00000000

Survivors 22, 26, 101 and 109 of r4 change nothing at the ports (see the
verification plan, section "Mutants"). In the same commit every expected
word now carries the frame that codes its list, and a packet that arrives
before that frame fails. It was seen to fail on a copy of the
``grant_change`` case that gave list 2 to frame 3.

Commit 6aaef22, ``signoff run signoff/replay_compressor.toml --only
lock,design,bench,coverage,mutants -j 4``, took 12.5 minutes (mutants
746 s)::

    PASS  bench        18 of 18 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 746 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

================================== =========== ===========
figure                             r4          b3
================================== =========== ===========
all modules, caught of 30          26          27
all modules, needed                26          26
control logic, caught of 20        18          18
control logic, needed              14          14
lines covered                      98.086%     98.086%
branches covered                   96.878%     96.878%
================================== =========== ===========

The control draw differs from r4's in one mutant: a case match of the
group former's row width (caught in r4) gave way to an inverted request
level in the pixel side's configuration end, which ``reset_pix`` catches.
The survivors of r4's control draw numbered 101 and 109 are 102 and 110 in
b3's record.

The late selection
------------------

The next commit, 721d269, ends ``grant_change`` with a blanking of 61
``clk_pix`` cycles (128 ns) between the last kept word of frame 4 and the
first word of frame 5, and the model codes the list selected after frame 4
in frame 6. A trace of the scheduler's phases on the RTL, not committed,
showed the core read frame 5's first word during the redo, 115 core cycles
after the last kept word, and the selection end at 321 cycles. Frame 5 then
codes nothing, as specified, but frame 6 codes nothing either::

    half 0: 128 packets missing from packet 320, header 10400000002024806400000000000000
    half 1: 64 packets missing from packet 320, header 10480000002024806400000000000000

With a scratch change to the scheduler that skips frame 5's selection while
the late list waits, not committed, the case passed, with every packet as
the model gives it. The run stands in the sign-off's open items. Coverage
and mutants need every run to pass, so on 721d269 they stop at it::

    OPEN  bench        17 of 18 items passed, 42 s
    OPEN  coverage     1 of 2 items passed, 49 s
            error run: run test=grant_change of replay_compressor_tb does not pass
    OPEN  mutants      0 of 1 items passed, 100 s
            error run: with no mutant on, run test=grant_change of replay_compressor_tb
            does not pass on the RTL as Yosys reads it

The figures above are therefore the last that coverage and the mutant check
give until the scheduler keeps a late list.

What else ran
-------------

The sign-off's gate simulation was not run, since this tree has no layout.
We ran the testbench in Verilator on r4's flattened netlists instead: all
twelve runs on the synthesized netlist from one random start, and
``workload``, ``reset_cfg`` and ``grant_change`` on both netlists from all
ones and from another random start. Every run passed but ``grant_change``,
which fails as on the RTL. ``workload`` and ``reset_cfg`` also passed on the
RTL in the simulator that the power check uses. The twelve runs took 17.4 s one after
another before these commits and 18.0 s after, most of the difference in the
three frames added to ``grant_change``. The power, trunk, scan and four-state
checks were not rerun.
