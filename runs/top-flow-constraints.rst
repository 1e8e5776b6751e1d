Top: the flow's mode against the signed-off modes
=================================================

Sign-off of top-8 (commit 3a041a1) missed setup by 28.6 ps on ten paths from
``rst_n`` into ``u_key_ingress.g_format[*].bank_q[116]`` in func and mbist, and
found 21 pins over the 320 ps slew limit. The final layout of top-8 was loaded
with its extracted wires in the layout tool, with the slow and fast libraries as
the flow's stages read them, once with each mode's SDC, and the worst slack of
every endpoint was compared.

Cause. The flow's mode gave ``rst_n`` and ``hresetn`` the 10 ns test period on
every path into a reset load, for the synchronizers' test bypass. Synthesis had
folded the bypass mux into gates that ``test_mode`` held low does not cut, so
func and mbist time the bypass at one core period, and repair never saw it. The
old flow mode was kinder than a signed-off mode at 3,290 endpoints, among them
the synchronizers' reset pins and ``scan_out``, which it bounded at 6 ns against
func's 943 ps.

Fix. The flow now keeps one period of each reset's clock on every path and the
func bound on ``scan_out``, and gives ``scan_en`` tap's bound less the setup
uncertainty. The mux's select arcs are disabled in place of the gating
inference, which synthesis could not read. The flow states the 320 ps slew
limit, and the ECO rounds start on slew, load and fanout violations too.

============================================  ==============  ==============
Worst ``rst_n`` path to ``bank_q[116]``       old flow SDC    new flow SDC
============================================  ==============  ==============
final layout, extracted wires                 +8,988.8 ps     -68.2 ps
global route again on the groute database     +9,016.3 ps     -110.5 ps
func SDC on the final layout (reference)      -34.8 ps        -34.8 ps
============================================  ==============  ==============

The flow times these paths 33 ps worse than func because ``test_mode`` is free
there, so the bypass arcs that func shuts count as well.

With the new SDC no setup endpoint is kinder in the flow than in a signed-off
mode, except one register path by 0.6 ps. Hold is kinder by 3.4 ps at the
``scan_en`` and ``scan_in`` loads against tap and shift, because tap puts the
AHB slave's flip-flops on ``clk`` and so moves the mean arrival that the port
delays count from. The flow's hold margin of 10 ps covers that before the ECO,
and the ECO's does not.

The layout tool sees 24 pins over 320 ps on the final layout (one is the
``scan_out[0]`` port, which only the new limit covers). Of sign-off's 21 pins it
sees 14 over the limit. The other seven (``_20933_/Y`` at 433 ps in sign-off,
128 ps here) lie on nets that the routing's shorts join in sign-off's
extraction. The constraint checks of the global stage pass with the new SDC at
both levels, and synthesis reads both without a warning. No layout was rebuilt
and no sign-off was run with the new constraints.
