Revision 2 laid out anew, with the skew counted over every sink
=================================================================

Revision 2 with its port repairs (run 034) was laid out from its own synthesis
with revision 1's flow, at 8 threads, instead of as an ECO of revision 1's
layout, and the 1.2 GHz grade's timing ECO ran on the new layout. The clock
report now counts the SRAM clock pins in the skew of each region and clock.
Over every sink, revision 1's tree reads 81.6 ps at SS (253.4 ps at an SRAM
pin to 335.0 ps) and 66.2 ps at TT, against 60 ps, because each macro is
clocked one buffer ahead of its registers. Revision 1's layout is kept as
released, and that miss is listed in ``tb/pending``.

The first layout put a second buffer (``BUFx4_ASAP7_75t_SL``) on each SRAM
clock. The skew over every sink met the target (50.9 ps at SS), but the tree
was slower than revision 1's: gate to mean leaf 253.7 to 269.4 ps against the
specification's 250 ps, and insertion 365.4 ps. The ECO stage balances every
middle buffer to the slowest one, which was 376 ps against 344 ps in
revision 1, on a long cfg_clk haul. At 1.2 GHz the ingress gate enables,
whose input budget counts from the mean leaf, missed by 13.5 ps after the
grade's swaps, and the grade added 1,372 cells against its goal of 200.

Trials on the same placement, each from the clock tree stage:

===================================== ============ ============= ============ ===========
change                                ECO aim      gate enable   hold         slew at SS
                                      (slowest     slack at      buffers      worst pin
                                      middle)      1.1 GHz
===================================== ============ ============= ============ ===========
second SRAM buffer BUFx4              376.0 ps     +25.9 ps      15,642       not run
no second SRAM buffer                 360.4 ps     +51.4 ps      10,772
BUFx4, balance to 90th percentile     357.9 ps     +49.4 ps      15,143       80.2 ps
BUFx8 beside the pin, first buffer    not logged   +77.2 ps [1]                60.9 ps
beside the middle buffer, 90th
percentile
===================================== ============ ============= ============ ===========

[1] On the final placement.

The BUFx4 buffers failed the clock slew check, 80.2 ps at their outputs at SS,
and 78.3 ps at one first buffer 92 um from its tap on the tap net. The balance
to the 90th percentile leaves the few slow middle buffers on long hauls ahead, which costs little skew because the SRAM pins, not those
buffers, set the earliest sink. A stronger second buffer beside the pin, fed
from a first buffer beside the middle buffer, cleared the SRAM pins' slew.
The remaining miss was the input of a cfg_clk tap at the end of a 262 um haul
with one repeater, so hauls now get one repeater for each 120 um after the
first. Revision 1's longest haul is 231 um, so its tree is unchanged.

The matcher's rule changed after the review of run 034, which gave a new
synthesis and placement. On it one middle buffer 100 um from its tap read
61.5 ps at SS, so revision 2 groups middle buffers under a tap within 80 um.
The final layout, from ``make rev2`` and ``make grade`` at the commit that adds
this record:

========================================== ================ =================
figure (flow timing, clock report)         revision 2       1.2 GHz grade
========================================== ================ =================
setup at SS, core_clk / cfg_clk            +41.1 / +255.1   +4.7 / +215.4
hold at FF, core_clk (func / shift)        +9.8 / +8.0      +9.8 / +8.0
router rule violations                     0                0
trunk at SS                                87.6 to 88.6 ps  the same
gate to mean leaf at SS                    215.6 to 228.3   the same
insertion at SS, core_clk / cfg_clk        327.9 / 322.6    the same
skew over every sink, SS / TT / FF         41.1 / 33.7 /    the same
(core_clk)                                 32.1 ps
clock slew at SS / TT / FF                 59.3 / 56.1 /    the same
                                           55.3 ps
hold buffers                               12,963           the same
cells after repair                         135,091          135,195
die                                        63,424 um2       the same
ECO cells added / changed / nets routed                     104 / 1,227 / 307
========================================== ================ =================

The clock slew keeps no 5 ps margin at SS (18 pins above 55 ps), as in
revision 1. The hold buffers are 3,714 on 1,566 SRAM inputs, 5,993 at the
input ports and 3,256 elsewhere, against 9,765 in revision 1. The SRAM read
paths keep at least 190.5 ps of setup at SS at 1.1 GHz and the macro inputs
at least 15.4 ps of hold at FF.

The outline follows the synthesized area at the required starting utilization
of 63%. The repairs add 860 um2 of synthesized area, so the die is 63,424 um2,
over the locked goal of 62,500 um2 set from revision 1's frozen RTL. That goal
is listed in ``tb/pending`` for revision 2 and the grade.

Building revision 2 at the same settings twice gave the same final DEF
(sha256 c563fb6eadfe), once in a trial folder and once in ``build/rev2``.
