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
traced in that run; it is traced below.

The hold arc of scan_en
-----------------------

In the release build (top-10 and way-5 at af443f8) the top's FF view gives
``scan_en`` a hold arc to ``clk`` of 136.1 ps, where the flat run of the views
check found -39.4 ps. On top-8 the two were 169.5 ps and 138.5 ps. The release
build's top was timed again in two sessions. The first repeats the view's session
(FF libraries, the partition as its FF view, ``final.odb``, ``views.sdc``,
extraction as in ``flow/lib/abstract.tcl``). The second repeats the flat setup of
``scripts/flat_port_arcs.tcl``, with both levels' netlists and hand-off SPEF, a
zero input delay on ``scan_en`` and no uncertainty. Each ran
``report_checks -path_delay min -from scan_en`` with the clock paths expanded.

Cause
~~~~~

The view was right and the flat figure was wrong. The view's arc comes from the
key ingress register ``u_key_ingress.k1b_format[7]``. ``scan_en`` reaches its SE
pin through ``input199``, ``rebuffer4509`` and ``rebuffer7366`` in 87.13 ps, and
``clk`` reaches its clock pin through the main tree (``clkbuf_0_clk`` to
``clkbuf_leaf_115_clk``, propagated, no clock mux) at 219.82 ps. With the
3.37 ps hold time that gives 136.06 ps. The flat session times this path to the
same picosecond::

    Endpoint: u_key_ingress.k1b_format[7]$_DFF_P_
                     29.34    2.35   87.13 v u_key_ingress.k1b_format[7]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                     16.39    0.71  219.82 ^ u_key_ingress.k1b_format[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              3.37  223.19   library hold time
                                   -136.06   slack (VIOLATED)

The flat figure of -39.35 ps belongs to another path. It ends at the AHB slave
(``u_ahb_slave.arg_q[0][0]``), which is clocked by ``ahb_clk``, the copy of
``clk`` at the AHB clock mux (``u_ahb_clk_mux``, A1 to Y). The data takes
252.04 ps through the far branch of the scan_en tree (``load_slew7811`` to
``load_slew8359``), and the clock arrives at 215.70 ps with a hold time of
-3.01 ps::

    Endpoint: u_ahb_slave.arg_q[0][0]$_DFFE_PP_
    Path Group: ahb_clk
                     52.17    6.32  252.04 ^ u_ahb_slave.arg_q[0][0]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                     19.06    3.49   90.32 ^ u_ahb_clk_mux.u_cell/A1 (AO22x2_ASAP7_75t_SL)
                     15.01    1.65  215.70 ^ u_ahb_slave.arg_q[0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                     39.35   slack (MET)

The flat script asks for the worst path of each path group, which returns one
path for ``ahb_clk`` and one for ``clk`` in the order of the groups, and it took
the first. The view's hold arc to ``clk`` is the worst over every register that
a clock from the ``clk`` pin captures, so it covers both groups. No exception
touches either path. The views mode leaves ``scan_en`` and ``test_mode`` free,
so the AHB slave is clocked through the mux by ``ahb_clk``. The only bound on
``scan_en`` is its setup bound. The partitions' entries are not the worst. In the
view's session ``u_way2/scan_en`` needs -22.75 ps (clock at ``u_way2/clk`` at
123.17 ps, the partition's hold arc 36.40 ps, data 182.32 ps). The partition's
clock tree path arcs do not enter a hold check.

The difference is the gap between the worst hold of the two groups, so it
depends on the layout. It follows where the AHB slave and the key ingress
registers sit on the scan_en tree, how many buffers repair adds on the branch to
the AHB slave, and the latency of the two clock trees. On top-8 the gap was
31.0 ps. On top-10 the branch to the AHB slave is 165 ps slower than the one to
the key ingress registers, and the gap is 175.4 ps.

Fix
~~~

``scripts/flat_port_arcs.tcl`` now works out the figure of every path that the
search returns and keeps the worst. That is the largest for setup, hold and late
clock-to-output, and the least for early clock-to-output. The views, the
constraints and the check's tolerance are unchanged.

The top's three views were written again from the release build's
``final.odb`` with ``flow/lib/abstract.tcl``. They match the release's views
apart from their dates. Both levels' flat runs at SS and FF and
``scripts/check_liberty.py`` then ran as ``make handoff`` runs them. Both levels pass,
and every arc of both levels is within the tolerance:

==============================  =================================  =================================
Figure                          Before                             After
==============================  =================================  =================================
``scan_en`` hold at FF, view    136.06 ps                          136.06 ps
``scan_en`` hold at FF, flat    -39.35 ps                          136.06 ps
Largest tighter arc, top        175.4 ps (``scan_en`` hold, FF)    1.7 ps (``scan_in[2]`` hold, FF)
Largest looser arc, top         1.8 ps (``scan_in[9]`` setup, SS)  1.8 ps (``scan_in[9]`` setup, SS)
Largest tighter arc, partition  0.3 ps                             0.3 ps
Largest looser arc, partition   0.1 ps                             0.1 ps
==============================  =================================  =================================

The next largest differences of each view after the fix are:

* Top SS: setup of ``scan_in[9]``, ``scan_in[10]``, ``scan_in[8]`` and
  ``scan_in[6]``, 1.76 to 1.81 ps looser (7.1 to 8.0 ps allowed).
* Top FF: hold of ``scan_in[2]``, ``scan_in[0]``, ``scan_in[14]`` and
  ``scan_in[6]``, 1.70 to 1.74 ps tighter.
* Partition SS: late clock-to-output of ``cand_data[61]``, ``bist_fail[1]`` and
  ``cand_data[60]``, 0.26 to 0.28 ps tighter.
* Partition FF: early clock-to-output of ``cand_data[44]``, ``cand_data[51]`` and
  ``cand_data[53]``, 0.13 to 0.14 ps tighter.

Only two other flat figures moved. They are the SS setup figures of ``rst_n``
and ``hresetn``, whose paths all end in bounds and are not compared.

The check failed once on a copy of the top's FF view whose ``scan_en`` hold arc
to ``clk`` was set 175.4 ps lower, to the old flat figure. Against the old flat
figures it passed. Against the new ones it fails::

    MISS  fast: scan_en hold arc -39.3 ps, flat 136.1 ps
    FAIL  Liberty views of htp_top: 1 faults

Left out of the trace
~~~~~~~~~~~~~~~~~~~~~

* ``make handoff`` itself. The views and checks ran out of band on copies of the
  release build.
* Top-8's numbers were not timed again. Its 31.0 ps was not traced to its two
  paths.
* In the flat setup, the partitions' entries of ``scan_en`` were not reported
  one by one.
* The typical views and the hold arc of ``scan_en`` to ``hclk`` are still not
  compared with a flat run.

Release 1.1: the top's views from the whole block flat
-------------------------------------------------------

The flat timing across the levels (:doc:`flat-merged`) showed that the top's
views, written from its own database with each partition by its view and the
layout tool's extraction of the top alone, promised more than the block gives.
Set against a flat run of the views mode on the merged extraction, 186 of their
arcs were looser beyond the check's tolerance, by up to 18.2 ps (late
clock-to-output of ``res_hit`` at SS). Most were hold arcs at FF: the key inputs
by about 9 ps and the AHB write data by about 11 ps. Against a flat run on
sign-off's own parasitics of each level the same views had 54 such arcs (up to
16.9 ps), so part of the gap is the layout tool's extraction and part the other
level's wires.

Three changes follow:

* The top's Liberty views are written by ``write_timing_model`` from the whole
  block flat: both levels' final netlists with the merged extraction
  (``build/htp_top/merged/flat.spef``), the views mode's constraints, one corner a
  session (``flow/lib/flat_views.tcl``). The netlists carry no supply nets, so the
  view takes its supply pins from the top's LEF. The arcs, pins and tables are
  those of the view written from the database, with the partitions' own arcs
  taken from their netlists in place of their views.
* The SPEF of each level is OpenROAD's extraction of its final DEF from the
  kit's rules, which is sign-off's own file apart from its date, once for all
  three corner names. The top adds ``htp_top_flat.spef``, the merged extraction
  of the whole block that its views come from.
* The top's view check times its flat run on ``htp_top_flat.spef``. The
  partition's keeps the partition's own SPEF.

``make handoff`` on the release 1.0 layouts, with the views check of the
previous section, passes every check (the partition's views are unchanged and
still written on the layout tool's extraction):

======================  ======================================================================  ======
Check                   Figures                                                                 Result
======================  ======================================================================  ======
``liberty_htp_way``     218 pins, 1,736 budget checks (least room 17.2 ps, hold of              PASS
                        ``bc_data[8]`` at FF), 434 arcs, looser by 1.8 ps at most (early
                        clock-to-output of ``scan_out[1]``), tighter by 8.5 ps at most
                        (setup of ``test_mode``)
``liberty_htp_top``     355 pins, 1,404 budget checks (least room 10.8 ps, hold of              PASS
                        ``tap_tms`` at FF), 678 arcs, looser by 0.3 ps at most (late
                        ``ahb_hreadyout``), tighter by 1.3 ps at most
``spef_htp_way``        27,311 nets and 117,108 connections at each corner                      PASS
``spef_htp_top``        30,703 nets and 116,361 connections at each corner                      PASS
======================  ======================================================================  ======

The three largest differences from the flat run of each view, as the check now
lists them:

=========  ===========================================================  ===========================================================
View       Looser than flat                                             Tighter than flat
=========  ===========================================================  ===========================================================
top, SS    late ``ahb_hreadyout`` 0.26 ps, ``ahb_hresp`` 0.12 ps,       late ``ahb_hrdata[23]`` 1.30 ps, ``[21]`` 1.27 ps,
           ``res_hit`` 0.01 ps                                          ``[24]`` 1.22 ps
top, FF    early ``ahb_hrdata[15]`` 0.00 ps, no other                   early ``scan_out[8]`` 0.35 ps, ``[7]`` 0.34 ps,
                                                                        ``[0]`` 0.33 ps
way, SS    late ``bist_fail[1]`` 1.64 ps, setup ``bist_invert``         setup ``test_mode`` 8.50 ps, late ``cand_slot[1]`` 3.93 ps,
           1.12 ps, setup ``bc_slot[0]`` 0.91 ps                        late ``bist_fail[3]`` 3.86 ps
way, FF    early ``scan_out[1]`` 1.84 ps, ``cand_slot[1]`` 1.67 ps,     early ``bist_fail[1]`` 1.10 ps, hold ``bist_invert``
           ``bist_fail[3]`` 1.64 ps                                     0.72 ps, hold ``bist_run`` 0.33 ps
=========  ===========================================================  ===========================================================

The partition's figures moved by up to 3.9 ps from the previous section's,
since its flat run now reads OpenROAD's SPEF in place of the layout tool's. The
top's SPEF has one net fewer than the layout tool's file had, a net without
connections that OpenROAD does not write. The old views, checked against the new
flat run, are the failing case of the changed check (186 faults, above).

Release 1.1 build
~~~~~~~~~~~~~~~~~

``make handoff`` ran in the clean rebuild of release 1.1 (commit 07802f0, four
threads, 884 s, :doc:`signoff-release-1-1`) from the final databases that
sign-off judged there, and passed every check with the figures of the table
above, to the digits shown, and the same three largest differences of each view.
In that build:

* The hand-off's SPEF of each level equals sign-off's own file
  (``parasitics/SS.spef``) apart from the date line.
* ``htp_top_flat.spef``, extracted for the views, equals the merged SPEF of the
  flat timing across the levels in the same build apart from the date line.
* The top's hold arc of ``scan_en`` to ``clk`` at FF is 139.86 ps in the view
  (its fall table at the least slews) and 139.86 ps in the check's flat run,
  both on the merged extraction. On the top's own parasitics, as in the section
  above, both were 136.06 ps.

Not run or not checked
----------------------

* ``signoff`` on the views. The GDS files were compared with sign-off's only byte
  by byte, as above.
* The written mode SDC files were not read back into a session of their own.
  Sign-off judges the sources.
* The partition's LEF has no check of the project's own, since sign-off's macros
  and lvs checks at the top judge it.
* The typical timing views were checked for their pins and arcs only, not against
  a flat run or the budgets. The AHB ports' arcs to ``clk``, which time the AHB
  slave through the clock mux in test, were not compared with the flat run.
* The merged SPEF (``htp_top_flat.spef``) has no check of its own against the
  netlists. The top's view check reads it in its flat run, which fails on any
  loaded net without parasitics.
* The top's views and the flat run that checks them read the same merged SPEF,
  so a fault of the flat DEF or of the merged extraction would show in neither
  of them. The flat timing across the levels, which sets the merged run beside
  one on each level's own parasitics, is where such a fault shows
  (:doc:`flat-merged`).
