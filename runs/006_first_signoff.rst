First full sign-off
===================

``signoff run signoff/stixel.toml --record`` ran every check on run 005's
GDS and database, in the func and shift modes at SS, TT and FF with extracted
parasitics, in about 16 minutes with 8 jobs. The verdict::

    SIGNOFF FAIL stixel (not signed off): 24 passed; failed: rtl, slack,
    clocks, electrical

The figures went to ``runs/signoff.csv``.

=============================  ==================================================
Figure                         Value
=============================  ==================================================
Setup slack, func              +21.6 ps at SS, +85.8 ps at TT, +95.5 ps at FF
Setup slack, shift             +4,270 ps at SS
Hold slack, both modes         -18.1 ps at SS, -15.3 ps at TT, -12.9 ps at FF
Clock latency, clk at SS       474 ps mean
Port-register skew, clk at SS  94.1 ps against 56.1 ps
Clock slew at TT               88.4 ps against 60 ps
Power, workload                72.5 mW (59.4 mW of it the SRAMs' assumed power)
Static IR drop, func           1.13% (7.9 mV)
Coverage                       100% lines, 99.6% branches
Mutants                        28 of 30, 17 of 20
Router and DRC markers         0; DRC on 144 of the die's 720 windows
=============================  ==================================================

The review's two timing cases show in this run. The ``reg_phase`` gating check
on the register clock gate is the worst setup path of the run, +21.6 ps at
SS. The reset-to-ready paths meet: ``rst_n`` to ``foot_ready`` +39.2 ps, and
``reg_rst_n`` to the AXI4-Lite ready and valid outputs +65.3 ps and better.

Misses
------

- Hold: one path at SS and TT, ``scan_in[1]`` to the SI pin of
  ``u_reader.beat_data[46]``, and four at FF, the worst by 12.9 ps. No hold
  repair runs after routing yet. The AXI4-Lite output hold misses of the
  flow's own reports do not appear here, which confirms that they come from
  corner mixing in the flow's two-corner session.
- Port skew: the ``disp_tdata`` registers arrive about 70 ps early and some
  pointer-staging chain ends up to 94 ps late (run 005 gives the cause).
- Clock slew: 30 pointer-staging clock pins behind long clock-gate leaf nets.
- Electrical: a single ``TIELOx1`` drives 153 register D pins across the die,
  at 7.5 ns of slew, because the flow never splits tie fan-out, and 33
  AXI4-Lite inputs reach logic with no port buffer.
- ``rtl``: 190 of 6,726 registers' next states differ from the RTL, the
  recursion lanes' ``best_of_four[1]`` first, and 96 data-cost
  ``prefix_delay`` registers have no partner. ``equiv`` (final netlist against
  synthesis) passes and the bench passes on both netlists in ``gatesim``, so
  the mismatch lies between the RTL and synthesis. Its cause was not looked
  into in this run.

Not checked here
----------------

The function checks (bench, gatesim, mutants, coverage, power's workload)
ran on a working copy of the testbench with additions that were not yet
committed. Shift-mode IR drop was not measured.
