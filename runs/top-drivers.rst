Slew at the top: stronger drivers in the ECO
============================================

Top-9 (:doc:`top-corridor`) routed clean and met timing in sign-off, but slew
exceeded 320 ps on 10 pins at SS, worst 482 ps at ``rebuffer892/A``, on nets that
the detailed router takes round the spine over columns 2 and 3. Repair that adds
buffers (at global route, or in ECO rounds to a lower limit) routed those nets
again, they detoured again, and each attempt left more pins over. This record
covers the step that replaced those attempts: at the end of the ECO stage each
slow net's driver is made stronger instead (``flow/lib/eco.tcl``, "Stronger
drivers"; the top's ``drive_slew_ps`` and ``drive_margin_pct`` in
``flow/htp_top/eco.tcl``).

The trials ran on copies of the working tree, on the partition way-5 as a fresh
clone of c69b5c2 built it, with the top's flow at 4 threads. The clean rebuild
at 8 threads (top-10) gave top-10b's figures exactly.

Top-10a: the flow's own extraction, target 272 ps
-------------------------------------------------

The first version swapped each LVT driver of a net with a pin over 272 ps (85% of
the limit) for the SLVT cell of the same size (same footprint, nothing routed
again), then made SLVT buffers and inverters larger, choosing the smallest size
that brings the net under the target on the present wires, and routed what that
moved. In the flow's view: 28 drivers swapped, 15 made larger (among them
``load_slew14084`` from BUFx2 to BUFx16f, the driver of top-9's worst net), the
router's first pass left 35 markers and its last none, and 3 pins stayed over
272 ps with none over the limit. Setup +81.6 ps at SS and hold +7.5 ps at FF
(its cell count and area were not kept, since top-10b was built in the same
folder).

Sign-off's ``electrical`` and ``slack`` on that layout (``--only``, 4 threads)::

    fail slew/func/SS: 3 pins over; worst rebuffer3574/A 0.3265 ns (at most 0.32),
        u_way7/bist_run 0.3214 ns (at most 0.3178)
    PASS  slack        84 of 84 items passed
    figures: period_ns=0.943 setup_slack_ns=0.070542 hold_slack_ns=0.004828

TT and FF passed. The third pin was ``u_way6/bist_run`` at 319.9 ps, against the
partition's input limit of 317.8 ps.

Cause: the two extractions
--------------------------

The flow read ``rebuffer3574/A`` at 255 ps; the same timer, given sign-off's SPEF
of this layout instead of the flow's, read 326.6 ps, so the difference lies in the
extraction, not in the timer. On that net (``net3573``) the totals agree, 52.8 fF
and 2,978 ohm in the flow's file against 55.3 fF and 2,985 ohm in sign-off's, but
the layout tool's extractor spreads the capacitance along the wire, while
OpenROAD's, which sign-off runs, keeps the couplings and ties them to a few nodes
(two of 15.8 and 15.5 fF at the far half of the net). Top-9's worst pin read
446 ps in the flow and 482 ps in sign-off, the bist_run pins 306 ps and 321 ps.
No fixed margin on the flow's own figures covers a spread from 5% to 28%.

Top-10b: OpenROAD's extraction, target 300 ps
---------------------------------------------

The step now times slews on a SPEF that OpenROAD extracts from the stage's DEF
with the kit's rules and the platform's cut resistances (``flow/lib/rcx.tcl``),
the model sign-off reads; everything else in the flow keeps the layout tool's
extraction. The target is 300 ps, 6% under the limit, and a net that no larger
driver of its kind brings under it is buffered by repair with a 6% slew margin.
Up to two rounds, each routed again in detail.

* After the ECO rounds, by OpenROAD's extraction: 17 pins over 300 ps, 10 over the
  limit (the flow's own extraction had seen 1).
* Round 1: 13 drivers swapped to SLVT, 9 made larger, and the net to
  ``u_way6/bist_run`` and ``u_way7/bist_run``, whose CKINVDCx20 driver is the
  largest of its kind, buffered once.
* Round 2: one driver made larger (that net's new inverter, INVx1 to INVx4).
* Then no pin over 300 ps and none over the limit; setup +70.8 ps and hold
  +4.0 ps on OpenROAD's extraction (+81.6 ps and +7.5 ps on the flow's own);
  29,776 cells, 5,057.7 um2, SLVT 4.4%; no routing marker.

Sign-off's ``electrical`` and ``slack`` on that layout passed every slew,
capacitance and fanout item at SS, TT and FF in all four modes; ``electrical``
failed only on the pending row of top-9's slew, under which nothing failed any
more, and the row was removed (commit af443f8)::

    FAIL  electrical   25 of 26 items passed
        fail pending/*: nothing fails under the pending row htp_top:electrical: remove the row
    PASS  slack        84 of 84 items passed
    figures: period_ns=0.943 setup_slack_ns=0.070615 hold_slack_ns=0.004828

Hold at the top is the thinnest figure: +4.8 ps at FF in both trials, as in top-9.
