.. ===========================================================================
.. share.rst : lane cell counts by sharing factor
.. ===========================================================================

===============================
frd_lane size and SHARE
===============================

1 Counts
========

Cells are counted in the flow's synthesis report without ABC buffers
(flow/frd_lane/cell_count.sh, make lane-count SHARE=N). The first
synthesis of each level and every SHARE value tried are listed below.

============================================  =======  ===========  ========
Run                                           SHARE    Cells        Flops
============================================  =======  ===========  ========
Lane, first RTL, first flow synthesis         8        14,694       1,106
Lane, first RTL, first flow synthesis         4        16,329       1,089
Lane, after the timing fix                    8        17,519       1,313
Lane, after the timing fix                    6        17,519       1,313
Lane, after the timing fix                    4        17,872       1,301
Top's own logic, first flow synthesis         n/a      4,729        1,490
============================================  =======  ===========  ========

SHARE 5 builds the same hardware as SHARE 4 and SHARE 7 the same as SHARE
6 and 8, because SHARE now sets only the multipliers off the loop path
(one 16x17 multiplier at 6 to 8, two 16x9 at 4 and 5).

2 Choice
========

SHARE 8 (17,519 cells) is nearest the planned 17,000 cells and stays the
default in frd_lane's source. The top's own logic is 4,729 cells against
the planned 12,000, because the RX FIFO and the spine units need fewer
cells than the estimate allowed; nothing was added to approach it.
