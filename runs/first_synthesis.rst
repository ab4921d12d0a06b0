First synthesis and the carrier count
=====================================

The plan estimated 50,000 to 60,000 cells at four carriers and set
``CARRIERS`` from the first synthesis, to the value nearest 38,000. The first
synthesis of the full RTL (commit 5100e98) with Booth multipliers and
Kogge-Stone adders gave these counts (``make synth-carriers``, the flow's
synthesis with the hierarchy kept and clock gates inserted):

.. list-table::
   :header-rows: 1

   * - ``CARRIERS``
     - Cells
     - Cell area, mm2
   * - 4
     - 165,631
     - 1.35
   * - 3
     - 138,331
     - 1.13
   * - 2
     - 110,385
     - 0.89

Every value is far above the estimate. The largest units at two carriers were
the two multiply arrays (0.19 mm2 each), the LMS trainer (0.12 mm2) and the
equalizer (0.10 mm2). A registered 16 by 16 product with its final adder came
to about 1,000 cells and 12.65 ns at ss_100C_1v60, against the plan's 600 to
830 cells for a product with its pipeline and accumulator, so the plan's
estimate of the multiplier was low by a factor of about two, and the 16 by 8
split products of the first RTL each carried their own adder.

Fix
---

The units were rebuilt to keep every product in carry-save form until the
accumulate (mixers, equalizer, multiply arrays), the LMS trainer was moved to
one real multiplier used over 68 steps a sample, and the NCO shares one table
index between sine and cosine. Unit benches were bit-exact before and after.
Unit synthesis at two carriers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before, um2
     - After, um2
   * - ``lms_trainer``
     - 115,297
     - 37,975
   * - ``dl_equalizer``
     - 109,668
     - 79,634
   * - ``mul_array``, each
     - 171,148
     - 146,203
   * - ``ul_mixer``
     - 52,331
     - 44,171
   * - ``dl_mixer``
     - 46,003
     - 41,287

The flow's synthesis was then changed to leave adders to ABC (an empty
``ADDER_MAP_FILE``) for speed at the slow corner, which adds cells. At commit
6a3fb5a the counts are:

.. list-table::
   :header-rows: 1

   * - ``CARRIERS``
     - Cells
     - Logic cells, buffers and ties aside
     - Flip-flops
     - Cell area, mm2
   * - 4
     - 179,353
     - 171,449
     -
     - 1.17
   * - 3
     - 147,332
     - 140,910
     -
     - 0.96
   * - 2
     - 113,944
     - 108,914
     - 8,518
     - 0.74

``CARRIERS`` is set to 2, the value nearest 38,000. The count is still about
three times the plan's figure. It lies under the sign-off bar of 1.5 times the
locked ``cells`` value of 76,000 (114,000 logic cells), with a margin of 5,000.
The outline is derived from the synthesized area, so the core grows with it.

Open
----

The cell count misses the plan's estimate. Further cuts that were not done:
accumulators trimmed from 40 to 37 bits, and a mixer data path that shares
multipliers over the idle cycles of two carriers.
