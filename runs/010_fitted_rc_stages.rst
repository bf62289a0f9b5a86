Stages on the fitted RC values
==============================

This run rebuilt the block from synthesis with the flow of commit a6a7c65,
in a build folder of its own (``make BUILD=build/trial``), 8 threads. It
changed two things against run 007, and was judged at global route before
detailed routing started.

- Placement, the clock tree and global route estimate wires with the
  values of ``flow/layer_rc.tcl``, fitted to OpenRCX in run 009, in place of
  the kit's. The tree's own setting of M5 values for clock wires gave way to
  the fitted clock values, so that the post-clock-tree timing of the flow
  is the one that ``make rc-check`` judges.
- Global route keeps more of M2 and M3 for pin access: adjustments of 0.5 on
  M2, 0.35 on M3 and 0.15 above, in place of 0.25 on every layer. In run
  007's detailed route, 10,000 of the 17,040 markers after the first pass
  were on M2 (4,887 end-of-line keep-outs, 2,623 rechecks, 1,346 shorts),
  while global route had used only 19% of M2. That route took 4 h 49 min,
  77 minutes of it in the first pass.

Synthesis gave the same netlist as run 007 (``cmp`` on ``1_synth.v``).

Figures to global route
-----------------------

Setup WNS at SS in the func view, from the stages' own reports:

===============  ==========  ==========
Stage            Run 007     This run
===============  ==========  ==========
placement        +1.0 ps     +1.4 ps
clock tree       +3.4 ps     +47.3 ps
global route     -8.6 ps     +24.2 ps
===============  ==========  ==========

At global route there is no overflow. M2's demand fell from 197,725 to
157,433 and the total from 1,121,822 to 1,087,006. The stage added 729 hold
cells (594 in run 007), and the block has 51,394 cells and 7,184 um2 of
cell area (51,679 and 7,327 um2 in run 007). The worst path at global route
is the trace-back's result register (``u_traceback.res_tdata[4]``, +24.2
ps), then the R4 gating check on ``reg_phase`` (+26.8 ps).

The two runs' figures rest on different estimates, so the gain at the clock
tree is partly the estimate itself: the fitted signal values have less
resistance per micrometre (21 and 28 ohm/um against the kit's 32) and
slightly more capacitance. Run 009 found that estimate 10.9 ps optimistic
on average at the 200 worst endpoints. The stage reports give hold at FF
as -63.5 ps here and -60.9 ps in run 007, without the endpoints. In run 008's
finishing report a figure of this kind (-56.6 ps) came from the AXI4-Lite
outputs, read with both corners in one session, and sign-off, one corner a
session, saw hold met there.

Detailed route
--------------

Detailed routing started from this global route. Its first pass took 50 min
35 s (6 h 35 min of CPU) against 77 min 5 s (9 h 34 min) in run 007, and
left 16,034 markers against 17,040. The markers on M2 fell from 10,149 to
8,425, and those on M6 rose from 890 to 1,778::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    650      0     77      0     79      0     15      0    158      0      0
    Metal Spacing       68    303      0    742      0    237      0    189      0    641      0     25
    Recheck             11   2475      0   1528      0    502      0    210      0     46      0      2
    Short                0    848     13    174      8    202     39    257     28    414      1      4
    eolKeepOut           0   4149      0    319      0    372      0     81      0    519      0      0

The route ended with 0 markers after 3 h 16 min 37 s of detailed routing
(24 h of CPU), against 4 h 49 min in run 007, and the whole route stage,
global route and repairs included, took 13,263 s. Wire length is 615,507 um
with 528,357 vias.

=====  ==============  ==============
Pass   Run 007         This run
=====  ==============  ==============
0      77 min, 17,040  51 min, 16,034
1      101 min, 2,222  70 min, 1,752
2      39 min, 1,480   30 min, 947
=====  ==============  ==============

RC check on this route
----------------------

``make BUILD=build/trial rc-fit rc-check RC_FILE=flow/layer_rc.tcl`` judged
the values that the stages used (fitted in run 009 on run 007's route) on
this run's route, before any post-route repair::

    RC FIT FAIL: 72.9% of nets within 15% on net capacitance (wire alone 56.7%), 90% required
    C bound: searched as C direct on routed lengths, 5260 of 6977 (75.4%), the most that per-layer values reach on this route
    extracted slack, worst to last (ps)                 33.2 to 152.5
    estimated less extracted, mean (ps)                 +3.4
    within 30 ps                                        140 (70.0%)
    RC SLACK FAIL: 60 of 200 endpoints off by more than 30 ps or not found

With the flow estimating on these values, the mean slack difference fell to
+3.4 ps (+10.9 ps in run 009), but single endpoints still miss by up to
116 ps, most of them on the disparity reader's port and control registers.
Both targets stay missed. Extracted setup slack before any ECO is +33.2 ps
(+27.5 ps on run 007's route).

The ECO, the GDS and sign-off were not run on this route.
