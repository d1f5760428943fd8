R01: first synthesis at full size
=================================

Commit 2e25276 onwards, ``make synth``. The whole RTL with all 22 macros
was synthesized at 1.0 GHz with ``SPEC_HALVES`` at 3.

.. code-block:: text

       17 4.68E+03   fakeregfile_128x64
        4 2.75E+03   fakeram_256x64
        1  229.324   fakeregfile_64x64
    56108 1.57E+04 cells
   Chip area for module '\barasat_flc': 15673.140620
     of which used for sequential elements: 3380.518800 (21.57%)

The count is 56,108 cells against the planned 50,000 (12% over) and
15,673 um2 with macros (7,660 um2 of them SRAM). The limit file's
``cells`` key of 100,000 allows 150,000, so the size check is far away;
the planned figure is the one the design is held to.

``SPEC_HALVES`` stays at 3. The verdict comes one cycle after a half's
last beat, so only one half is ever unverified and the parameter sets the
ring depth alone. The downstream unit test measured 2.134 ``clk_fl`` per
flit with 3 or 4 (the input limit) and 2.203 with 2, where
``fl_rx_ready`` dropped in 45 of 1,500 cycles. Two would save four
544-bit buffers (about 2,000 cells) but costs throughput, and four adds
cells for nothing, so 3 is the nearest to 50,000 that keeps the line rate.

After the release-rule changes and the scan swap the count is 56,306 cells
with 11,605 flops and 66 clock gates (``make synth`` at commit d4d8808).
