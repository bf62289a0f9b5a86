ECO on run 007 with every other wire held
==========================================

Run 007's routed database (``5_4_route.odb``, 0 router markers) had four
sign-off misses before its ECO: hold at FF (-9.5 ps at the prefix SRAMs'
address pins), clock slew at TT (167.45 ps on 13 pointer staging registers),
signal slew on 7 pins at SS and 11 at FF, and no port buffer on
``reg_phase``. Its ECO stage as it stood routed the whole die again from its
first pass (65 minutes and 1,105 markers after a handful of cell changes),
so it was stopped. This run rebuilt the ECO stage around a router session
that sees only the changed nets, and took run 007 through it, the finishing
stage and the whole sign-off three times. 8 threads throughout, sign-off
with ``-j 8``.

The ECO stage
-------------

``flow/eco.tcl`` makes the edits, one corner a session on the SPEF of a
session that only extracts, and takes the wires off every net it touched.
``flow/eco_route.tcl`` reads the edited database's DEF, turns every net that
still has wires into a special net, and routes the rest.
``flow/eco_merge.tcl`` encodes the router's wiring back into the edited
database from the DEF that the router session writes (``read_def
-incremental`` takes no wiring), and checks that each merged net reads back
as routed. The SS session now also gives a buffer of its own to register
clock pins past 68 ps at SS, puts a port buffer on any input that meets
logic directly (``reg_phase``, kept from repair), and both sessions size up
or buffer the drivers of edges past 300 ps.

The clock threshold comes from a TT probe of run 007's routed database. The
slow staging leaves are wire-bound, so TT comes close to SS::

    SS (ps)  TT (ps)  pin
    178.4    167.4    u_pointer_store.staging[608]$_DFFE_PP_/CLK
     90.1     77.5    u_pointer_store.staging[560]$_DFFE_PP_/CLK
     71.1     60.6    u_pointer_store.staging[742]$_DFFE_PP_/CLK
     72.4     60.4    u_pointer_store.staging[567]$_DFFE_PP_/CLK
     71.4     58.4    u_pointer_store.staging[684]$_DFFE_PP_/CLK

Every pin over 60 ps at TT was over 71 ps at SS. A first threshold of 55 ps
at SS took 50 leaves, among them the register leaves that the port registers
had just moved to, and was dropped before it ran further.

Attempt A: held nets keep their regular wires
---------------------------------------------

The first router session only marked the held nets special. The ECO took 20
minutes (SS 231 s, FF 227 s, router 679 s, merge 25 s) for 190 nets, and
the router reported 0 markers. Sign-off (``make signoff-full``) then said::

    FAIL  routing      3 of 31 items passed, 1622 s
        fail shorts: 804 shorts: _17911_ to net12828 on M2 at 25.929 93.375 um, ...
    FAIL  lvs          6 of 7 items passed, 500 s
        fail shorts: 111 shorts: _00540_ to _01761_ to _34959_ to _34960_, ...
    OPEN  slack        34 of 36 items passed, 277 s
        fail hold/func/FF: -0.014851 ns (at least 0),
             u_pointer_store.staging[780]$_DFFE_PP_/QN to
             u_pointer_store.group[1].plane[1].sram.memory/wd_in[12]; 5 of 16231 endpoints miss
    FAIL  clocks       fail pending/slew/*: nothing fails under the pending row
    FAIL  electrical   fail pending/slew/*, pending/port_buffers: nothing fails under the pending row

Clock slew, signal slew and the port buffer were mended. The shorts were
the method's: the router reads a special net's regular wires but does not
keep off them, while it does keep off special wiring, as it keeps off the
power grid. The same held routing on ORFS's gcd (6 nets after three
buffers were sized up) gave 7 shorts, and 0 with the held wires copied into
special wiring. A short check over every regular net's wire shapes
(``wire_shorts`` in ``flow/wire_shapes.tcl``) found 800 pairs in attempt A's
database in 42 s; ``eco_merge.tcl`` now stops on any.

Two more causes showed in the same run. Cells that were added, resized or
legalized can come to lie under another net's M1 wire, which a held route
never leaves. And the new nets of a session (the clock buffers' and hold
buffers') have no parasitics in it: the FF session had hold at +5.1 ps
after its edits, and on extracted wires the staging registers behind the new
clock buffers, with sharper edges and so earlier data, missed by 14.9 ps.

Attempt B: held wires as special wiring, one round
--------------------------------------------------

Held wires were copied shape by shape into special wiring, nets with M1 on a
changed cell (57 of them) lost their wires too, and the router took 247
nets. It cleared 436 markers to 1 by pass 3 and kept that one through pass
60::

    violation type: Short
        srcs: net:eco_clock_net_1018666 net:net10419
        bbox = (156.9190, 27.2160) - (156.9830, 27.2340) on Layer M2

A held M2 wire lay across the new clock buffer's output pin. The merge's
short check stopped the stage on it (FLW-0099). Nets with M2 shapes on a
changed cell now lose their wires as well, and the router stops at pass 30.

Attempt C: two rounds, patches left out
---------------------------------------

The ECO now runs twice: the second round extracts the first one's result
and repeats both sessions, so that the first round's new nets are timed on
extracted wires. Round 1 routed 384 nets (markers 1,143, 111, 78, 9, 8, 0
over six passes), round 2 routed 58, and the merge's short check passed
both. A scratch sign-off of round 1's result (finishing stage into
``build/scratch``, ``signoff run --only routing,lvs,drc,slack,clocks,
electrical``) said::

    PASS  electrical   13 of 13 items passed, 182 s
    PASS  clocks       16 of 16 items passed, 601 s
    FAIL  slack        fail hold/func/FF: -0.005929 ns (at least 0),
          u_pointer_store.staging[780]$_DFFE_PP_/QN to
          u_pointer_store.group[1].plane[1].sram.memory/wd_in[12]; 3 of 16231 endpoints miss
    FAIL  lvs          fail shorts: 1 shorts: clknet_0__40850_ to net11643

The round-1 hold miss is what round 2 is for (its FF session read -5.9 ps
and repaired to +5.1 ps). The short was a RECT patch: ``dbWirePathItr``,
with which both the routing session and the short check walked the held
wires, passes over a wire's RECT patches (84,400 of them in run 007, most of
them M2 pin-access patches), so the router held none and the check saw
none. Patches are now read from the DEF for both, and the check counts
shapes that touch as well as overlap. Run on round 1's database, it found
the short in 96 s::

    clknet_0__40850_ net11643 M4 162.421 9.072

Attempt D: two rounds with patches held
---------------------------------------

The flow of commit d4fdd56. Both rounds, from ``build/flow/reports``:

==========================================  ==========  ==========
Figure                                      Round 1     Round 2
==========================================  ==========  ==========
Setup / hold at SS before, extracted (ps)   +27.5/+2.6  +4.0/+6.6
Hold at FF before, extracted (ps)           -9.5        -5.9
Port registers moved to another leaf        3           0
Clock buffers for slow register pins        15          0
Drivers sized up or buffered for edges      15          0
Hold buffers (SS and FF sessions)           about 60    15
Nets with M1 or M2 on changed cells         194         22
Nets routed                                 384         52
Router markers after pass 0 / at the end    1,143 / 0   93 / 0
Router session (s)                          1,415       436
Shorts found by the merge check             0           0
==========================================  ==========  ==========

The SS setup figure after round 1 (+4.0 ps) is the R4 gating check
(``reg_phase`` to ``u_reg_clock.gate.gate/ENA``), which the new port buffer
costs about 22 ps. Both rounds together took 51 minutes (35 and 16).

Sign-off of attempt D (``signoff run signoff/stixel.toml -j 8 --record``,
34 minutes)::

    PASS  lvs          7 of 7 items passed, 451 s
    PASS  routing      5 of 5 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 2061 s
    FAIL  slack        fail pending/hold/*: nothing fails under the pending row
    FAIL  clocks       fail pending/slew/*: nothing fails under the pending row
    FAIL  electrical   fail pending/slew/*, pending/port_buffers: nothing fails under the pending row
    SIGNOFF FAIL stixel (not signed off): 25 passed; failed: slack, clocks, electrical

=================================  ==================  ==================
Figure (sign-off)                  Run 007, no ECO     Run 008
=================================  ==================  ==================
Setup at SS (ps)                   +27.5               +4.0 (R4 check)
Hold at SS / TT / FF (ps)          +2.6 / +7.5 / -9.5  +6.5 / +9.4 / +4.9
Port register skew (ps)            51.3                34.8
Clock slew at TT (ps)              167.45              56.79
Worst signal slew SS / FF (ns)     0.352 / 0.332       0.289 / 0.276
Unbuffered inputs                  1 (reg_phase)       0
Routing violations, LVS shorts     0, 0                0, 0
IR drop VDD / VSS                  0.96% / 0.90%       0.96% / 0.90%
Wire length (um)                   601,620             627,090
=================================  ==================  ==================

Every check passed; the three fails are pending rows that no longer match a
miss, and they are removed. No sign-off has run since with the pending list
that remains (``rc_fit`` only). Own scripts on the final database:
``check-final`` 10 of 10 and SLVT 11.78%, ``check-scan`` and
``check-xprop`` pass, shift-mode IR 0.329% / 0.341%, ``make margins`` pass.
Not run on this database: ``rc-fit`` and ``rc-check``, which measure the
routed database before any post-route repair (run 007's, above).

With those rows removed, the whole sign-off ran again on the same database
(``--out build/signoff/confirm``, 40 minutes)::

    SIGNOFF PASS stixel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The RC fit (``rc_fit`` in ``signoff/pending``) is the project's own target
and still misses.
