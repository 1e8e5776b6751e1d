Partition sizing: SLOTS
=======================

The specification sets ``SLOTS`` within 3 to 6 after the first synthesis, to come
nearest 27,000 cells per partition. The partition was synthesized at each value
from commit c81f71c, with only the package constant changed in a copy.

=====  ======  =========  ============
SLOTS  Cells   Registers  Cell area
=====  ======  =========  ============
3      16,616  2,321      4,894.5 um2
4      18,250  2,679      5,166.3 um2
5      21,301  3,038      5,546.1 um2
6      24,227  3,396      5,918.8 um2
=====  ======  =========  ============

Cells and area here include the four macros. Six slots comes nearest, so
``SLOTS`` is 6. The index widens to 14 bits and the documents say so.

way-3 placed the six-slot partition in the same 133.056 x 86.4 um outline:
54.5% utilization at the floorplan (the specification's start of 54%), 58.1%
after placement with 25,781 cells, worst slack +47.9 ps (again the scan input
to the lockup latch), TNS 0, SLVT 2.9% of cells, hold -1.5 ps before repair.
