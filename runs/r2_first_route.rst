Run r2: first routed layout
===========================

Layout scripts as committed in 43aca7d, RTL of 9b18a42, eight threads. The
flow from the placed design to GDS takes about two minutes.

Detailed routing stopped first with DRT-0073: 1,119 memory pins had no
access point, because the upper macros sat off the 48 nm M4 track grid. The
macro origins now snap to the M4 pitch, edge macros first, and a macro that
would come within M4's wide-metal spacing of another steps away. Positions
moved by at most 0.11 um.

The placed picture showed the cells packed in the middle of the core with
empty corners. Judged at global route, a placement density of 0.55 gave the
tightest spot at 98% of what detailed routing can fill, against 99% at the
earlier 0.62 and 104% at 0.70, and the most setup slack; 0.50 routed worse.
The remaining tight spots lie at the die edges beside encoder 1's line
buffers, not in the middle. Global routing leaves no gcell edge short of real
tracks; detailed routing ended with 0 markers.

The sign-off command's layout and timing groups on the first GDS failed one
item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 10 ports meet logic with no buffer or pad between:
            cfg_addr[6], cfg_addr[7], cfg_addr[8], cfg_addr[9], pix_frame_start and 5 more

The tree stage now puts a buffer on every port that meets anything but a
buffer (211 buffers). The second run passed every group it ran (placement,
grid, macros, electrical, parasitics, slack, corners, clocks, routing;
antenna is not applicable in this kit)::

    PASS  slack        39 of 39 items passed
    PASS  clocks       28 of 28 items passed
    PASS  routing      6 of 6 items passed

============================== ============= ==============
figure                         before (r1)   r2
============================== ============= ==============
setup, clk_core, SS            +38.0 placed  +55.9 routed
hold, FF                       not timed     +7.4
router markers                 not routed    0
region gates                   124 to 188    123 to 139
leaves                         319 to 331    317 to 344
skew, all core leaves          11.4          27.1
cells                          90,284 synth  108,474 placed
============================== ============= ==============

Setup and hold are the sign-off command's, on its own extraction. The tree
stage added 8,420 cells, 7,212 of them hold buffers, most for the 50 ps of
hold at the memory inputs. The latest leaf is 6 ps under the 350 ps limit,
because encoder 0's leaf tree takes 160 to 174 ps and every other branch is
padded to it.

Not run on this layout: DRC, LVS, power, IR drop and the function checks.
