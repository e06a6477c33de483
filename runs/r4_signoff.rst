Run r4: whole sign-off
======================

Commit 5ca848a, ``make layout`` (four threads, 3 min 41 s) and then the
sign-off command on its GDS with eight cores, 58 min. Its figures are in
``runs/signoff.csv``.

The fixes since r3 came from r3's own sign-off run, which failed:

* ``port_buffers`` on three ports whose buffers timing repair had merged
  into logic: every signal port now gets a buffer of its own (370);
* ``slew`` on 15 pins (351 ps against 320): slew and load are now repaired
  with margins of 15% and 10%;
* ``rule/V6.S.1-2-3`` with 23,225 markers in the grid's via arrays: the
  M6 to M8 stack now has a cut pitch of 0.34 by 0.08 um;
* ``unread_input`` on the 18 register-port bits that no register holds:
  listed under ``[[allow]]`` with the reason.

Verdict::

    SIGNOFF FAIL replay_compressor (not signed off): 25 passed; failed: ir, drc,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines that failed::

    FAIL  drc          3 of 4 items passed, 2064 s
            fail rule/M7.W.2: 35 of 'Max. horizontal width of M7 : 640nm' at
            (133.62, 127.26) in replay_compressor ... and 32 more
    FAIL  ir           1 of 2 items passed, 2435 s
            fail drop/VSS: 3.2947 % (at most 3), 23.1 mV at
            g_encoders.u_encoder_1.u_cache.u_cache_copy_0.u_macro (78.047, 16.08)
    FAIL  electrical   11 of 13 items passed, 2532 s
            fail slew/func/SS: 6 pins over; worst load_slew18906/A 0.3921 ns
            (at most 0.32), u_clocking.u_gate_encoder_1.u_icg/SE 0.392 ns

================================ ============== ==============
figure                           r3 sign-off    r4 sign-off
================================ ============== ==============
setup slack, worst mode/corner   not reached    +51.8 ps
hold slack, worst                not reached    +7.3 ps
V6 spacing markers               23,225         0
M7 width markers                 35             35
slew, pins over                  15 (351 ps)    6 (392 ps)
ports without a buffer           3              0
IR drop, VSS                     3.25%          3.29%
IR drop, VDD                     2.93%          within 3%
power, workload                  not reached    84.8 mW
================================ ============== ==============

r3's sign-off run was stopped after its IR drop and RTL checks, because its
layout files were rebuilt under it; its last checks (routing, clocks, SDC)
did not run. Every other check of r4 passed, among them gate-level
simulation from random starts, mutants, equivalence with the RTL, LVS,
crossings, slack in both modes at every corner, and the goals.

Diagnosis of what is left, for the next layout:

* M7 width: the grid's M6 and M8 straps both run horizontally, so the via
  stack between them leaves a full-length horizontal M7 landing 0.27 um
  wide under each M8 strap. Joining M8 to the vertical M5 straps instead
  keeps the landings small.
* IR drop: the worst points are the four 64x64 register files, 1 mW each
  in 8.4 x 28 um, whose M4 supply pins reach the grid only through the M5
  straps that cross them every 5.4 um. Denser straps over those macros are
  the next step. The sign-off configuration feeds VDD at 20 points while the
  final grid has 24 on the wider outline, so VDD's figure is conservative.
* Slew: six pins on a repair buffer and on the ``scan_en`` branch to a clock
  gate's test enable. The flow's own extraction saw none of them, so the ECO
  stage should repair with the sign-off command's parasitics.
