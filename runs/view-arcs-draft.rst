Hand-off views: the hold arc of scan_en
=======================================

In the release build (top-10 and way-5 at af443f8) the top's FF view gives
``scan_en`` a hold arc to ``clk`` of 136.1 ps, where the flat run of the views
check found -39.4 ps. On top-8 the two were 169.5 ps and 138.5 ps. We timed the
release build's top again in two sessions. The first repeats the view's session
(FF libraries, the partition as its FF view, ``final.odb``, ``views.sdc``,
extraction as in ``flow/lib/abstract.tcl``). The second repeats the flat setup of
``scripts/flat_port_arcs.tcl``, with both levels' netlists and hand-off SPEF, a
zero input delay on ``scan_en`` and no uncertainty. Each ran
``report_checks -path_delay min -from scan_en`` with the clock paths expanded.

Cause
-----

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
---

``scripts/flat_port_arcs.tcl`` now works out the figure of every path that the
search returns and keeps the worst. That is the largest for setup, hold and late
clock-to-output, and the least for early clock-to-output. The views, the
constraints and the check's tolerance are unchanged.

We wrote the top's three views again from the release build's ``final.odb``
with ``flow/lib/abstract.tcl``. They match the release's views apart from their
dates. We then ran both levels' flat runs at SS and FF and
``scripts/check_liberty.py`` as ``make handoff`` runs them. Both levels pass,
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

Not run or not checked
----------------------

* ``make handoff`` itself. The views and checks ran out of band on copies of the
  release build.
* Top-8's numbers were not timed again. Its 31.0 ps was not traced to its two
  paths.
* In the flat setup, the partitions' entries of ``scan_en`` were not reported
  one by one.
* The typical views and the hold arc of ``scan_en`` to ``hclk`` are still not
  compared with a flat run.
