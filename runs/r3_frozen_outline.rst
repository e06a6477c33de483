Run r3: frozen outline
======================

Commit 966b7dd, ``make layout`` from synthesis, four threads, 3 min 56 s.

At RTL freeze the outline was fixed from the 52% sizing of that synthesis.
The earlier floorplans made the core 1.4:1 and added the 2.16 um margin, so
the die came out at 1.390:1. The die is now exactly 1.4:1, 267.246 x
190.890 um (51,014 um2), with a core of 691 rows and 4,869 sites
(262.926 x 186.570 um).

============================== ========= =========
figure                         r2        r3
============================== ========= =========
die                            265.4 x   267.246 x
                               190.9     190.890
utilization at the floorplan   52.0%     51.7%
setup, clk_core, SS (flow)     +37.2     +39.5
hold, FF (flow)                +8.7      +11.9
region gates                   124-138   125-141
leaves                         318-346   299-331
skew, all core leaves          28.2      31.5
cells after finish             108,474   109,410
SLVT share                     2.1%      2.1%
============================== ========= =========

Figures here are the flow's own, on its extraction at the end of routing.
The whole sign-off run on this layout is recorded in the README.
