Run r11: power and cells of release 1.1
=======================================

Release 1.1's power and cell count were split by kind of cell before
anything in the layout changes. Nothing was rebuilt. We read the routed DEF
of ECO 1 (``build/eco1/6_final.def``) and the outputs of its sign-off run r9
(commit 4023a6b), whose layout run r10 rebuilt byte for byte from release
1.1 (commit c8e6e1e):

* ``power/instances.tsv``, the power of every leaf instance over the
  workload at TT
* ``activity/activity.tcl``, the transitions per second and static
  probability of every pin over the workload
* ``report.json`` for ``power_mw``, ``macro_power_mw`` and ``placed_cells``
* ``layout/final.v``, ``parasitics/FF.spef`` and ``SS.spef``, and the
  sign-off command's own copy of the sequential libraries
* the Liberty views of the three memory masters in the platform

Two scripts of our own made the tables. They ran in the working tree at
commit 5f0672d, whose SDC is release 1.1's unchanged::

    S=build/signoff/replay_compressor_eco1
    L=$FLOW_HOME/platforms/asap7/lib/NLDM
    python3 scripts/power_breakdown.py $S/power/instances.tsv build/eco1/6_final.def \
        $S/activity/activity.tcl fakeram_256x128=3.0 fakeram7_256x256=5.0 fakeregfile_64x64=1.0 \
        --report $S/report.json --liberty $L/fakeram_256x128.lib \
        --liberty $L/fakeram7_256x256.lib --liberty $L/fakeregfile_64x64.lib

    CORNER=FF NETLIST=$S/layout/final.v SPEF=$S/parasitics/FF.spef \
        SEQUENTIAL_LIB=$S/liberty$FLOW_HOME/platforms/asap7/lib/NLDM \
        sta -exit scripts/macro_hold.tcl

The second command ran once more with ``CORNER=SS`` and the slow SPEF, in a
session of its own. The power script takes 11 s, and each timer session
about 110 s and 2 GB.

Power by group
--------------

The groups add up to ``power_mw`` exactly, and the stated memory power (3.0
mW for each ``fakeram_256x128``, 5.0 mW for the ``fakeram7_256x256``, 1.0 mW
for each ``fakeregfile_64x64``) is its own row. The clock network matches
sign-off's ``clock_power_mw`` (8.412 mW) and the registers its
``sequential_power_mw`` (18.117 mW). The clock network is the clock gates,
the trunk, pad, leaf-pad and always-on buffers, the tree's ``clkbuf`` cells,
and any other buffer or inverter that drives a register, gate or memory
clock pin.

===================================== ======== ========= ======= ======= =====
group (mW, TT, workload)              internal switching leakage total   share
===================================== ======== ========= ======= ======= =====
clock network                         2.821    5.588     0.003   8.412   9.9%
registers                             17.734   0.377     0.007   18.117  21.4%
combinational logic                   0.741    1.206     0.033   1.980   2.3%
hold buffers                          0.105    0.051     0.001   0.157   0.2%
repair buffers                        0.201    1.414     0.009   1.623   1.9%
scan enable tree                      0.000    0.000     0.000   0.000   0.0%
4 register files                      16.676   0.006     0.516   17.198  20.3%
4 line buffers                        8.342    0.016     0.516   8.874   10.5%
``u_rate.u_queues.u_queue_memory``    2.068    0.011     0.129   2.208   2.6%
``u_signature.u_crc_memory``          2.081    0.000     0.129   2.210   2.6%
stated memory power                                              24.000  28.3%
sum                                   50.770   8.668     1.342   84.780
sign-off figures (``power_mw``)       50.770   8.668     1.342   84.780
===================================== ======== ========= ======= ======= =====

The script prints each of the ten memories on a row of its own, and the
rows above add them up by kind (the register files lie within 4.298 to 4.302
mW and the line buffers within 2.216 to 2.221 mW). With the stated power the
memories add up to 54.489 mW, sign-off's ``macro_power_mw``.

Cells by kind
-------------

``placed_cells`` counts every DEF component except the fill cells (696,074
``FILLER`` and ``FILLERxp5`` of the three flavours), the 6,457 tap cells
(``TAPCELL_ASAP7_75t_R``, the ``PHY_EDGE_ROW_*`` instances among them) and
the ten memories. Placed and fixed cells both count: 36 trunk, pad and gate
cells are ``FIXED``. The script fails when its count differs from
``placed_cells`` or its registers from sign-off's ``registers``. Neither did.

================== ======= =====
kind               cells   share
================== ======= =====
logic              68,937  63.7%
registers          20,049  18.5%
hold buffers       7,862   7.3%
repair buffers     8,833   8.2%
clock tree         1,041   1.0%
scan enable tree   1,537   1.4%
other (tie cells)  47      0.0%
sum                108,306
``placed_cells``   108,306
================== ======= =====

Memory clock pins
-----------------

The three memory views charge internal power on the clock pin at 1.345 pJ
for every rising and every falling transition of ``clk``, ``rclk`` and
``wclk``, with no ``when`` condition, so a memory pays it on every edge that
reaches it, enabled or not. The data, address and enable pins are charged
0.013 pJ a transition, and leakage is 128.9 uW a memory. The 14 clock pins
take 29.13 mW of the memories' 30.49 mW of Liberty power.

The access rate is the enabled ``clk_core`` cycles per second (the static
probability of ``ce_in``, ``ren_in`` or ``wen_in`` times 850 MHz) over the
rising edges per second at the pin. The gated column is the memory's power
with that pin clocked only in its enabled cycles. Only the clock pin's part
was scaled, and leakage, data pins and output nets were kept. Names below
leave out ``g_encoders.`` and ``.u_macro``.

=========================================== ========= ======== ====== ======== ========= ========
pin                                         edges M/s enable   access clock mW memory mW gated mW
=========================================== ========= ======== ====== ======== ========= ========
``u_encoder_0.u_cache.u_cache_copy_0`` rclk 773.95    0.32342  0.3552 2.082    4.298     2.955
``u_encoder_0.u_cache.u_cache_copy_0`` wclk 773.95    0.09878  0.1085 2.082    4.298     2.442
``u_encoder_0.u_cache.u_cache_copy_1`` rclk 773.95    0.16171  0.1776 2.082    4.299     2.587
``u_encoder_0.u_cache.u_cache_copy_1`` wclk 773.95    0.09878  0.1085 2.082    4.299     2.443
``u_encoder_0.u_line_buffer_even`` clk      773.95    0.12033  0.1322 2.082    2.221     0.415
``u_encoder_0.u_line_buffer_odd`` clk       773.95    0.12033  0.1322 2.082    2.218     0.411
``u_encoder_1.u_cache.u_cache_copy_0`` rclk 773.95    0.32342  0.3552 2.082    4.299     2.956
``u_encoder_1.u_cache.u_cache_copy_0`` wclk 773.95    0.13436  0.1476 2.082    4.299     2.524
``u_encoder_1.u_cache.u_cache_copy_1`` rclk 773.95    0.16171  0.1776 2.082    4.302     2.590
``u_encoder_1.u_cache.u_cache_copy_1`` wclk 773.95    0.13436  0.1476 2.082    4.302     2.527
``u_encoder_1.u_line_buffer_even`` clk      773.95    0.12033  0.1322 2.082    2.216     0.410
``u_encoder_1.u_line_buffer_odd`` clk       773.95    0.12033  0.1322 2.082    2.218     0.411
``u_rate.u_queues.u_queue_memory`` clk      767.37    0.17133  0.1898 2.064    2.208     0.535
``u_signature.u_crc_memory`` clk            773.69    0.00047  0.0005 2.081    2.210     0.130
=========================================== ========= ======== ====== ======== ========= ========

The line buffers sit in ``u_line_buffer`` of their encoder. The port
``clk_core`` has 850.34 M rising edges a second, so the region gates pass 91%
of them to the memories. With every pin clocked only in its enabled cycles::

    Liberty macro power 30.489 mW now, 6.139 mW with every pin clocked only when enabled, 24.351 mW less

Hold buffers
------------

Each hold buffer's output was followed through other hold buffers and
through one inverter to the first other cell. A chain that reaches several
kinds of end counts once, at the first of memory data, address, enable, SI
and D. The last column counts the buffers whose chain also reaches
ordinary gates.

============== ======= ===============
end            buffers also other ends
============== ======= ===============
memory data    5,635   4,050
memory address 450     215
memory enable  108     30
SI pin         1,401   9
D pin          244     0
other          24      0
sum            7,862
============== ======= ===============

The 7,862 buffers form 2,183 chains. A quick count of 6,070 at memory
inputs and 1,390 at SI had been low. It is 6,193 and 1,401, and 244 at D
stands. The other ends are mostly ``AO32`` (1,993 buffers reach one),
``AO332`` (1,707), ``AO21`` (376) and ``AND2`` (209). In the chains we
looked at, the inverter that restores the polarity of a ``QN`` output drives
both the memory pin and such a gate, so the gate's paths carry the hold
delay too. The chains reach each memory
as follows (a chain can reach two):

========================================= =======
memory                                    buffers
========================================= =======
``u_signature.u_crc_memory``              1,563
4 line buffers                            802 to 870
``u_rate.u_queues.u_queue_memory``        761
4 register files                          197 to 226
========================================= =======

Memory timing
-------------

Sign-off's SDC was read stand-alone in func mode, with the propagated tree
and 8 ps of hold uncertainty. The memories' checks are derated by 1.10 as
in that SDC.

======================================= ======== ========= =========================
memory (hold at FF)                     worst ps median ps worst pin
======================================= ======== ========= =========================
``u_encoder_0.u_cache.u_cache_copy_0``  70.1     85.1      ``waddr_in[3]``
``u_encoder_0.u_cache.u_cache_copy_1``  67.0     84.2      ``wdata_in[25]``
``u_encoder_0.u_line_buffer_even``      70.7     75.0      ``wd_in[117]``
``u_encoder_0.u_line_buffer_odd``       71.5     74.9      ``wd_in[112]``
``u_encoder_1.u_cache.u_cache_copy_0``  65.0     92.8      ``wdata_in[55]``
``u_encoder_1.u_cache.u_cache_copy_1``  67.4     84.3      ``wdata_in[28]``
``u_encoder_1.u_line_buffer_even``      68.7     79.8      ``wd_in[61]``
``u_encoder_1.u_line_buffer_odd``       69.9     79.7      ``wd_in[37]``
``u_rate.u_queues.u_queue_memory``      70.5     77.8      ``wd_in[58]``
``u_signature.u_crc_memory``            68.4     78.5      ``wd_in[66]``
======================================= ======== ========= =========================

Every timed input was counted (134 of a register file, whose tied inputs
have no path, 138 of a single-port memory and 266 of the CRC memory).

====================================== =========== =========== =========== ===========
clock arrival (ps)                     FF early    FF late     SS early    SS late
====================================== =========== =========== =========== ===========
14 memory clock pins                   159.7-172.7 185.7-201.5 264.3-276.4 309.5-323.5
mean of 18,317 ``clk_core`` registers  166.4       195.0       273.2       323.0
====================================== =========== =========== =========== ===========

The mean of early and late at the registers (180.7 ps at FF, 298.1 ps at SS)
is sign-off's ``clock_arrival_clk_core_func`` at both corners.

::

    setup, func SS (ps)
    paths                     slack  start -> end
    into memory inputs        202.9  g_encoders.u_encoder_0.u_cache.write_hash[0]$_DFFE_PP_ -> g_encoders.u_encoder_0.u_cache.u_cache_copy_0.u_macro/wmask_in[0]
    out of memory outputs     585.8  g_encoders.u_encoder_0.u_cache.u_cache_copy_0.u_macro -> g_encoders.u_encoder_0.u_cache.captured_0[0]$_DFFE_PP_

What the figures show
---------------------

* The memories take 54.5 mW of the 84.8 mW. The stated power is 24.0 mW of
  that, and the clock pins' edge energy is 29.1 mW. The registers come
  next with 18.1 mW, nearly all of it internal power at their clock pins,
  and the clock network follows with 8.4 mW, two thirds of which is the
  switching of its own nets. Logic, repair, hold and the scan-enable tree
  together draw 3.8 mW.
* Every memory clock pin is clocked on 91% of core cycles, but the memories
  are accessed on 0.05% (CRC memory) to 35.5% (read port of cache copy 0)
  of those edges. Clocking each pin only in its enabled cycles would take
  the memories' Liberty power from 30.5 to 6.1 mW, 24.4 mW less, and
  ``power_mw`` from 84.8 to about 60.4 mW (an estimate) if the stated
  power stays as it is. The four line buffers (1.8 mW each) and the CRC memory (2.1 mW) give
  the most.
* 6,193 of the 7,862 hold buffers lead to memory inputs, 1,563 of them to
  the CRC memory alone. The flow times every memory clock pin with 58 ps of
  hold uncertainty (the SDC's 8 ps plus ``macro_hold_margin_ps``, 50 ps, in
  ``hold_margin_at_macros``) and repairs hold to ``hold_margin_ps``, 15 ps.
  Sign-off reads the same pins with 8 ps, so it should see at least 15 + 50
  = 65 ps, and the worst memory input at FF is exactly 65.0 ps. The memory
  clock pins arrive with the registers (early at FF, 159.7 to 172.7 ps
  against a mean of 166.4 ps), so the data path alone covers the 55 ps
  derated Liberty hold, the 8 ps uncertainty and the 50 ps margin. That
  margin, not sign-off's check, sets how many buffers the memory inputs get.
  The design's worst hold (+12.3 ps, run r9) is elsewhere.
* Setup through the memories is not pressed by these buffers: +202.9 ps
  into memory inputs and +585.8 ps out of memory outputs at SS, against the
  design's +44.7 ps.

The memories have a typical view only, so every memory figure above is an
estimate: their power, the clock-pin energy and the gated figures, and their
hold, setup and clock-to-output at FF and SS, which the timer takes from the
typical view with the SDC's derates. The three corners' SPEF files of run
r9 are the same file, so FF and SS differ only in the cell libraries.

Not measured
------------

* How many hold buffers a smaller memory margin would leave out. That needs
  the hold repair run again on the clock tree stage's database.
* The power, area and enable timing of the gates that would clock the
  memories on their accesses, and whether the stated memory power depends
  on access. It was held constant.
* Whether an enable is asserted in cycles when its region gate is closed.
  The access rate counts every enabled cycle, so the saving is if anything
  understated.
* Shift mode, timing at TT, and power at FF and SS.

Both scripts fail loudly on a bad input. A copy of the activity with one
value missing stopped the power script (exit 1)::

    ERROR /tmp/r11/bad_activity.tcl:1001: cannot read 'set "::so::activity(u_macro.clk)" {1.5e9}'

and a SPEF name that does not exist stopped the timer script (exit 1)::

    Error: macro_hold.tcl, 10 SPEF names no file: build/signoff/replay_compressor_eco1/parasitics/ff.spef
