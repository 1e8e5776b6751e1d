Hand-off views: first build
===========================

The views come from the partition's layout way-4, which passed sign-off, and from
the top's layout top-8 (commit 3a041a1), whose sign-off run is open on the routing
shorts, IR drop and slack that ``signoff/pending`` lists. The top is not signed off,
so its views stand for the best routed database and not for a signed-off one. At
commit ec12263 every stage of both builds was up to date (the top's with overflow
and marker limits of 1,000,000), and ``make handoff`` ran on copies of the two
build folders on two threads::

    make handoff THREADS=2 TOP_GROUTE_OVERFLOW_LIMIT=1000000 TOP_ROUTE_VIOLATION_LIMIT=1000000

Build
-----

Adding the top's views mode to ``constraints/htp_top`` changes the set of SDC files
that every stage of the top hashes, so a clean build of the top redoes its stages
once. No stage before the views reads that file, so for this run the top's stage
stamps in the copied folder were written again and its products touched in stage
order, which keeps the layout that sign-off judged. The partition's GDS was older
than its DEF, so make merged both GDS files again. Each new file has the size of
the one that sign-off read and differs from it only in the date fields of its
library and cell records (672 bytes in the partition's, 1,176 in the top's).

The first pass wrote the top's LEF and three timing views (12 to 31 s each), and
the SPEF and mode SDC files of both levels (6 to 12 s a session). A second pass
rebuilt nothing and ran the checks in 242 s.

Two faults of the first pass were mended before the second:

* The top's mode SDC sessions stopped, because the partitions' timing views
  report the pins that case analysis ties (``u_way*/scan_en``, ``u_way*/test_mode``)
  and the flow's constraint reader takes any warning as a fault. The views script
  now passes over the warnings that the flat timing scripts already pass over.
* The flat run of the top's views mode warned that the bounds to the partitions'
  ``rst_n`` pins match no endpoint, since those pins are not endpoints once the
  partitions are read as netlists. That warning is passed over in these runs only.
  The paths from the reset ports are then timed whole, as the views time them.

Checks
------

======================  =====================================================================  ======
Check                   Figures                                                                Result
======================  =====================================================================  ======
``lef_htp_top``         357 pins and 3,741 shapes, size 578.34 by 192.78 um                    PASS
``liberty_htp_way``     218 pins, 1,736 budget checks (least room 17.0 ps, hold of             PASS
                        ``bc_op[2]`` at FF), 434 arcs, all within 0.5 ps of flat
``liberty_htp_top``     355 pins, 1,404 budget checks (least room 8.6 ps, hold of              PASS
                        ``tap_tms`` at FF), 678 arcs, looser by at most 2.0 ps
``spef_htp_way``        27,129 nets and 117,000 connections at each corner                     PASS
``spef_htp_top``        30,690 nets and 116,849 connections at each corner                     PASS
``chains_htp_way``      2 chains of 1,697 flops, 1,717 and 1,705 inversions                    PASS
``chains_htp_top``      16 chains of 2,171 or 2,172 flops, 1 lockup latch of its own           PASS
======================  =====================================================================  ======

The comparison with the flat run first failed on every output of the partition by
4 to 5%. Timed again without derates, the outputs came within 0.5 ps, while the
inputs' setup and hold arcs matched the derated flat run exactly once the 28 ps and
8 ps of uncertainty were taken off. The layout tool thus writes its setup and hold
arcs with the constraints' derates and its clock-to-output arcs without them, and
leaves out the uncertainty. The check now compares each kind with the matching flat
run, the budget check derates the clock-to-output arcs by 5%, and the integration
notes tell the chip team which arcs to derate.

In the top's view, the hold arc of ``scan_en`` at FF is 169.5 ps against 138.5 ps
flat, 31.0 ps tighter. It costs the chip margin on a pin that the tester sets
between patterns, and the check notes it. Its cause was not traced. Of the 704
figures of the top, 26 were not compared. At SS the paths of ``scan_out[15:0]``,
``rst_n``, ``hresetn``, ``trst_n``, ``test_mode`` and ``scan_en`` end in
exceptions. ``ahb_htrans[0]``, which the design does not read, reaches no
register, and at FF the reset pins have no path with a hold check.

Each check failed once on a copy of a view with a planted fault:

================  ======================================================  ==========================================================
Check             Fault                                                   Report
================  ======================================================  ==========================================================
LEF pins          ``key_valid``'s M4 rectangle 96 nm north                ``MISS pin key_valid: the DEF's M4 rectangle (0 191.808)
                                                                          (0.084 191.832) is not in the LEF``
Liberty arcs      setup arc of ``key_valid`` taken out of the slow view   ``MISS slow: key_valid lacks setup_rising or hold_rising to
                                                                          clk``
Liberty vs flat   ``res_valid``'s clock-to-output 30 ps faster            ``MISS slow: res_valid late arc 514.4 ps, flat 544.7 ps``
Liberty budgets   key input budget 0.9 ns in place of 0.425 ns            ``MISS slow func: key_data[0] misses its budget by 211.3 ps``
SPEF              one load of net ``_00001_`` dropped                     ``MISS net _00001_: only in the SPEF [], only in the netlist
                                                                          ['_24681_:A']``
Chains            flops 10 and 11 of the partition's chain 0 swapped      ``MISS chain 0: element 10 (...stored[44]...) is fed from
                                                                          ...stored[12]...``
Chains            partition chain 1 given 1,706 inversions                ``MISS chain 1: 1705 inversions in the netlist, 1706 in the
                                                                          file``
Chains            the top's chain 0 sent through ``u_way1``               ``MISS chain 0: element 1 (u_way1) is fed from scan_in[2],
                                                                          the chain file says scan_in[0]``
================  ======================================================  ==========================================================

Release build: top-10 and way-5
-------------------------------

At commit af443f8 ``make handoff THREADS=2`` ran in the fresh clone of the clean
rebuild (:doc:`signoff-release`), on the final databases that sign-off judged,
once that run had built both levels. It rebuilt the top's LEF and its three timing
views, one corner a session, wrote SPEF and the four mode SDC files of both levels,
copied GDS, netlists and chain files, and ran every check, in 355 s with no fault::

    PASS  lef_htp_top        357 pins and 3879 shapes in the DEF, 357 pins in the LEF, size 578.34 by 192.78 um
    PASS  liberty_htp_way    218 signal pins, 1736 budget checks, least room 17.2 ps (fast func hold bc_data[8]), 434 arcs
    PASS  liberty_htp_top    355 signal pins, 1404 budget checks, least room 11.3 ps (fast func hold tap_tms), 678 arcs
    PASS  spef_htp_way       27311 nets, 117108 connections at each corner
    PASS  spef_htp_top       30704 nets, 116362 connections at each corner
    PASS  chains_htp_way     2 chains of 1697 flops, 2 lockup latches
    PASS  chains_htp_top     16 chains of 2171 to 2172 flops, 1 lockup latch

The largest difference from the flat run is again the top's hold arc of
``scan_en`` at FF, now 136.1 ps in the view against -39.4 ps flat, 175.4 ps
tighter (31.0 ps on top-8). A tighter arc costs the chip margin and promises
nothing the layout does not give, so the check notes it. Its cause was not
traced.

Not run or not checked
----------------------

* On the first build, a build from a clean checkout: the views came from the
  existing builds. The release build above came from one.
* ``signoff`` on the views. The GDS files were compared with sign-off's only byte
  by byte, as above.
* The written mode SDC files were not read back into a session of their own.
  Sign-off judges the sources.
* The partition's LEF has no check of the project's own, since sign-off's macros
  and lvs checks at the top judge it.
* The typical timing views were checked for their pins and arcs only, not against
  a flat run or the budgets. The AHB ports' arcs to ``clk``, which time the AHB
  slave through the clock mux in test, were not compared with the flat run.
