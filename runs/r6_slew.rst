Run r6: slew in sign-off's timer and the scan-enable tree
=========================================================

Run r4's sign-off failed ``slew`` at the slow corner in both modes on six
pins, while the flow's own final report counted no slew violation::

    fail slew/func/SS: 6 pins over; worst load_slew18906/A 0.3921 ns
    (at most 0.32), u_clocking.u_gate_encoder_1.u_icg/SE 0.392 ns

Cause
-----

All six pins hang on one net, ``scan_en`` behind its port buffer: a
``BUFx2`` that repair had shrunk drove 39 fF over 140 um to three scan-enable
branch buffers, a repair buffer and three clock gates' test enables.

The parasitics were not the gap. Read into the layout's own timer, the flow's
extraction and sign-off's SPEF gave the same slews within 2% (load_slew18906/A
at 202.6 and 199.2 ps). The timers differ: the layout's timer reads slew from
the cell table at the driver's effective load (173.8 ps at the port buffer's
output), while sign-off's timer reads the driver's full waveform on the same
network (317.0 ps), and the loads inherit the difference (195 against 392 ps).
On long resistive nets the layout's timer sees about half the slew that
sign-off sees, so no margin on its own limits closes the gap reliably. The
repair commands also leave nets of ports under case analysis alone, and
``scan_en`` is held by case analysis in both modes.

Fix
---

* Slew is judged in sign-off's timer. After the ECO stage, the routed DEF is
  extracted as sign-off extracts it (the kit's cut resistances, the kit's
  rules, written and read back as SPEF) and timed at the slow corner; every
  net with a pin within 10% of the 320 ps limit is listed. A repair stage on
  the routed database makes a listed buffer or inverter at least twice as
  strong, puts a buffer behind any other driver, and routes the change
  incrementally. The final layout is checked the same way and the layout
  target fails on any pin over the limit.
* ``scan_en`` is a planned tree: leaves of at most 24 pins within 30 um
  (width plus height), branches of four, repeaters every 60 um from the port,
  the upper levels on M4 to M7, all kept from repair. It reaches every scan
  flop and every clock gate's test enable; the gates join their nearest leaf
  once the tree stage has moved them.

Figures
-------

The check was first run on r4's final DEF, where it lists exactly the six
pins that sign-off failed. The repair stage was then run on r4's ECO database
alone, and the new tree in a full layout of commit e994004 (four threads).

=================================== =========== ============== ============
figure (slow corner)                r4          r4 + repair    e994004
=================================== =========== ============== ============
pins over 320 ps, sign-off's timer  6           0              0
worst slew, sign-off's timer        392.1 ps    283.0 ps       235.3 ps
worst slew, layout's timer          195.6 ps    not read       not read
cells changed by the repair         none        2 sized        none listed
scan-enable leaves / levels         1,024 / 3   1,024 / 3      1,077 / 6
=================================== =========== ============== ============

The repair of r4 sized the port buffer to ``BUFx4`` and one branch buffer to
``BUFx8``. On the new tree nothing was listed, so the repair stage passed the
database on unchanged. The scan shift check passed on that layout's netlist
(16 of 16 chains). Sign-off's own electrical check on a layout with the new
tree is left to the next whole run.
