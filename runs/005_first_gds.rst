First routed GDS
================

This run took the RTL of commit 0d9a90c, which has the trace-back skid
register and the ``res_tlast`` reset, from synthesis through every stage to
GDS with 8 threads: synthesis, floorplan, grid, scan and placement of commit
2b167eb, the clock tree and routing of commit af2081e, and the finishing
stage of commit 2ff33d7. It is the database of the first full sign-off run.

=====================================  =========  =========  =========  ==========  =========
Figure                                 Synthesis  Placement  Tree       Global      Extracted
                                                                        route       (finish)
=====================================  =========  =========  =========  ==========  =========
Setup WNS, func, SS (ps)               +16.7      -26.9      +8.3       -12.0       +19.4
Setup TNS, func, SS (ps)               0          -80.1      0          -12.0       0
Hold WNS, func, FF (ps)                ,          ,          -39.3      -40.1       -37.3
Hold WNS, shift, FF (ps)               ,          ,          +7.4       +8.3        -13.7
Hold WNS, func, SS (ps)                ,          ,          -10.7      -10.4       -14.8
Cells                                  43,040     ,          50,363     50,671      50,671
Cell area (um2)                        5,606      ,          7,281      7,313       7,313
SLVT share                             ,          ,          13.9%      13.8%       13.8%
Global-route overflow                  ,          0          ,          0           ,
Router violations                      ,          ,          ,          ,           0
=====================================  =========  =========  =========  ==========  =========

The figures are the flow's own reports (``build/flow/reports/*_timing.rpt``),
which load both corners in one session. The tree and global-route repairs
added 3,456 and 299 hold cells in the func view and 2 in the shift view. The
detailed route took 5 passes to 0 violations and 601,614 um of signal wire.
The route stage ran for 6,104 s, the finishing stage (fill, extraction, GDS)
for 137 s.

Hold at FF in the flow's reports
--------------------------------

The worst func hold paths at FF are the AXI4-Lite outputs (``axil_rvalid``
-35.5 ps, ``axil_bvalid`` -28.9 ps at global route). Their capture clock in
the flow's session shows the SS delays up to the register clock gate::

    capture   11.16   11.16 ^ clk (in)
              36.31   47.47 ^ clock_root13236/Y (BUFx16f_ASAP7_75t_R)
              44.34   91.80 ^ register_gate_clock13251/Y (BUFx12_ASAP7_75t_R)
    launch     4.17    4.17 ^ clk (in)
              15.08   19.25 ^ clock_root13236/Y (BUFx16f_ASAP7_75t_R)

This is the timer mixing corners for a generated clock when several corners
are loaded in one session. Sign-off times one corner a session, so its hold
figures, not these, decide (see below). The repair stages still try to mend
these paths and fail on them (RSZ-0064).

Port registers
--------------

The clock report lists 243 registers on ``clk`` port paths outside the
window at SS (the report uses 5% of the period, 56.1 ps):

============================================  ========  ================
Register                                      From mean Port
============================================  ========  ================
``u_pointer_store.staging[0][764]``           +94.1 ps  ``scan_out[12]``
``u_pointer_store.staging[0][253]``           +86.0 ps  ``scan_in[6]``
``u_reader.beat_data[100]``                   -75.1 ps  ``disp_tdata[100]``
``u_reader.beat_data[0]``                     -71.6 ps  ``disp_tdata[0]``
============================================  ========  ================

Two causes stand out. The 256 ``beat_data`` registers behind ``disp_tdata``
hang on leaves that TritonCTS balanced only coarsely, some 70 ps ahead of the
mean. A few chain heads and tails in the pointer staging hang on a clock
gate's long leaf net, whose repeater adds its own delay, and arrive 65 to
94 ps late. A trial tree before this run put about 30 ps buffers in front of
every early leaf, which brought the count to one register at global route,
but its repeaters for long leaf nets were fed from the far driver's input
net, and their wires gave some sinks 1,000 ps of latency (setup -48.2 ps at
global route). That trial was not kept. The next tree needs the early-leaf
delays with repeaters that stay on their leaf's own net.

Net names
---------

The first sign-off start on this database stopped in the netlist checks::

    ERROR: Cannot add cell `\clock_repeater13252' because a signal with the
    same name was already created

``insert_buffer`` names a new net after its buffer. The finishing stage now
gives the 321 such nets a ``_net`` suffix before it writes the database and
netlist, and the flow's own SPEF read, which had warned on the same names,
is clean.

What failed or was not run
--------------------------

Setup is met on the extracted wires in the flow's report. Hold is not met in
the flow's report (-13.7 ps in shift at FF, -14.8 ps at SS in both views,
apart from the corner-mixing paths), and no repair after routing was run.
The port registers above are outside the window. The RC fit on this route
misses both targets (``make rc-fit``, ``make rc-check``: 60.8% of nets and
134 of 200 endpoints). The sign-off figures are in the record of the
sign-off run.
