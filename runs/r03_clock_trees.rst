R03: scan chains, clock trees and global route
==============================================

Commits d4d8808 to the flow commit that adds the clock-tree hooks, from
``3_place.odb`` of R02. Four variants of the clock-tree stage were run
from the same placement, eight threads each, and the first was taken
through global and detailed routing so that a routed database would exist
early. Figures are at SS with placement parasitics, as the flow reports
them after its repair; the sign-off figures need the extracted layout.

============  ===========  ==========  =========  ============  =====================================
Variant       Setup WNS    Setup TNS   Hold WNS   Hold buffers  Tree
============  ===========  ==========  =========  ============  =====================================
base          -44 ps       -247 ps     -74 ps     2,005         stock tree; 137 ps gated against free
cts2          -38 ps       -38 ps      +6.5 ps    8,258         branches balanced to the free tree
cts3          -38 ps       -38 ps      +6.5 ps    4,294         cts2 with chains ordered by clock leaf
cts4          running                                           cts3, far flops and gates moved up
============  ===========  ==========  =========  ============  =====================================

Findings and changes:

* The scan stitch made 16 chains: ten of 760 flops on ``clk_fl``, five of
  768 on ``clk_lk`` and one of 160 on the register clock, with every
  functional clock gate's test enable on ``scan_en``. ``make scan-sim`` on
  the cts3 netlist shifted through all 16 chains and 11,597 flops without
  a lost or flipped bit.
* The stock tree put a chain of 12 delay buffers on the free branch to
  meet the SRAMs and left 137 ps between gated and free branches. Taking
  the SRAM clock pins off before the tree and balancing the gated branches
  to the free tree's mean (``flow/cts_balance.tcl``) brought the raw tree
  to 68 ps of skew on ``clk_fl`` and 77 ps on ``clk_lk``, with the latest
  register 420 ps from the port.
* The balanced tree then needed 8,258 hold buffers, nearly all on scan
  links from one flop's QN to the next one's SI across clock leaves.
  Ordering each chain by clock leaf after the tree, with the same members
  and ends (``flow/scan_order.tcl``), cut the hold misses under 10 ps from
  4,613 to 578 and the buffers to 4,294.
* The one setup miss left in cts2 and cts3 (-38 ps) was not logic: the
  ``phy_link_up`` port goes straight to the STATUS synchronizer, and the
  1,000 ps crossing bound counted its 500 ps input delay and the link
  clock's latency. That level now gets two fast periods, with its reason
  in the constraints.
* Global route of base and cts3 had no overflow (765 mm of wire), but the
  flow's hold repair after global route stalled at -31 ps on a scan link
  for over 30 minutes in both and was stopped. The route now runs without
  that repair, and timing is left to the ECO stage on extracted
  parasitics.
* cts3 left SRAM clock pins with slews up to 290 ps, so cts4 gives each
  SRAM clock pin a buffer of its own, moves far flops to nearer leaves and
  late clock gates up the tree. Its raw tree at SS: ``clk_fl`` 356 to
  399 ps, ``clk_lk`` 333 to 365 ps from the port, every flop clock slew
  under 60 ps.

Not yet run on any variant: detailed route to the end, fill, GDS, the
clock check on the routed layout, and the full sign-off.
