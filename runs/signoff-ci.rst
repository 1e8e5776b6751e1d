Sign-off in CI: first complete run
==================================

``.ci/run`` ran in a fresh clone of commit 5db7a17 with an empty home folder and
passed in 19 min 28 s (eight threads). Excerpts of the sign-off command's output:

Top, lock, design, testbench and mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        17 of 17 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 556 s
    SIGNOFF PARTIAL htp_top (not signed off): 4 passed

Partition, with its own bench as an extra bench::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 210 s
    SIGNOFF PARTIAL htp_way (not signed off): 4 passed

Early sign-off of the globally placed partition and of the top's netlist::

    SIGNOFF PARTIAL htp_way (not signed off): 5 passed
    SIGNOFF PARTIAL htp_top (not signed off): 4 passed; not applicable: placement

Mutants caught: top 26 of 30 and 19 of 20 in control logic, partition 28 of 30
and 17 of 20. The survivors are the scan exit lockup pass-through (``scan_out``
is not checked, since stitching changes it), an aligner bit that only key
lengths beyond any legal layout reach, a reset synchronizer stage losing its
reset, one engine wait condition, the memory enable held on in idle slots, and
idle-state logic of the BIST engine. SIGNOFF PARTIAL is the best verdict these
partial runs can give; no full sign-off run has been made.

Coverage in CI, three lines side by side
----------------------------------------

From commit 85430b8 CI runs coverage too, and its three lines (each level's
lock, design, testbench, coverage and mutant checks, and the flow) run side by
side on four threads each. ``.ci/run`` in a fresh clone of that commit with an
empty home folder passed in 17 min 26 s, while a layout run used eight more
threads of the machine. Its step lines, with the command lines shortened::

    CI done in 567 s: signoff run signoff/htp_way.toml -j 4 --only lock,design,bench,coverage,mutants
    CI done in 1046 s: signoff run signoff/htp_top.toml -j 4 --only lock,design,bench,coverage,mutants
    CI done in 54 s: make global equiv check BLOCK=htp_way
    CI done in 323 s: make early BLOCK=htp_way
    CI done in 189 s: make synth BLOCK=htp_top
    CI done in 203 s: signoff run signoff/htp_top.toml -j 4 --early build/htp_top/synth.v
    ci: passed in 1046 s

The top's line is the longest, and its mutant check takes 1,043 s of it. The
top's synthesis now builds the partition to its routed views first, since the
top reads the partition by the views of its final layout.

CI after the top's second pass
------------------------------

``.ci/run`` in a fresh clone of commit 8cea6d8, with no home folder given, passed
in 18 min 5 s with the machine otherwise idle; the top's bench now has the stash's
near-miss lookups. Its step lines, with the command lines shortened::

    CI done in 69 s: make global equiv check BLOCK=htp_way
    CI done in 398 s: make early BLOCK=htp_way
    CI done in 152 s: make synth BLOCK=htp_top
    CI done in 653 s: signoff run signoff/htp_way.toml -j 4 --only lock,design,bench,coverage,mutants
    CI done in 215 s: signoff run signoff/htp_top.toml -j 4 --early build/htp_top/synth.v
    CI done in 1084 s: signoff run signoff/htp_top.toml -j 4 --only lock,design,bench,coverage,mutants
    ci: passed in 1084 s

Runs of the same at commit 5608360 and at 37e028a passed in 17 min 19 s and
17 min 5 s (ci: 1,025 s).

CI after the top's third pass
-----------------------------

``.ci/run`` in a fresh clone of commit 3a041a1, with no home folder given, passed in
16 min 55 s (ci: 1,014 s) while the machine ran the project's own checks beside it.
The partition's bench now has its new reset, BIST-start and bypass checks, and the
top's sign-off configuration its chain-end crossing by pattern. The later commit
9fc37ae changes only records and the pending rows' texts.
