Runs
====

One row per layout run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty, hold at the
fast corner, clocks ideal before the clock tree and propagated from it on, wires
estimated before detailed routing and extracted after it. Overflow is the global
router's total; DRC is the detailed router's count. Cells and area leave out
macros, taps and fillers. The final figures of top-5 and top-6 come from layouts
with routing shorts and are no measure of their timing.

========  ==========  ========  ===========  =========  ========  ========  =========  ======  ===========  =========================
Run       Level       Commit    Stage        WNS (ps)   TNS (ps)  Hold      Overflow   DRC     Area (um2)   Record
========  ==========  ========  ===========  =========  ========  ========  =========  ======  ===========  =========================
way-1     htp_way     (work)    place        0.0        0.0       -1.4      --         --      2,839.4      :doc:`way-first-place`
way-2     htp_way     (work)    place        0.0        0.0       -1.4      --         --      2,720.9      :doc:`way-first-place`
sizing    htp_way     c81f71c   synthesis    --         --        --        --         --      --           :doc:`way-sizing`
way-3     htp_way     c81f71c   place        0.0        0.0       -1.5      --         --      3,561.2      :doc:`way-sizing`
top-1     htp_top     (work)    global       -541       -152,000  +1        625,009    --      4,787        :doc:`top-first-global`
top-2     htp_top     edebb72   global       -22.1      -648      +1.9      50,687     --      4,545        :doc:`top-second-place`
top-2     htp_top     edebb72   place        -73.1      -2,150    +2.1      --         --      4,606        :doc:`top-second-place`
top-3     htp_top     958d43c   global       -98.3      -1,641    0.0       --         --      4,513        :doc:`top-third-groute`
top-3     htp_top     958d43c   place        -53.1      -1,237    -0.2      --         --      4,576        :doc:`top-third-groute`
top-3     htp_top     958d43c   groute       -118.9     -9,540    -0.2      12,103     --      4,576        :doc:`top-third-groute`
top-4     htp_top     18632e8   global       +18.2      0         0.0       --         --      4,558        :doc:`top-fourth-place`
top-4     htp_top     18632e8   place        -15.7      -176      -0.2      --         --      4,610        :doc:`top-fourth-place`
top-4     htp_top     18632e8   groute       -101.0     -310      -0.2      10,513     --      4,610        :doc:`top-fourth-place`
way-4     htp_way     e444328   cts          +37.8      0         +7.9      --         --      3,657        :doc:`way-first-route`
way-4     htp_way     e444328   groute       +49.4      0         +10.2     0          --      3,681        :doc:`way-first-route`
way-4     htp_way     e444328   final        +56.4      0         +8.8      0          0       3,681        :doc:`way-first-route`
way-4     htp_way     e444328   sign-off     +68.9      0         +10.0     --         0       3,681        :doc:`signoff-way-first`
top-5     htp_top     a627cf7   cts          +22.3      0         +8.4      --         --      5,081        :doc:`top-first-route`
top-5     htp_top     a627cf7   groute       -367.5     -40,176   -86.6     45,285     --      5,315        :doc:`top-first-route`
top-5     htp_top     a627cf7   final        -210.7     -4,313    -91.6     45,285     227k    5,315        :doc:`top-first-route`
way-4     htp_way     e34c55a   sign-off     +68.9      0         +10.0     --         0       3,681        :doc:`signoff-top-first`
top-5     htp_top     85430b8   sign-off     --         --        --        45,285     89k     5,315        :doc:`signoff-top-first`
top-6     htp_top     222a87f   cts          +19.2      0         +3.8      --         --      4,859        :doc:`top-channels`
top-6     htp_top     222a87f   groute       -109.2     -277      +6.2      7,581      --      5,174        :doc:`top-channels`
top-6     htp_top     222a87f   final        -95.0      -345      -101.9    7,581      81k     5,174        :doc:`top-channels`
top-6     htp_top     222a87f   sign-off     --         --        --        7,581      68k     5,174        :doc:`signoff-top-second`
way-4     htp_way     3fa59c6   sign-off     +68.9      0         +10.0     --         0       3,681        :doc:`signoff-top-second`
top-7     htp_top     0aa5519   cts          +19.9      0         +7.1      --         --      4,861        :doc:`top-rails`
top-7     htp_top     0aa5519   groute       -62.4      -139      +10.0     30         --      5,073        :doc:`top-rails`
top-7     htp_top     0aa5519   final        -31.8      -117      +7.7      30         69k     5,073        :doc:`top-rails`
top-7     htp_top     f3876eb   sign-off     -14.3      -16       -0.6      30         44k     5,073        :doc:`signoff-top-third`
way-4     htp_way     0aa5519   sign-off     +68.9      0         +10.0     --         0       3,681        :doc:`signoff-top-third`
top-8     htp_top     7432e55   cts          +46.0      0         +8.4      --         --      4,775        :doc:`top-rails`
top-8     htp_top     7432e55   groute       +85.8      0         +9.1      199        --      5,015        :doc:`top-rails`
top-8     htp_top     7432e55   final        +46.9      0         +8.3      199        69k     5,015        :doc:`top-rails`
top-8     htp_top     3a041a1   sign-off     -28.6      -264      +4.9      199        45k     5,015        :doc:`signoff-top-third`
way-4     htp_way     a19e7cb   sign-off     +68.9      0         +10.0     --         0       3,681        :doc:`signoff-way-bench`
way-5     htp_way     659458f   final        +45.6      0         +10.1     0          0       3,688        :doc:`top-corridor`
way-5     htp_way     6115490   final        +82.2      0         +9.8      0          0       3,684        :doc:`top-corridor`
way-5     htp_way     6115490   sign-off     +100.6     0         +9.6      --         0       3,684        :doc:`top-corridor`
corr-1    htp_top     (work)    groute       +95.2      0         +10.0     0          --      4,856        :doc:`top-corridor`
corr-2    htp_top     (work)    groute       +99.4      0         +10.0     0          --      4,886        :doc:`top-corridor`
corr-2    htp_top     (work)    final        +78.5      0         +9.0      0          4,312   4,886        :doc:`top-corridor`
corr-2s2  htp_top     (work)    groute       +100.2     0         +10.0     0          --      4,971        :doc:`top-corridor`
top-9     htp_top     adf723d   cts          +23.4      0         +2.6      --         --      4,829        :doc:`top-corridor`
top-9     htp_top     adf723d   groute       +72.1      0         +10.0     0          --      5,049        :doc:`top-corridor`
top-9     htp_top     adf723d   final        +36.3      0         +7.5      0          0       5,057        :doc:`top-corridor`
top-9     htp_top     adf723d   sign-off     +63.7      0         +4.8      0          0       5,057        :doc:`top-corridor`
top-9m    htp_top     032b559   final        -16.7      -17       +8.3      0          0       5,036        :doc:`top-corridor`
top-9e    htp_top     (work)    final        -35.9      -39       +7.5      0          0       5,061        :doc:`top-corridor`
top-10a   htp_top     (work)    final        +81.6      0         +7.5      0          0       --           :doc:`top-drivers`
top-10a   htp_top     (work)    sign-off     +70.5      0         +4.8      --         --      --           :doc:`top-drivers`
top-10b   htp_top     (work)    final        +81.6      0         +7.5      0          0       5,058        :doc:`top-drivers`
top-10b   htp_top     (work)    sign-off     +70.6      0         +4.8      --         --      5,058        :doc:`top-drivers`
way-5     htp_way     af443f8   final        +82.2      0         +9.8      0          0       3,684        :doc:`signoff-release`
way-5     htp_way     af443f8   sign-off     +100.6     0         +9.6      --         0       3,684        :doc:`signoff-release`
top-10    htp_top     af443f8   cts          +23.4      0         +2.6      --         --      4,829        :doc:`signoff-release`
top-10    htp_top     af443f8   groute       +72.1      0         +10.0     0          --      5,049        :doc:`signoff-release`
top-10    htp_top     af443f8   final        +81.6      0         +7.5      0          0       5,058        :doc:`signoff-release`
top-10    htp_top     af443f8   sign-off     +70.6      0         +4.8      0          0       5,058        :doc:`signoff-release`
way-5     htp_way     07802f0   final        +82.2      0         +9.8      0          0       3,684        :doc:`signoff-release-1-1`
way-5     htp_way     07802f0   sign-off     +100.6     0         +9.6      --         0       3,684        :doc:`signoff-release-1-1`
top-10    htp_top     07802f0   cts          +23.4      0         +2.6      --         --      4,829        :doc:`signoff-release-1-1`
top-10    htp_top     07802f0   groute       +72.1      0         +10.0     0          --      5,049        :doc:`signoff-release-1-1`
top-10    htp_top     07802f0   final        +81.6      0         +7.5      0          0       5,058        :doc:`signoff-release-1-1`
top-10    htp_top     07802f0   sign-off     +70.6      0         +4.8      0          0       5,058        :doc:`signoff-release-1-1`
rcx-pos   htp_way     4a19cc2   extraction   --         --        --        --         --      --           :doc:`flat-merged`
rows      both        1aaae83   flat         +94.5      0         --        --         --      --           :doc:`flat-merged`
top-10    htp_top     1238c6a   power        --         --        --        --         --      5,058        :doc:`power`
way-6a    htp_way     (work)    final        +45.9      0         +8.5      0          0       3,106        :doc:`power`
way-6a    htp_way     (work)    sign-off     +71.1      0         +8.3      --         0       3,106        :doc:`power`
way-6     htp_way     9815a9e   final        +52.2      0         +9.7      0          0       3,063        :doc:`signoff-release-1-2`
way-6     htp_way     9815a9e   sign-off     +67.3      0         +9.3      --         0       3,063        :doc:`signoff-release-1-2`
top-11    htp_top     9815a9e   cts          +35.8      0         -0.7      --         --      4,864        :doc:`signoff-release-1-2`
top-11    htp_top     9815a9e   groute       +103.7     0         +10.1     0          --      5,058        :doc:`signoff-release-1-2`
top-11    htp_top     9815a9e   final        +16.0      0         +9.5      0          0       5,063        :doc:`signoff-release-1-2`
top-11    htp_top     9815a9e   sign-off     +34.3      0         +8.3      0          0       5,063        :doc:`signoff-release-1-2`
top-12    htp_top     241118e   final        +15.9      0         +9.5      0          0       5,064        :doc:`signoff-release-1-2`
top-12    htp_top     241118e   sign-off     +34.1      0         +8.3      0          0       5,064        :doc:`signoff-release-1-2`
top-13    htp_top     2c54b74   groute       +99.9      0         +10.0     1          --      4,878        :doc:`tap-update`
top-14    htp_top     f778be1   final        +72.4      0         +8.9      0          0       4,855        :doc:`tap-update`
top-14    htp_top     af4f35b   sign-off     +52.1      0         +6.9      0          0       4,855        :doc:`tap-update`
========  ==========  ========  ===========  =========  ========  ========  =========  ======  ===========  =========================

"(work)" marks a run on RTL or scripts before they were committed; its record
says what differed.

The first complete CI run and its sign-off excerpts are in :doc:`signoff-ci`, the
project's own checks in :doc:`own-checks`, and the outline at RTL freeze in
:doc:`die-area`. Top-5's sign-off row gives the markers of sign-off's own routing
check; its timing could not run, and the same holds for top-6's. From top-7 on the
top's parasitics read and sign-off times it, on a layout that still has shorts. The
partition's row at a19e7cb is a run with the release bars, on its own testbench
(:doc:`signoff-way-bench`).

Way-5, the corr trials and top-9 are in :doc:`top-corridor`: the partition's M6
corridor, the formats kept to the strip and the grid of :doc:`top-grid`. Corr
trials ran on copies of the working tree; their rows before detailed routing are
judged by the routability estimate in that record, and corr-2's markers are the
grid's V6 faults in the corridors. Top-9m and top-9e are the slew attempts on
top-9's sources. Top-10a and top-10b tried the ECO's stronger drivers on copies of
the working tree (:doc:`top-drivers`); their sign-off rows are runs of the
``electrical`` and ``slack`` checks alone. Way-5 and top-10 at af443f8 are the
clean rebuild of release 1.0 (:doc:`signoff-release`), and at 07802f0 that of
release 1.1 (:doc:`signoff-release-1-1`), which gave the same layouts and
figures. Rcx-pos is the extraction of the partition alone at other places and
orientations (``scripts/rcx_position.py``), on way-5's final DEF; rows is the
worst setup within each partition copy, flat on the merged extraction
(``scripts/flat_rows.sh``), in the release 1.1 rebuild.

Top-10 at 1238c6a is release 1.1's top layout measured again with its power
and drop over the full-rate window (``--only power,ir``). Way-6a was the first
trial of the partition's power changes, on the working tree; way-6 and top-11 are
the layouts of the clean rebuilds at 761d2bc and 9815a9e, the same byte for
byte as on the working tree (:doc:`power`, :doc:`signoff-release-1-2`). Top-12
is top-11 with the ECO redone under a lower slew target, the layout of release
1.2; a fresh clone of 241118e gives it again, and so does the one-pass clean
rebuild of 37f51e9, with way-6. Final rows are the layout tool's
own extraction; on OpenROAD's, which sign-off uses, the ECO ended at +34.3 ps
for top-11 and +34.1 ps for top-12.

Top-13 and top-14 lay out the top with the TAP's mended RTL (:doc:`tap-update`).
Top-13 stopped at global route on one track of overflow beside a partition's
edge; top-14 is the same RTL with a halo of two rows around the partitions, the
layout of the current design, signed off at af4f35b.

The top's supply grid, rebuilt on top-8's layout for each change and judged by
sign-off's drop check alone, is in :doc:`top-grid` (grid-0 and grid-1).
