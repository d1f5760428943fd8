R09: clock tree stage with the port buffers and the scan order by hold skew
==========================================================================

A partial run to judge two flow changes before the next full route:
``make cts NUM_CORES=4`` in a clone at 7348c67 (one BUFx12f from each fast
clock port to its controller), then the clock tree stage run again from the
same placement with the new scan order (47fae96), then the flow's global
route on that result. Synthesis and placement equal R08's, since neither
the RTL nor any placement input changed.

Why R08 needed so many hold buffers
-----------------------------------

R08's routed design holds 12,401 cells named ``hold*``. Each was traced
forward and back through buffers to the first cell that is not a buffer,
which gives 14,796 pairs of buffer and end, since a buffer can feed more
than one end. By the domain of the driving and the receiving cell:

=====================================  =======
Path                                   Pairs
=====================================  =======
clk_fl flop to clk_fl scan input (SI)  4,742
clk_fl flop into logic                 2,757
logic into a clk_fl data input (D)     2,710
logic into a clk_lk data input         1,394
clk_lk flop to clk_lk scan input       497
other                                  2,696
=====================================  =======

So over 5,000 of them sit on scan links, which have no logic to lend
delay. A
link needs buffers when the receiving flop's clock can come later than the
sending flop's by more than clock-to-Q less hold. With the 5% derates of
each mode, two flops whose clock paths part near the root lose 10 to 40 ps
of hold to the tree alone, while two flops under one leaf or one clock
gate lose 0 to 3 ps. The scan order grouped each chain's flops by leaf,
but put the groups in their order along the chain, so a chain left one
clock gate's group and came back to it later.

Scan order
----------

``flow/scan_order.tcl`` now computes each link's hold skew at the fast
corner (the receiving flop's late clock arrival less the sending flop's
early one, less the credit of the tree they share) and orders the groups
against a cost of the link's length in um plus 2 um for each ps of skew
over 5 ps. It first improves the order four groups at a time, then lets a
single group move up to 16 places to where the chain costs least, since the
repack registers' clock gates interleave their groups 3 to 20 places apart.
Each chain keeps its flops, its first and last groups, and no synchronizer
first stage at either end. A BUFx2 hold buffer gives about 12 ps at FF, so
the weight prices a buffer at about 24 um of scan wire.

=========================================  =========  ============  ========
Clock tree stage                           Before     Windows only  After
=========================================  =========  ============  ========
hold endpoints before repair               5,196      4,425         3,598
hold buffers inserted                      7,377      6,369         5,506
``hold*`` cells in the database            9,256                    7,367
of them in front of SI pins                3,625                    1,652
setup / hold after repair (ps)             +32.0/5.9  +32.1/5.9     +32.1/5.9
scan links over 40 um, longest (um)        22, 165.1  17, 166.6     15, 167.8
scan wire (mm)                             23.5       23.7          26.2
links with hold skew over 5 ps             3,898      3,046         2,098
=========================================  =========  ============  ========

The before column is the run at 7348c67, and it repeated to the digit from
the same placement. The weight, tolerance, window and reach were each set
once from the figures above and not varied. The scan wire grew by 11%; the
median link went from 1.46 to 1.62 um.

Port buffers
------------

With one BUFx12f between each fast clock port and its controller, the
placement estimate at the clock tree stage puts the fabric flops at 324.3
to 354.0 ps from the port (R08: 316.9 to 346.6), so the buffer adds 7.4 ps
there. R08's routed design read 411.1 ps from the port at SS against the
limit of 420, so the buffer leaves about 1.5 ps; run R10 measures it on
the routed design.

Global route
------------

The flow's global route ran on the new clock tree stage at 3 threads and
was stopped during its setup repair, to leave the cores to R10's route.
Before repair it read worse than R08 at the same point:

=================================  ===========  ===========
Global route, before repair        R08          R09
=================================  ===========  ===========
overflow                           0            0
wire length                        694.5 mm     700.6 mm
worst setup                        -124.8 ps    -173.1 ps
worst hold                         -58.4 ps     -121.8 ps
hold endpoints                     2,209        2,377
=================================  ===========  ===========

The longer scan wire accounts for 2.7 mm of the 6.1 mm. Why setup and hold
read so much worse before repair was not traced, and the repaired figures,
the hold buffers after repair and the cell count were not reached. The
next full run has to read them before it routes.

Not judged here
---------------

The routed skew. In R08 the placement estimate put the fabric flops
within 40 ps of each other (345 to 385 ps on the final netlist), while the
routed design spread them over 96 ps: most flops came 17.6 ps earlier than
estimated, and the 1,061 flops under one trunk buffer (``delaybuf_16``,
whose net spans 82 by 46 um to 8 loads) came 24.9 ps later. A tree
balanced on the estimate cannot close that spread, so the next tree has to
avoid such long trunk nets or be balanced again on the routed wires.

Reverted
--------

The two flow changes of this probe (the clock port buffer in
``flow/clock_port_direct.tcl`` and the scan order by hold skew in
``flow/scan_order.tcl``) were taken out again at 034b087, back to their
R08 versions (97a752c), since R09's global route read worse before repair
and its cause was not traced. The flow's inputs then hash as R08's, so the
routed design that the ECO of R11 repairs is the one that ``make`` builds
from the committed files. Both changes stay in the history at 47fae96 and
7348c67 for a later run; the ECO stage buffers the clock ports instead.
