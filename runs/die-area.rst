Die area at RTL freeze
======================

The outline is fixed by two numbers of the specification: partitions that start at
54% utilization, and top channels of at most 10 um. ``doc/floorplan.rst`` derives the
sizes, and these are the areas that follow from them at the frozen RTL (commit of the
freeze in the README).

=========  ==================  ===========  ==========================================
Level      Outline (um)        Area (um2)   From
=========  ==================  ===========  ==========================================
htp_way    133.056 x 86.4      11,496.0     two stacks of two macros tall, 54.5% of the
                                            core at the floorplan with 24,223 cells
htp_top    578.34 x 192.78     111,492.4    two rows of partitions, a 9.99 um south strip
                                            and spine, width three times the height
=========  ==================  ===========  ==========================================

The partitions take 8 x 11,496.0 = 91,968.3 um2, 82.5% of the top's die; the rest
is channels. Sign-off measured ``die_area_um2`` = 11,496.04 for the partition in the
full run recorded in :doc:`way-first-route`. The goals on ``die_area_um2`` in
``signoff/htp_way.toml`` and ``signoff/htp_top.toml`` hold each outline as an upper
bound from now on.
